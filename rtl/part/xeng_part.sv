// ----------------------------------------------------------------------
// xeng_part.sv
// Correlator partition
// ----------------------------------------------------------------------

module xeng_part #(
    parameter int CELLS = xeng_pkg::CELLS
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic        smp_in_valid,
    input  logic        smp_in_dest,
    input  logic        smp_in_kind,
    input  logic [31:0] smp_in_data,
    output logic [1:0]  smp_in_free,
    output logic [1:0]  smp_in_idle,

    output logic        smp_out_valid,
    output logic        smp_out_kind,
    output logic [31:0] smp_out_data,
    input  logic        smp_out_free,
    input  logic        smp_out_idle,

    input  logic        exp_in_valid,
    output logic        exp_in_ready,
    input  logic [56:0] exp_in_data,

    output logic        exp_out_valid,
    input  logic        exp_out_ready,
    output logic [56:0] exp_out_data
);

    // Chains are stitched after synthesis
    assign scan_out = 4'b0000;

    logic reset_n;

    xeng_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (reset_n)
    );

    // ------------------------------------------------------------------
    // Sample chain input and forwarding
    // ------------------------------------------------------------------

    logic        own_valid;
    logic        next_free;
    logic        next_idle;

    // The input register doubles as the forwarding register, one cycle later
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            own_valid     <= 1'b0;
            smp_out_valid <= 1'b0;
            next_free     <= 1'b0;
            next_idle     <= 1'b0;
        end else begin
            own_valid     <= smp_in_valid && !smp_in_dest;
            smp_out_valid <= smp_in_valid && smp_in_dest;
            next_free     <= smp_out_free;
            next_idle     <= smp_out_idle;
        end
    end

    always_ff @(posedge clk) begin
        smp_out_kind <= smp_in_kind;
        smp_out_data <= smp_in_data;
    end

    // ------------------------------------------------------------------
    // Sample writer
    // ------------------------------------------------------------------

    logic        buf_we;
    logic        buf_sel;
    logic [7:0]  buf_addr;
    logic [63:0] buf_data;
    logic        rd_sel;
    logic [3:0]  rd_chan;
    logic [14:0] rd_desc;
    logic        rd_block_zero;
    logic [1:0]  full;
    logic        release_valid;
    logic        own_free;
    logic        writing;

    xeng_smp_writer u_writer (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .word_valid    (own_valid),
        .word_kind     (smp_out_kind),
        .word_data     (smp_out_data),
        .buf_we        (buf_we),
        .buf_sel       (buf_sel),
        .buf_addr      (buf_addr),
        .buf_data      (buf_data),
        .rd_sel        (rd_sel),
        .rd_chan       (rd_chan),
        .rd_desc       (rd_desc),
        .rd_block_zero (rd_block_zero),
        .full          (full),
        .release_valid (release_valid),
        .free          (own_free),
        .writing       (writing)
    );

    // ------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------

    logic                    next_ready;
    logic [32:0]             next_info;
    logic                    transfer;
    logic                    rotate;
    logic [4:0]              group;
    logic [1:0]              spectrum;
    logic                    plane_a;
    logic                    plane_b;
    logic                    mode;
    logic [CELLS-1:0][9:0]   op_a;
    logic [CELLS-1:0][9:0]   op_b;
    logic [CELLS-1:0]        conj;
    logic                    operands_busy;

    xeng_operands #(
        .CELLS (CELLS)
    ) u_operands (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .buf_we        (buf_we),
        .buf_sel       (buf_sel),
        .buf_addr      (buf_addr),
        .buf_data      (buf_data),
        .rd_sel        (rd_sel),
        .rd_chan       (rd_chan),
        .rd_desc       (rd_desc),
        .rd_block_zero (rd_block_zero),
        .full          (full),
        .release_valid (release_valid),
        .next_ready    (next_ready),
        .next_info     (next_info),
        .transfer      (transfer),
        .rotate        (rotate),
        .group         (group),
        .spectrum      (spectrum),
        .plane_a       (plane_a),
        .plane_b       (plane_b),
        .mode          (mode),
        .op_a          (op_a),
        .op_b          (op_b),
        .conj          (conj),
        .busy          (operands_busy)
    );

    // ------------------------------------------------------------------
    // Sequencer and multiply cells
    // ------------------------------------------------------------------

    logic                    hold;
    logic                    cell_enable;
    logic                    cell_capture;
    logic                    cell_first;
    logic [1:0]              cell_shift;
    logic [CELLS-1:0][18:0]  result_re;
    logic [CELLS-1:0][18:0]  result_im;
    logic [1:0]              upd_valid;
    logic [1:0][9:0]         upd_addr;
    logic [1:0][18:0]        upd_re;
    logic [1:0][18:0]        upd_im;
    logic                    upd_mode;
    logic                    upd_first;
    logic                    upd_export;
    logic [13:0]             upd_dither;
    logic                    run_start;
    logic [15:0]             run_info;
    logic                    sequencer_busy;

    xeng_sequencer #(
        .CELLS (CELLS)
    ) u_sequencer (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .hold         (hold),
        .next_ready   (next_ready),
        .next_info    (next_info),
        .transfer     (transfer),
        .rotate       (rotate),
        .group        (group),
        .spectrum     (spectrum),
        .plane_a      (plane_a),
        .plane_b      (plane_b),
        .mode         (mode),
        .cell_enable  (cell_enable),
        .cell_capture (cell_capture),
        .cell_first   (cell_first),
        .cell_shift   (cell_shift),
        .result_re    (result_re),
        .result_im    (result_im),
        .upd_valid    (upd_valid),
        .upd_addr     (upd_addr),
        .upd_re       (upd_re),
        .upd_im       (upd_im),
        .upd_mode     (upd_mode),
        .upd_first    (upd_first),
        .upd_export   (upd_export),
        .upd_dither   (upd_dither),
        .run_start    (run_start),
        .run_info     (run_info),
        .busy         (sequencer_busy)
    );

    for (genvar k = 0; k < CELLS; k++) begin : g_cell
        xeng_cell u_cell (
            .clk       (clk),
            .scan_en   (scan_en),
            .enable    (cell_enable),
            .capture   (cell_capture),
            .op_a      (op_a[k]),
            .op_b      (op_b[k]),
            .conj      (conj[k]),
            .first     (cell_first),
            .shift     (cell_shift),
            .result_re (result_re[k]),
            .result_im (result_im[k])
        );
    end

    // ------------------------------------------------------------------
    // Accumulate banks
    // ------------------------------------------------------------------

    logic [1:0]             bank_valid;
    logic [1:0][31:0]       bank_value;
    logic [1:0]             bank_busy;
    logic [1:0]             reserve;

    for (genvar h = 0; h < 2; h++) begin : g_bank
        xeng_bank u_bank (
            .clk        (clk),
            .rst_n      (reset_n),
            .scan_en    (scan_en),
            .upd_valid  (upd_valid[h]),
            .upd_addr   (upd_addr[h]),
            .upd_re     (upd_re[h]),
            .upd_im     (upd_im[h]),
            .upd_mode   (upd_mode),
            .upd_first  (upd_first),
            .upd_export (upd_export),
            .upd_dither (upd_dither),
            .exp_valid  (bank_valid[h]),
            .exp_value  (bank_value[h]),
            .busy       (bank_busy[h])
        );

        assign reserve[h] = upd_valid[h] && upd_export;
    end

    // ------------------------------------------------------------------
    // Export stage
    // ------------------------------------------------------------------

    logic export_empty;

    xeng_export #(
        .CELLS (CELLS),
        .DEPTH (32)
    ) u_export (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .bank_valid    (bank_valid),
        .bank_value    (bank_value),
        .run_start     (run_start),
        .run_info      (run_info),
        .reserve       (reserve),
        .hold          (hold),
        .exp_in_valid  (exp_in_valid),
        .exp_in_ready  (exp_in_ready),
        .exp_in_data   (exp_in_data),
        .exp_out_valid (exp_out_valid),
        .exp_out_ready (exp_out_ready),
        .exp_out_data  (exp_out_data),
        .empty         (export_empty)
    );

    // ------------------------------------------------------------------
    // Flags
    // ------------------------------------------------------------------

    logic own_idle;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            own_idle <= 1'b0;
        end else begin
            own_idle <= !writing && (full == 2'b00) && !operands_busy && !sequencer_busy
                     && (bank_busy == 2'b00) && export_empty;
        end
    end

    assign smp_in_free = {next_free, own_free};
    assign smp_in_idle = {next_idle, own_idle};

endmodule
