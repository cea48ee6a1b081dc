// ----------------------------------------------------------------------
// xeng_auto_link_words.sv
// Autocorrelation link with its output word shown only while valid, for
// the equivalence of the words that leave it
// ----------------------------------------------------------------------

module xeng_auto_link_words (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        src_valid,
    input  logic [31:0] src_data,
    output logic        src_credit,
    output logic        dst_valid,
    output logic [31:0] dst_word,
    input  logic        dst_credit
);

    logic [31:0] dst_data;

    xeng_auto_link u_link (
        .clk        (clk),
        .rst_n      (rst_n),
        .src_valid  (src_valid),
        .src_data   (src_data),
        .src_credit (src_credit),
        .dst_valid  (dst_valid),
        .dst_data   (dst_data),
        .dst_credit (dst_credit)
    );

    assign dst_word = dst_valid ? dst_data : '0;

endmodule
