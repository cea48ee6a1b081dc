// ----------------------------------------------------------------------
// xeng_tracker.sv
// Tracked power and autocorrelation per channel and path
// ----------------------------------------------------------------------

module xeng_tracker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [3:0]   track_shift,

    input  logic         take,
    input  logic [5:0]   beat_chan,
    input  logic [1:0]   beat_spectrum,
    input  logic         beat_zero,
    input  logic         beat_first_block,
    input  logic         beat_boundary,
    input  logic         beat_export,
    input  logic         beat_mode,
    input  logic [2:0]   beat_gain,
    input  logic [7:0]   beat_seq,
    input  logic [255:0] beat_data,

    output logic         handover,
    output logic         level_valid,
    output logic [15:0]  level,

    output logic         push_header,
    output logic [17:0]  header,
    output logic         push_pair,
    output logic [31:0]  pair_low,
    output logic [31:0]  pair_high,

    output logic         busy
);

    // ==================================================================
    // Slot 0: address, one path pair per cycle
    // ==================================================================

    logic       slot_valid;
    logic [2:0] slot;
    logic       first_touch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
            slot       <= '0;
        end else if (take) begin
            slot_valid <= 1'b1;
            slot       <= '0;
        end else if (slot_valid) begin
            slot <= slot + 1'b1;
            if (slot == 3'd7) begin
                slot_valid <= 1'b0;
            end
        end
    end

    assign first_touch = beat_first_block && (beat_spectrum == 2'd0);
    assign handover    = slot_valid && (slot == 3'd7);

    logic       power_read;
    logic       auto_read;
    logic [8:0] read_addr;

    assign power_read = slot_valid && !first_touch;
    assign auto_read  = slot_valid && (!beat_boundary || beat_export);
    assign read_addr  = {beat_chan, slot};

    // ==================================================================
    // Stage 1: samples of paths j and j + 8
    // ==================================================================

    logic        s1_valid;
    logic [2:0]  s1_slot;
    logic [5:0]  s1_chan;
    logic        s1_first;
    logic        s1_boundary;
    logic        s1_export;
    logic [15:0] s1_low;
    logic [15:0] s1_high;

    always_ff @(posedge clk) begin
        s1_slot     <= slot;
        s1_chan     <= beat_chan;
        s1_first    <= first_touch;
        s1_boundary <= beat_boundary;
        s1_export   <= beat_export;
        s1_low      <= beat_zero ? 16'd0 : beat_data[16*slot +: 16];
        s1_high     <= beat_zero ? 16'd0 : beat_data[16*slot + 128 +: 16];
    end

    function automatic logic [15:0] power(input logic [15:0] sample);
        logic signed [7:0]  re;
        logic signed [7:0]  im;
        logic signed [15:0] re_sq;
        logic signed [15:0] im_sq;
        re    = sample[7:0];
        im    = sample[15:8];
        re_sq = re * re;
        im_sq = im * im;
        return 16'(re_sq) + 16'(im_sq);
    endfunction

    // ==================================================================
    // Stage 2: SRAM read data and powers
    // ==================================================================

    logic        s2_valid;
    logic [2:0]  s2_slot;
    logic [5:0]  s2_chan;
    logic        s2_first;
    logic        s2_boundary;
    logic        s2_export;
    logic [15:0] s2_pow_low;
    logic [15:0] s2_pow_high;

    always_ff @(posedge clk) begin
        s2_slot     <= s1_slot;
        s2_chan     <= s1_chan;
        s2_first    <= s1_first;
        s2_boundary <= s1_boundary;
        s2_export   <= s1_export;
        s2_pow_low  <= power(s1_low);
        s2_pow_high <= power(s1_high);
    end

    logic [31:0] power_rd_low;
    logic [31:0] power_rd_high;
    logic [31:0] auto_rd_low;
    logic [31:0] auto_rd_high;
    logic [31:0] power_q_low;
    logic [31:0] power_q_high;
    logic [31:0] auto_q_low;
    logic [31:0] auto_q_high;

    // Read data straight into flops placed at the macro pins, loaded only on
    // the cycle after a read. Without a read the first touch ignores the old
    // power, and a boundary that exports nothing ignores the old sum.
    logic power_take;
    logic auto_take;
    logic power_clk;
    logic auto_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_take <= 1'b0;
            auto_take  <= 1'b0;
        end else begin
            power_take <= power_read;
            auto_take  <= auto_read;
        end
    end

    xeng_clock_gate u_power_gate (
        .clk         (clk),
        .enable      (power_take),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    xeng_clock_gate u_auto_gate (
        .clk         (clk),
        .enable      (auto_take),
        .test_enable (scan_en),
        .gated_clk   (auto_clk)
    );

    always_ff @(posedge power_clk) begin
        power_q_low  <= power_rd_low;
        power_q_high <= power_rd_high;
    end

    always_ff @(posedge auto_clk) begin
        auto_q_low   <= auto_rd_low;
        auto_q_high  <= auto_rd_high;
    end

    // floor((pow 2^16 - P) / 2^T) is (pow 2^16 >> T) - ceil(P / 2^T) because the low
    // 16 bits of pow 2^16 are zero, so the update becomes one three-input add
    function automatic logic [31:0] track(input logic [31:0] old_power, input logic [15:0] pow,
                                          input logic [3:0] shift, input logic first);
        logic [31:0] target;
        logic [31:0] lost;
        logic        sticky;
        target = {pow, 16'd0} >> shift;
        lost   = old_power >> shift;
        sticky = |(old_power & ~(32'hffffffff << shift));
        return first ? {pow, 16'd0} : old_power + target + ~lost + 32'(!sticky);
    endfunction

    // ==================================================================
    // Stage 3: write back and level
    // ==================================================================

    logic        s3_valid;
    logic [2:0]  s3_slot;
    logic [5:0]  s3_chan;
    logic [31:0] s3_power_low;
    logic [31:0] s3_power_high;
    logic [31:0] s3_auto_low;
    logic [31:0] s3_auto_high;

    always_ff @(posedge clk) begin
        s3_slot       <= s2_slot;
        s3_chan       <= s2_chan;
        s3_power_low  <= track(power_q_low, s2_pow_low, track_shift, s2_first);
        s3_power_high <= track(power_q_high, s2_pow_high, track_shift, s2_first);
        s3_auto_low   <= s2_boundary ? 32'(s2_pow_low) : auto_q_low + 32'(s2_pow_low);
        s3_auto_high  <= s2_boundary ? 32'(s2_pow_high) : auto_q_high + 32'(s2_pow_high);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else begin
            s1_valid <= slot_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
        end
    end

    logic [8:0] write_addr;

    assign write_addr = {s3_chan, s3_slot};

    xeng_sram_2p_512x32 u_power_low (
        .clk     (clk),
        .rd_en   (power_read),
        .rd_addr (read_addr),
        .rd_data (power_rd_low),
        .rd_take (power_take),
        .wr_en   (s3_valid),
        .wr_addr (write_addr),
        .wr_data (s3_power_low)
    );

    xeng_sram_2p_512x32 u_power_high (
        .clk     (clk),
        .rd_en   (power_read),
        .rd_addr (read_addr),
        .rd_data (power_rd_high),
        .rd_take (power_take),
        .wr_en   (s3_valid),
        .wr_addr (write_addr),
        .wr_data (s3_power_high)
    );

    xeng_sram_2p_512x32 u_auto_low (
        .clk     (clk),
        .rd_en   (auto_read),
        .rd_addr (read_addr),
        .rd_data (auto_rd_low),
        .rd_take (auto_take),
        .wr_en   (s3_valid),
        .wr_addr (write_addr),
        .wr_data (s3_auto_low)
    );

    xeng_sram_2p_512x32 u_auto_high (
        .clk     (clk),
        .rd_en   (auto_read),
        .rd_addr (read_addr),
        .rd_data (auto_rd_high),
        .rd_take (auto_take),
        .wr_en   (s3_valid),
        .wr_addr (write_addr),
        .wr_data (s3_auto_high)
    );

    // Level is the running maximum; the last pair joins it without a register
    logic [15:0] level_acc;
    logic [15:0] pair_max;

    assign pair_max = (s3_power_low[31:16] > s3_power_high[31:16]) ? s3_power_low[31:16]
                                                                  : s3_power_high[31:16];

    always_ff @(posedge clk) begin
        if (s3_valid) begin
            if (s3_slot == 3'd0) begin
                level_acc <= pair_max;
            end else if (pair_max > level_acc) begin
                level_acc <= pair_max;
            end
        end
    end

    assign level_valid = s3_valid && (s3_slot == 3'd7);
    assign level       = (pair_max > level_acc) ? pair_max : level_acc;

    // ==================================================================
    // Old autocorrelations of an exported boundary
    // ==================================================================

    assign push_pair   = s2_valid && s2_export;
    assign push_header = push_pair && (s2_slot == 3'd0);
    assign pair_low    = auto_q_low;
    assign pair_high   = auto_q_high;
    assign header      = {beat_seq, beat_gain, beat_mode, beat_chan};

    assign busy = slot_valid || s1_valid || s2_valid || s3_valid;

endmodule
