// ----------------------------------------------------------------------
// xeng_skid_words.sv
// Skid buffer with its output word shown only while valid, for the
// equivalence of the words that leave it
// ----------------------------------------------------------------------

module xeng_skid_words (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [56:0] in_data,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [56:0] out_word
);

    logic [56:0] out_data;

    xeng_skid #(
        .WIDTH (57)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data)
    );

    assign out_word = out_valid ? out_data : '0;

endmodule
