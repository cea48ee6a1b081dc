// ----------------------------------------------------------------------
// xeng_requant.sv
// Integration boundaries, channel modes and sample words
// ----------------------------------------------------------------------

module xeng_requant (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [14:0]  integ_blocks,
    input  logic [15:0]  burst_level,
    input  logic [15:0]  gain_target,
    input  logic [2:0]   cap8,

    // Beat entering the tracker, and the position of the next one
    input  logic         take,
    input  logic         stream_start,
    input  logic         block_end,
    input  logic [7:0]   next_position,
    input  logic         next_first_block,
    output logic         next_export,

    // Beat in the tracker
    input  logic [5:0]   beat_chan,
    input  logic [1:0]   beat_spectrum,
    input  logic         beat_zero,
    input  logic         beat_first_block,
    output logic         beat_boundary,
    output logic         beat_export,
    output logic         beat_mode,
    output logic [2:0]   beat_gain,
    output logic [7:0]   beat_seq,
    input  logic [255:0] beat_data,

    // Level from the tracker
    input  logic         handover,
    input  logic         level_valid,
    input  logic [15:0]  level,

    // Words for the distributor
    output logic         lane_chain,
    output logic         lane0_valid,
    output logic [33:0]  lane0_word,
    output logic         lane1_valid,
    output logic [33:0]  lane1_word,
    output logic         busy
);

    // ==================================================================
    // Slot of a channel
    // ==================================================================

    function automatic logic [3:0] slot_of(input logic [5:0] chan);
        return chan[5:2] - {chan[1:0], 2'b00};
    endfunction

    // ==================================================================
    // Integration boundaries
    // ==================================================================

    // Slot offsets floor(s K / 16) rise with s by at least one block, so slots
    // reach their boundaries one at a time in slot order as the phase b mod K runs
    logic [13:0] phase;
    logic [13:0] phase_next;
    logic        phase_wrap;
    logic        wrapped;
    logic [4:0]  coming_slot;
    logic [18:0] coming_offset;
    logic        hit;
    logic        hit_export;
    logic [3:0]  hit_slot;
    logic [7:0]  seq [16];

    assign phase_wrap = (phase == 14'(integ_blocks - 15'd1));
    assign phase_next = phase_wrap ? '0 : phase + 1'b1;

    // The boundary registers load through one gate at a start or a block end
    logic boundary_clk;

    xeng_clock_gate u_boundary_gate (
        .clk         (clk),
        .enable      (stream_start || block_end),
        .test_enable (scan_en),
        .gated_clk   (boundary_clk)
    );

    always_ff @(posedge boundary_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase         <= '0;
            wrapped       <= 1'b0;
            coming_slot   <= '0;
            coming_offset <= '0;
            hit           <= 1'b0;
            hit_export    <= 1'b0;
            hit_slot      <= '0;
        end else if (stream_start) begin
            phase         <= '0;
            wrapped       <= 1'b0;
            coming_slot   <= 5'd1;
            coming_offset <= 19'(integ_blocks);
            hit           <= 1'b0;
            hit_export    <= 1'b0;
            hit_slot      <= '0;
        end else begin
            phase <= phase_next;
            if (phase_wrap) begin
                wrapped       <= 1'b1;
                coming_slot   <= 5'd1;
                coming_offset <= 19'(integ_blocks);
                hit           <= 1'b1;
                hit_export    <= 1'b1;
                hit_slot      <= 4'd0;
            end else if ({1'b0, phase_next} == coming_offset[18:4]) begin
                coming_slot   <= coming_slot + 1'b1;
                coming_offset <= coming_offset + 19'(integ_blocks);
                hit           <= 1'b1;
                hit_export    <= wrapped;
                hit_slot      <= coming_slot[3:0];
            end else begin
                hit        <= 1'b0;
                hit_export <= 1'b0;
            end
        end
    end

    // Sequence numbers count exported integrations per slot
    for (genvar n = 0; n < 16; n++) begin : g_seq
        logic seq_clk;

        xeng_clock_gate u_gate (
            .clk         (clk),
            .enable      (stream_start || (block_end && hit_export && (hit_slot == 4'(n)))),
            .test_enable (scan_en),
            .gated_clk   (seq_clk)
        );

        always_ff @(posedge seq_clk or negedge rst_n) begin
            if (!rst_n) begin
                seq[n] <= '0;
            end else if (stream_start) begin
                seq[n] <= '0;
            end else begin
                seq[n] <= seq[n] + 1'b1;
            end
        end
    end

    // ==================================================================
    // Channel modes and 8-bit counts
    // ==================================================================

    logic [63:0] mode_table;
    logic [2:0]  gain_table [64];
    logic [2:0]  count8 [4];

    logic [5:0]  next_chan;
    logic        next_boundary;
    logic [3:0]  next_slot;
    logic        next_spectrum0;

    assign next_chan      = next_position[5:0];
    assign next_slot      = slot_of(next_chan);
    assign next_spectrum0 = (next_position[7:6] == 2'd0);

    assign next_boundary = next_spectrum0 && (next_first_block || (hit && (next_slot == hit_slot)));
    assign next_export   = next_spectrum0 && !next_first_block && hit_export
                        && (next_slot == hit_slot);

    // The boundary beats of block 0 start every channel afresh, so modes left from an
    // earlier stream count as 4-bit there. The rest of block 0 keeps the new mode and gain.
    logic next_fresh;

    assign next_fresh = next_spectrum0 && next_first_block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_boundary <= 1'b0;
            beat_export   <= 1'b0;
            beat_mode     <= 1'b0;
            beat_gain     <= '0;
            beat_seq      <= '0;
        end else if (take) begin
            beat_boundary <= next_boundary;
            beat_export   <= next_export;
            beat_mode     <= !next_fresh && mode_table[next_chan];
            beat_gain     <= next_fresh ? 3'd0 : gain_table[next_chan];
            beat_seq      <= next_first_block ? 8'd0 : seq[next_slot];
        end
    end

    // ==================================================================
    // Beat held for the decision and the sample words
    // ==================================================================

    logic         held;
    logic         decided;
    logic [255:0] held_data;
    logic [5:0]   held_chan;
    logic         held_spectrum0;
    logic         held_zero;
    logic         held_first_block;
    logic         held_boundary;
    logic         held_export;
    logic         held_mode;
    logic [2:0]   held_gain;
    logic [7:0]   held_seq;
    logic         data_clk;

    xeng_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (handover),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        held_data <= beat_data;
    end

    // The beat's fields load on the words' gate
    always_ff @(posedge data_clk) begin
        held_chan        <= beat_chan;
        held_spectrum0   <= (beat_spectrum == 2'd0);
        held_zero        <= beat_zero;
        held_first_block <= beat_first_block;
        held_boundary    <= beat_boundary;
        held_export      <= beat_export;
        held_mode        <= beat_mode;
        held_gain        <= beat_gain;
        held_seq         <= beat_seq;
    end

    // ==================================================================
    // Mode and gain decision
    // ==================================================================

    logic [1:0] held_part;
    logic [2:0] others8;
    logic       want8;
    logic [2:0] gain_choice;
    logic       new_mode;
    logic [2:0] new_gain;

    assign held_part = held_chan[1:0];
    assign others8   = count8[held_part] - 3'(held_mode);
    assign want8     = (level >= burst_level) && (others8 < cap8);

    always_comb begin
        gain_choice = 3'd7;
        for (int g = 6; g >= 0; g--) begin
            if ((level >> (2 * g)) <= gain_target) begin
                gain_choice = 3'(g);
            end
        end
    end

    assign new_mode = held_boundary ? want8 : held_mode;
    assign new_gain = held_boundary ? (want8 ? 3'd0 : gain_choice) : held_gain;

    logic       decide;
    logic       emit_mode;
    logic [2:0] emit_gain;

    assign decide = held && !decided && level_valid;

    always_ff @(posedge clk) begin
        if (decide) begin
            emit_mode <= new_mode;
            emit_gain <= new_gain;
        end
    end

    // One gated clock a channel's table entry; a start takes precedence
    for (genvar c = 0; c < 64; c++) begin : g_table
        logic table_clk;

        xeng_clock_gate u_gate (
            .clk         (clk),
            .enable      (!stream_start && decide && held_boundary && (held_chan == 6'(c))),
            .test_enable (scan_en),
            .gated_clk   (table_clk)
        );

        always_ff @(posedge table_clk or negedge rst_n) begin
            if (!rst_n) begin
                mode_table[c] <= 1'b0;
                gain_table[c] <= '0;
            end else begin
                mode_table[c] <= new_mode;
                gain_table[c] <= new_gain;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 4; p++) begin
                count8[p] <= '0;
            end
        end else if (stream_start) begin
            for (int p = 0; p < 4; p++) begin
                count8[p] <= '0;
            end
        end else if (decide && held_boundary) begin
            count8[held_part] <= others8 + 3'(new_mode);
        end
    end

    // ==================================================================
    // Sample words, two a cycle after the descriptor
    // ==================================================================

    function automatic logic [3:0] quantize(input logic [7:0] x, input logic [2:0] g);
        logic signed [8:0] sum;
        logic signed [8:0] shifted;
        logic [7:0]        half;
        half    = (g == 3'd0) ? 8'd0 : 8'(8'd1 << (g - 3'd1));
        sum     = $signed({x[7], x}) + $signed({1'b0, half});
        shifted = sum >>> g;
        if (shifted > 9'sd7) begin
            return 4'd7;
        end else if (shifted < -9'sd7) begin
            return 4'b1001;
        end
        return shifted[3:0];
    endfunction

    logic [2:0]   emit_step;
    logic [1:0]   pair_index;
    logic         descriptor_step;
    logic         last_step;
    logic [127:0] half_data;
    logic [63:0]  raw_pair;
    logic [63:0]  quant_pair;
    logic [31:0]  descriptor;
    logic [31:0]  word0;
    logic [31:0]  word1;

    assign descriptor_step = held_spectrum0 && (emit_step == 3'd0);
    assign pair_index      = 2'(emit_step - 3'(held_spectrum0));
    assign last_step       = !descriptor_step && (pair_index == (emit_mode ? 2'd3 : 2'd1));

    assign half_data = (emit_mode ? pair_index[1] : pair_index[0]) ? held_data[255:128]
                                                                   : held_data[127:0];
    assign raw_pair  = pair_index[0] ? half_data[127:64] : half_data[63:0];

    for (genvar k = 0; k < 8; k++) begin : g_quant
        assign quant_pair[8*k +: 4]     = quantize(half_data[16*k +: 8], emit_gain);
        assign quant_pair[8*k + 4 +: 4] = quantize(half_data[16*k + 8 +: 8], emit_gain);
    end

    assign descriptor = {8'd0, held_seq, held_gain, held_mode, held_first_block,
                         (held_chan[5:2] == 4'd0), held_export, held_boundary,
                         emit_gain, emit_mode, held_chan[5:2]};

    assign word0 = held_zero ? 32'd0 : (emit_mode ? raw_pair[31:0] : quant_pair[31:0]);
    assign word1 = held_zero ? 32'd0 : (emit_mode ? raw_pair[63:32] : quant_pair[63:32]);

    logic emitting;

    assign lane_chain  = held_chan[1];
    assign lane0_valid = emitting;
    assign lane1_valid = emitting && !descriptor_step;
    assign lane0_word  = descriptor_step ? {held_chan[0], 1'b1, descriptor} : {held_chan[0], 1'b0, word0};
    assign lane1_word  = {held_chan[0], 1'b0, word1};

    // ==================================================================
    // Stage control
    // ==================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held      <= 1'b0;
            decided   <= 1'b0;
            emitting  <= 1'b0;
            emit_step <= '0;
        end else if (handover) begin
            held      <= 1'b1;
            decided   <= 1'b0;
            emitting  <= 1'b0;
            emit_step <= '0;
        end else if (decide) begin
            decided  <= 1'b1;
            emitting <= 1'b1;
        end else if (emitting) begin
            emit_step <= emit_step + 1'b1;
            if (last_step) begin
                emitting <= 1'b0;
                held     <= 1'b0;
            end
        end
    end

    // The tracker hands over a beat every 8 cycles at most, after the last words left
    assert property (@(posedge clk) disable iff (!rst_n)
                     !handover || !held || (emitting && last_step));

    assign busy = held;

endmodule
