// ----------------------------------------------------------------------
// xeng_chain_fifo.sv
// Sample chain FIFO with two write lanes
// ----------------------------------------------------------------------

module xeng_chain_fifo #(
    parameter int WIDTH = 34,
    parameter int DEPTH = 20
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             lane0_valid,
    input  logic [WIDTH-1:0] lane0_data,
    input  logic             lane1_valid,
    input  logic [WIDTH-1:0] lane1_data,
    input  logic             pop,
    output logic [WIDTH-1:0] pop_data,
    output logic             empty
);

    localparam int PTR_W = $clog2(DEPTH);

    logic [PTR_W-1:0] wr_ptr;
    logic [PTR_W-1:0] wr_ptr_1;
    logic [PTR_W-1:0] wr_ptr_2;
    logic [PTR_W-1:0] rd_ptr;
    logic [PTR_W-1:0] rd_ptr_1;
    logic [PTR_W:0]   count;
    logic [PTR_W:0]   count_next;
    logic [WIDTH-1:0] entry [DEPTH];

    // Pointer steps that wrap at any depth
    assign wr_ptr_1 = (wr_ptr == PTR_W'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
    assign wr_ptr_2 = (wr_ptr == PTR_W'(DEPTH - 2)) ? '0 :
                      (wr_ptr == PTR_W'(DEPTH - 1)) ? PTR_W'(1) : wr_ptr + PTR_W'(2);
    assign rd_ptr_1 = (rd_ptr == PTR_W'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;

    // Storage
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic hit0;
        logic hit1;
        logic entry_clk;

        assign hit0 = lane0_valid && (wr_ptr == PTR_W'(i));
        assign hit1 = lane1_valid && (wr_ptr_1 == PTR_W'(i));

        xeng_clock_gate u_gate (
            .clk         (clk),
            .enable      (hit0 || hit1),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [WIDTH-1:0] value;

        always_ff @(posedge entry_clk) begin
            value <= hit0 ? lane0_data : lane1_data;
        end

        assign entry[i] = value;
    end

    assign pop_data = entry[rd_ptr];

    // Pointers and flags
    assign count_next = count + (PTR_W+1)'(lane0_valid) + (PTR_W+1)'(lane1_valid)
                      - (PTR_W+1)'(pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= '0;
            rd_ptr <= '0;
            count  <= '0;
            empty  <= 1'b1;
        end else begin
            if (lane1_valid) begin
                wr_ptr <= wr_ptr_2;
            end else if (lane0_valid) begin
                wr_ptr <= wr_ptr_1;
            end
            if (pop) begin
                rd_ptr <= rd_ptr_1;
            end
            count <= count_next;
            empty <= (count_next == '0);
        end
    end

    // Admission at the ingress keeps the chains from stalling, so this never fills
    assert property (@(posedge clk) disable iff (!rst_n) count_next <= (PTR_W+1)'(DEPTH));

endmodule
