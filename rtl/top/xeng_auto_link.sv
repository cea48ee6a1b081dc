// ----------------------------------------------------------------------
// xeng_auto_link.sv
// Pipelined autocorrelation path along the channel
// ----------------------------------------------------------------------

module xeng_auto_link #(
    parameter int STAGES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    // Forces the clock gates open in shift; 0 where an instance leaves it open
    input  logic        scan_en = 1'b0,
    input  logic        src_valid,
    input  logic [31:0] src_data,
    output logic        src_credit,
    output logic        dst_valid,
    output logic [31:0] dst_data,
    input  logic        dst_credit
);

    logic        fwd_valid  [STAGES+1];
    logic [31:0] fwd_data   [STAGES+1];
    logic        ret_credit [STAGES+1];

    assign fwd_valid[0]  = src_valid;
    assign fwd_data[0]   = src_data;
    assign ret_credit[0] = dst_credit;

    for (genvar i = 0; i < STAGES; i++) begin : g_stage
        // The data register loads only with a valid word, so the link holds
        // its last word while no word passes
        logic data_clk;

        xeng_clock_gate u_gate (
            .clk         (clk),
            .enable      (fwd_valid[i]),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            fwd_data[i+1] <= fwd_data[i];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                fwd_valid[i+1]  <= 1'b0;
                ret_credit[i+1] <= 1'b0;
            end else begin
                fwd_valid[i+1]  <= fwd_valid[i];
                ret_credit[i+1] <= ret_credit[i];
            end
        end
    end

    assign dst_valid  = fwd_valid[STAGES];
    assign dst_data   = fwd_data[STAGES];
    assign src_credit = ret_credit[STAGES];

endmodule
