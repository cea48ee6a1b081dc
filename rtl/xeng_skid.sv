// ----------------------------------------------------------------------
// xeng_skid.sv
// Two-entry skid buffer with registered ready
// ----------------------------------------------------------------------

module xeng_skid #(
    parameter int WIDTH = 57
) (
    input  logic             clk,
    input  logic             rst_n,
    // Forces the clock gates open in shift; 0 where an instance leaves it open
    input  logic             scan_en = 1'b0,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             take;
    logic             move;

    assign take = in_valid && in_ready;
    assign move = out_ready || !out_valid;

    // Ready is held low in reset, and otherwise follows the free skid entry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else if (move) begin
            out_valid  <= skid_valid || take;
            skid_valid <= 1'b0;
            in_ready   <= 1'b1;
        end else if (take) begin
            skid_valid <= 1'b1;
            in_ready   <= 1'b0;
        end else begin
            in_ready   <= !skid_valid;
        end
    end

    // Data registers load through clock gates. The output register loads
    // only with a word to show, so out_data holds while out_valid is low.
    logic out_clk;
    logic skid_clk;

    xeng_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (move && (skid_valid || take)),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    xeng_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (!move && take),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data <= skid_valid ? skid_data : in_data;
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= in_data;
    end

endmodule
