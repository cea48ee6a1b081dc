// ----------------------------------------------------------------------
// xeng_export_fifo.sv
// Export word FIFO with clock-gated entries
// ----------------------------------------------------------------------

module xeng_export_fifo #(
    parameter int WIDTH = 56,
    parameter int DEPTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             wr_valid,
    input  logic [WIDTH-1:0] wr_data,

    output logic             rd_valid,
    input  logic             rd_pop,
    output logic [WIDTH-1:0] rd_data
);

    localparam int PTR_W = $clog2(DEPTH);

    logic [PTR_W-1:0] wr_ptr;
    logic [PTR_W-1:0] rd_ptr;
    logic [PTR_W:0]   count;
    logic [WIDTH-1:0] entry [DEPTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= '0;
            rd_ptr <= '0;
            count  <= '0;
        end else begin
            if (wr_valid) begin
                wr_ptr <= wr_ptr + 1'b1;
            end
            if (rd_pop) begin
                rd_ptr <= rd_ptr + 1'b1;
            end
            count <= count + (PTR_W + 1)'(wr_valid) - (PTR_W + 1)'(rd_pop);
        end
    end

    // Storage, one gated clock an entry
    for (genvar n = 0; n < DEPTH; n++) begin : g_entry
        logic entry_clk;

        xeng_clock_gate u_gate (
            .clk         (clk),
            .enable      (wr_valid && (wr_ptr == PTR_W'(n))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [WIDTH-1:0] stored;

        always_ff @(posedge entry_clk) begin
            stored <= wr_data;
        end

        assign entry[n] = stored;
    end

    assign rd_valid = (count != '0);
    assign rd_data  = entry[rd_ptr];

endmodule
