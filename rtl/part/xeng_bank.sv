// ----------------------------------------------------------------------
// xeng_bank.sv
// Accumulate bank, four-stage read-modify-write
// ----------------------------------------------------------------------

module xeng_bank (
    input  logic                    clk,
    input  logic                    rst_n,
    // Forces every clock gate open in shift; 0 where an instance leaves it open
    input  logic                    scan_en = 1'b0,

    input  logic                    upd_valid,
    input  logic [9:0]              upd_addr,
    input  logic signed [18:0]      upd_re,
    input  logic signed [18:0]      upd_im,
    input  logic                    upd_mode,
    input  logic                    upd_first,
    input  logic                    upd_export,
    input  logic [13:0]             upd_dither,

    output logic                    exp_valid,
    output logic [31:0]             exp_value,

    output logic                    busy
);

    localparam logic [31:0] SATURATED = {14'h2000, 14'h2000, 4'hf};

    // ------------------------------------------------------------------
    // A0: update register, read address
    // ------------------------------------------------------------------

    logic                   a0_valid;
    logic [9:0]             a0_addr;
    logic signed [18:0]     a0_re;
    logic signed [18:0]     a0_im;
    logic                   a0_mode;
    logic                   a0_first;
    logic                   a0_export;
    logic [13:0]            a0_dither;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a0_valid <= 1'b0;
        end else begin
            a0_valid <= upd_valid;
        end
    end

    // Each stage's registers load through a clock gate on the valid of the
    // stage before, which replaces their hold multiplexers
    logic a0_clk;

    xeng_clock_gate u_a0_gate (
        .clk         (clk),
        .enable      (upd_valid),
        .test_enable (scan_en),
        .gated_clk   (a0_clk)
    );

    always_ff @(posedge a0_clk) begin
        a0_addr   <= upd_addr;
        a0_re     <= upd_re;
        a0_im     <= upd_im;
        a0_mode   <= upd_mode;
        a0_first  <= upd_first;
        a0_export <= upd_export;
        a0_dither <= upd_dither;
    end

    // A first touch that exports nothing never reads, so block 0 reads no
    // uninitialized word.
    logic       rd_en;
    logic [31:0] rd_data;
    logic       wr_en;
    logic [9:0] wr_addr;
    logic [31:0] wr_data;

    assign rd_en = a0_valid && (!a0_first || a0_export);

    // Read data is taken only on the cycle after a read
    logic rd_take;

    xeng_sram_2p_1024x32 u_sram (
        .clk     (clk),
        .rd_en   (rd_en),
        .rd_addr (a0_addr),
        .rd_data (rd_data),
        .rd_take (rd_take),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data)
    );

    // ------------------------------------------------------------------
    // A1: macro read, mode pre-shift, bypass compares
    // ------------------------------------------------------------------

    logic                   a1_valid;
    logic [9:0]             a1_addr;
    logic signed [23:0]     a1_re;
    logic signed [23:0]     a1_im;
    logic                   a1_first;
    logic                   a1_export;
    logic [13:0]            a1_dither;

    // Updates are held with 5 fraction bits, so the 8-bit mode's extra
    // exponent of 5 is applied here, outside the loop.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a1_valid <= 1'b0;
        end else begin
            a1_valid <= a0_valid;
        end
    end

    logic a1_clk;

    xeng_clock_gate u_a1_gate (
        .clk         (clk),
        .enable      (a0_valid),
        .test_enable (scan_en),
        .gated_clk   (a1_clk)
    );

    always_ff @(posedge a1_clk) begin
        a1_addr   <= a0_addr;
        a1_re     <= a0_mode ? 24'(a0_re) : {a0_re, 5'b0};
        a1_im     <= a0_mode ? 24'(a0_im) : {a0_im, 5'b0};
        a1_first  <= a0_first;
        a1_export <= a0_export;
        a1_dither <= a0_dither;
    end

    // A read issued in A0 gives its word in A1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_take <= 1'b0;
        end else begin
            rd_take <= rd_en;
        end
    end

    // Stages still to write, as seen from A1
    logic                   a2_valid;
    logic [9:0]             a2_addr;
    logic                   a3_valid;
    logic [9:0]             a3_addr;
    logic                   d1_valid;
    logic [9:0]             d1_addr;

    logic hit1;
    logic hit2;
    logic hit3;

    assign hit1 = a2_valid && (a2_addr == a1_addr);
    assign hit2 = a3_valid && (a3_addr == a1_addr);
    assign hit3 = d1_valid && (d1_addr == a1_addr);

    // ------------------------------------------------------------------
    // A2: bypass, align, add, rescale
    // ------------------------------------------------------------------

    logic                   a2_export;
    logic signed [23:0]     a2_re;
    logic signed [23:0]     a2_im;
    logic [13:0]            a2_dither;
    logic [3:0]             a2_old_sel;
    logic [3:0]             a2_base_sel;
    logic [31:0]            rd_q;

    // Read data is captured with no logic ahead of the flop, and only on
    // the cycle after a read. Without a read, rd_q is selected only as the
    // old value of a first touch that exports nothing, which is unused.
    logic rd_clk;

    xeng_clock_gate u_rd_gate (
        .clk         (clk),
        .enable      (rd_take),
        .test_enable (scan_en),
        .gated_clk   (rd_clk)
    );

    always_ff @(posedge rd_clk) begin
        rd_q <= rd_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a2_valid <= 1'b0;
        end else begin
            a2_valid <= a1_valid;
        end
    end

    // Selects in order res_q, res_d1, res_d2, rd_q; the base of a first
    // touch selects nothing and reads as zero.
    logic a2_clk;

    xeng_clock_gate u_a2_gate (
        .clk         (clk),
        .enable      (a1_valid),
        .test_enable (scan_en),
        .gated_clk   (a2_clk)
    );

    always_ff @(posedge a2_clk) begin
        a2_addr        <= a1_addr;
        a2_export      <= a1_export;
        a2_re          <= a1_re;
        a2_im          <= a1_im;
        a2_dither      <= a1_dither;
        a2_old_sel[0]  <= hit1;
        a2_old_sel[1]  <= hit2 && !hit1;
        a2_old_sel[2]  <= hit3 && !hit2 && !hit1;
        a2_old_sel[3]  <= !hit3 && !hit2 && !hit1;
        a2_base_sel[0] <= hit1 && !a1_first;
        a2_base_sel[1] <= hit2 && !hit1 && !a1_first;
        a2_base_sel[2] <= hit3 && !hit2 && !hit1 && !a1_first;
        a2_base_sel[3] <= !hit3 && !hit2 && !hit1 && !a1_first;
    end

    logic [31:0] res_q;
    logic [31:0] res_d1;
    logic [31:0] res_d2;
    logic [31:0] old_value;
    logic [31:0] base;

    assign old_value = ({32{a2_old_sel[0]}} & res_q)
                     | ({32{a2_old_sel[1]}} & res_d1)
                     | ({32{a2_old_sel[2]}} & res_d2)
                     | ({32{a2_old_sel[3]}} & rd_q);

    assign base = ({32{a2_base_sel[0]}} & res_q)
                | ({32{a2_base_sel[1]}} & res_d1)
                | ({32{a2_base_sel[2]}} & res_d2)
                | ({32{a2_base_sel[3]}} & rd_q);

    logic signed [13:0] m_re;
    logic signed [13:0] m_im;
    logic [3:0]         exponent;
    logic               saturated;

    assign m_re      = base[31:18];
    assign m_im      = base[17:4];
    assign exponent  = base[3:0];
    assign saturated = (base == SATURATED);

    // Align by e with 14 fraction bits kept. The dither sits below the
    // mantissa, so one add gives floor(m + u / 2^s + D / 2^14).
    logic signed [32:0] shifted_re;
    logic signed [32:0] shifted_im;
    logic signed [28:0] total_re;
    logic signed [28:0] total_im;
    logic signed [14:0] sum_re;
    logic signed [14:0] sum_im;

    assign shifted_re = $signed({a2_re, 9'b0}) >>> exponent;
    assign shifted_im = $signed({a2_im, 9'b0}) >>> exponent;
    assign total_re   = $signed({m_re, a2_dither}) + $signed(shifted_re[28:0]);
    assign total_im   = $signed({m_im, a2_dither}) + $signed(shifted_im[28:0]);
    assign sum_re     = total_re[28:14];
    assign sum_im     = total_im[28:14];

    logic over_re;
    logic over_im;
    logic over;

    assign over_re = (sum_re > 15'sd8191) || (sum_re < -15'sd8191);
    assign over_im = (sum_im > 15'sd8191) || (sum_im < -15'sd8191);
    assign over    = over_re || over_im;

    logic [31:0] result;

    always_comb begin
        if (saturated) begin
            result = SATURATED;
        end else if (!over) begin
            result = {sum_re[13:0], sum_im[13:0], exponent};
        end else if (exponent != 4'hf) begin
            result = {sum_re[14:1], sum_im[14:1], exponent + 4'd1};
        end else begin
            result = SATURATED;
        end
    end

    // ------------------------------------------------------------------
    // A3: write, bypass history
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a3_valid <= 1'b0;
            d1_valid <= 1'b0;
        end else begin
            a3_valid <= a2_valid;
            d1_valid <= a3_valid;
        end
    end

    // The history registers load only with a valid stage behind them; the
    // bypass selects each of them only while that stage is valid.
    logic a3_clk;
    logic d1_clk;
    logic d2_clk;

    xeng_clock_gate u_a3_gate (
        .clk         (clk),
        .enable      (a2_valid),
        .test_enable (scan_en),
        .gated_clk   (a3_clk)
    );

    xeng_clock_gate u_d1_gate (
        .clk         (clk),
        .enable      (a3_valid),
        .test_enable (scan_en),
        .gated_clk   (d1_clk)
    );

    xeng_clock_gate u_d2_gate (
        .clk         (clk),
        .enable      (d1_valid),
        .test_enable (scan_en),
        .gated_clk   (d2_clk)
    );

    always_ff @(posedge a3_clk) begin
        res_q   <= result;
        a3_addr <= a2_addr;
    end

    always_ff @(posedge d1_clk) begin
        res_d1  <= res_q;
        d1_addr <= a3_addr;
    end

    always_ff @(posedge d2_clk) begin
        res_d2  <= res_d1;
    end

    assign wr_en   = a3_valid;
    assign wr_addr = a3_addr;
    assign wr_data = res_q;

    // ------------------------------------------------------------------
    // Export of the old value
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exp_valid <= 1'b0;
        end else begin
            exp_valid <= a2_valid && a2_export;
        end
    end

    logic exp_clk;

    xeng_clock_gate u_exp_gate (
        .clk         (clk),
        .enable      (a2_valid && a2_export),
        .test_enable (scan_en),
        .gated_clk   (exp_clk)
    );

    always_ff @(posedge exp_clk) begin
        exp_value <= old_value;
    end

    assign busy = a0_valid || a1_valid || a2_valid || a3_valid || exp_valid;

endmodule
