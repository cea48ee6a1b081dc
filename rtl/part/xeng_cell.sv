// ----------------------------------------------------------------------
// xeng_cell.sv
// Complex multiply-accumulate cell, 5-bit operands
// ----------------------------------------------------------------------

module xeng_cell (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               enable,
    input  logic               capture,

    // Operands of the step, registered here
    input  logic [9:0]         op_a,
    input  logic [9:0]         op_b,
    input  logic               conj,

    // Controls of the step, registered with the operands
    input  logic               first,
    input  logic [1:0]         shift,

    output logic signed [18:0] result_re,
    output logic signed [18:0] result_im
);

    logic pipe_clk;
    logic result_clk;

    xeng_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    xeng_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // ------------------------------------------------------------------
    // Operand register
    // ------------------------------------------------------------------

    logic signed [4:0] a_re;
    logic signed [4:0] a_im;
    logic signed [4:0] b_re;
    logic signed [4:0] b_im;
    logic              conj_q;
    logic              first_q;
    logic [1:0]        shift_q;

    always_ff @(posedge pipe_clk) begin
        a_re    <= op_a[4:0];
        a_im    <= op_a[9:5];
        b_re    <= op_b[4:0];
        b_im    <= op_b[9:5];
        conj_q  <= conj;
        first_q <= first;
        shift_q <= shift;
    end

    // ------------------------------------------------------------------
    // Products, a conj(b)
    // ------------------------------------------------------------------

    logic signed [9:0] re_re;
    logic signed [9:0] im_im;
    logic signed [9:0] im_re;
    logic signed [9:0] re_im;
    logic signed [9:0] unweighted_re;
    logic signed [9:0] unweighted_im;

    assign re_re    = a_re * b_re;
    assign im_im    = a_im * b_im;
    assign im_re    = a_im * b_re;
    assign re_im    = a_re * b_im;
    assign unweighted_re = re_re + im_im;
    assign unweighted_im = conj_q ? re_im - im_re : im_re - re_im;

    // Plane weights 1, 16 and 256 are applied before the register
    logic signed [18:0] prod_re;
    logic signed [18:0] prod_im;
    logic               prod_first;

    always_ff @(posedge pipe_clk) begin
        case (shift_q)
            2'd1:    begin
                prod_re <= 19'(unweighted_re) <<< 4;
                prod_im <= 19'(unweighted_im) <<< 4;
            end
            2'd2:    begin
                prod_re <= 19'(unweighted_re) <<< 8;
                prod_im <= 19'(unweighted_im) <<< 8;
            end
            default: begin
                prod_re <= 19'(unweighted_re);
                prod_im <= 19'(unweighted_im);
            end
        endcase
        prod_first <= first_q;
    end

    // ------------------------------------------------------------------
    // Accumulate over the spectra and planes of one update
    // ------------------------------------------------------------------

    logic signed [18:0] acc_re;
    logic signed [18:0] acc_im;
    logic signed [18:0] sum_re;
    logic signed [18:0] sum_im;

    assign sum_re = prod_first ? prod_re : acc_re + prod_re;
    assign sum_im = prod_first ? prod_im : acc_im + prod_im;

    always_ff @(posedge pipe_clk) begin
        acc_re <= sum_re;
        acc_im <= sum_im;
    end

    always_ff @(posedge result_clk) begin
        result_re <= sum_re;
        result_im <= sum_im;
    end

endmodule
