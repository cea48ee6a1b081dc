// ----------------------------------------------------------------------
// xeng_distrib.sv
// Descriptors and sample words onto the two chains
// ----------------------------------------------------------------------

module xeng_distrib #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        lane_chain,
    input  logic        lane0_valid,
    input  logic [33:0] lane0_word,
    input  logic        lane1_valid,
    input  logic [33:0] lane1_word,

    output logic        north_valid,
    output logic        north_dest,
    output logic        north_kind,
    output logic [31:0] north_data,
    input  logic [1:0]  north_free,
    input  logic [1:0]  north_idle,

    output logic        south_valid,
    output logic        south_dest,
    output logic        south_kind,
    output logic [31:0] south_data,
    input  logic [1:0]  south_free,
    input  logic [1:0]  south_idle,

    output logic [3:0]  part_free,
    output logic [3:0]  part_idle,
    output logic        empty
);

    logic [1:0] fifo_empty;

    // Flags come a long way from the partitions and are registered first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_free <= '0;
            part_idle <= '0;
        end else begin
            part_free <= {south_free, north_free};
            part_idle <= {south_idle, north_idle};
        end
    end

    // Packed, since each chain's registers load on a gated clock of their own
    logic [1:0][31:0] chain_data;
    logic [1:0]       chain_dest;
    logic [1:0]       chain_kind;
    logic        chain_valid [2];

    for (genvar n = 0; n < 2; n++) begin : g_chain
        logic        pop;
        logic [33:0] head;

        xeng_chain_fifo #(
            .WIDTH (34),
            .DEPTH (DEPTH)
        ) u_fifo (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .lane0_valid (lane0_valid && (lane_chain == n[0])),
            .lane0_data  (lane0_word),
            .lane1_valid (lane1_valid && (lane_chain == n[0])),
            .lane1_data  (lane1_word),
            .pop         (pop),
            .pop_data    (head),
            .empty       (fifo_empty[n])
        );

        assign pop = !fifo_empty[n];

        logic link_clk;

        xeng_clock_gate u_link_gate (
            .clk         (clk),
            .enable      (pop),
            .test_enable (scan_en),
            .gated_clk   (link_clk)
        );

        always_ff @(posedge link_clk) begin
            chain_dest[n] <= head[33];
            chain_kind[n] <= head[32];
            chain_data[n] <= head[31:0];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                chain_valid[n] <= 1'b0;
            end else begin
                chain_valid[n] <= pop;
            end
        end
    end

    assign north_valid = chain_valid[0];
    assign north_dest  = chain_dest[0];
    assign north_kind  = chain_kind[0];
    assign north_data  = chain_data[0];
    assign south_valid = chain_valid[1];
    assign south_dest  = chain_dest[1];
    assign south_kind  = chain_kind[1];
    assign south_data  = chain_data[1];

    assign empty = (&fifo_empty) && !chain_valid[0] && !chain_valid[1];

endmodule
