// ----------------------------------------------------------------------
// xeng_fifo.sv
// Flip-flop FIFO with gated entries
// ----------------------------------------------------------------------

module xeng_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] pop_data,
    output logic             empty,
    output logic             full
);

    localparam int PTR_W = $clog2(DEPTH);

    logic [PTR_W-1:0] wr_ptr;
    logic [PTR_W-1:0] rd_ptr;
    logic [PTR_W:0]   count;
    logic [PTR_W:0]   count_next;
    logic [WIDTH-1:0] entry [DEPTH];

    // Storage
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        xeng_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (wr_ptr == PTR_W'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [WIDTH-1:0] value;

        always_ff @(posedge entry_clk) begin
            value <= push_data;
        end

        assign entry[i] = value;
    end

    assign pop_data = entry[rd_ptr];

    // Pointers and flags
    assign count_next = count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= '0;
            rd_ptr <= '0;
            count  <= '0;
            empty  <= 1'b1;
            full   <= 1'b0;
        end else begin
            if (push) begin
                wr_ptr <= wr_ptr + 1'b1;
            end
            if (pop) begin
                rd_ptr <= rd_ptr + 1'b1;
            end
            count <= count_next;
            empty <= (count_next == '0);
            full  <= (count_next == (PTR_W+1)'(DEPTH));
        end
    end

endmodule
