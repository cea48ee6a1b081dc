// ----------------------------------------------------------------------
// xeng_export_words.sv
// Export stage with its output word shown only while valid, for the
// equivalence of the words that leave it
// ----------------------------------------------------------------------

module xeng_export_words (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [1:0]       bank_valid,
    input  logic [1:0][31:0] bank_value,
    input  logic [1:0]       reserve,
    output logic             hold,
    input  logic             run_start,
    input  logic [15:0]      run_info,
    input  logic             exp_in_valid,
    output logic             exp_in_ready,
    input  logic [56:0]      exp_in_data,
    output logic             exp_out_valid,
    input  logic             exp_out_ready,
    output logic [56:0]      exp_out_word,
    output logic             empty
);

    logic [56:0] exp_out_data;

    xeng_export #(
        .CELLS (6)
    ) u_export (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .bank_valid    (bank_valid),
        .bank_value    (bank_value),
        .reserve       (reserve),
        .hold          (hold),
        .run_start     (run_start),
        .run_info      (run_info),
        .exp_in_valid  (exp_in_valid),
        .exp_in_ready  (exp_in_ready),
        .exp_in_data   (exp_in_data),
        .exp_out_valid (exp_out_valid),
        .exp_out_ready (exp_out_ready),
        .exp_out_data  (exp_out_data),
        .empty         (empty)
    );

    assign exp_out_word = exp_out_valid ? exp_out_data : '0;

endmodule
