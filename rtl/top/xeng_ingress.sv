// ----------------------------------------------------------------------
// xeng_ingress.sv
// Input register, channel counter, stream start and stop
// ----------------------------------------------------------------------

module xeng_ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Registers from the AXI side
    input  logic         axi_enable,
    input  logic [14:0]  axi_integ_blocks,
    input  logic [3:0]   axi_track_shift,
    input  logic [15:0]  axi_burst_level,
    input  logic [15:0]  axi_gain_target,
    input  logic [2:0]   axi_cap8,
    output logic [14:0]  integ_blocks,
    output logic [3:0]   track_shift,
    output logic [15:0]  burst_level,
    output logic [15:0]  gain_target,
    output logic [2:0]   cap8,
    output logic         busy,
    output logic         framing_err,

    // Port
    input  logic         in_valid,
    output logic         in_ready,
    input  logic         in_first,
    input  logic [255:0] in_data,

    // Beat into the tracker
    output logic         take,
    output logic         stream_start,
    output logic         block_end,
    output logic [7:0]   position,
    output logic         first_block,
    input  logic         next_export,
    output logic [5:0]   beat_chan,
    output logic [1:0]   beat_spectrum,
    output logic         beat_zero,
    output logic         beat_first_block,
    output logic [255:0] beat_data,

    // Room further on
    input  logic [3:0]   part_free,
    input  logic         group_done,
    input  logic         pipe_busy,
    input  logic         downstream_empty,
    input  logic [3:0]   part_idle
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] WAIT = 2'd1;
    localparam logic [1:0] RUN  = 2'd2;
    localparam logic [1:0] STOP = 2'd3;

    logic enable;

    xeng_sync u_enable_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (axi_enable),
        .q     (enable)
    );

    // ==================================================================
    // Room for the next beat
    // ==================================================================

    // A partition's free flag can only fall once its next block is sent, so the
    // block's first beat waits here and the chains after it never stall
    logic [1:0] groups;
    logic       block_start;
    logic       room;

    assign block_start = (position[7:2] == 6'd0);
    assign room        = (!block_start || part_free[position[1:0]])
                      && (!next_export || (groups != 2'd2));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            groups <= '0;
        end else begin
            groups <= groups + 2'(take && next_export) - 2'(group_done);
        end
    end

    // ==================================================================
    // State
    // ==================================================================

    logic [1:0] state;
    logic [1:0] state_next;
    logic [2:0] gap;
    logic       accept;
    logic       take_run;
    logic       take_zero;
    logic       quiet;
    logic [3:0] quiet_count;
    logic       drained;

    assign accept       = in_valid && in_ready;
    assign stream_start = (state == WAIT) && enable && accept && in_first;
    assign take_run     = (state == RUN) && accept;
    assign take_zero    = (state == STOP) && (position != 8'd0) && (gap == 3'd7) && room;
    assign take         = stream_start || take_run || take_zero;
    assign block_end    = take && (position == 8'd255);

    assign quiet   = !pipe_busy && downstream_empty && (&part_idle);
    assign drained = (state == STOP) && (position == 8'd0) && (quiet_count == 4'd15);

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (enable) begin
                    state_next = WAIT;
                end
            end
            WAIT: begin
                if (!enable) begin
                    state_next = IDLE;
                end else if (stream_start) begin
                    state_next = RUN;
                end
            end
            RUN: begin
                if (!enable) begin
                    state_next = STOP;
                end
            end
            STOP: begin
                if (drained) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    // Ready is registered, so it is raised one cycle before the tracker is free
    logic ready_next;

    always_comb begin
        case (state_next)
            WAIT:    ready_next = room;
            RUN:     ready_next = !take && (gap >= 3'd6) && room;
            default: ready_next = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            in_ready    <= 1'b0;
            gap         <= 3'd7;
            position    <= '0;
            first_block <= 1'b1;
            busy        <= 1'b0;
            framing_err <= 1'b0;
            quiet_count <= '0;
        end else begin
            state    <= state_next;
            in_ready <= ready_next;
            busy     <= (state_next == RUN) || (state_next == STOP);

            if (take) begin
                gap <= '0;
            end else if (gap != 3'd7) begin
                gap <= gap + 1'b1;
            end

            if (take) begin
                position <= position + 1'b1;
            end

            if (state_next == IDLE || state_next == WAIT) begin
                first_block <= 1'b1;
            end else if (block_end) begin
                first_block <= 1'b0;
            end

            if (stream_start) begin
                framing_err <= 1'b0;
            end else if (take_run && (in_first != (position[5:0] == 6'd0))) begin
                framing_err <= 1'b1;
            end

            if ((state == STOP) && (position == 8'd0) && quiet) begin
                if (quiet_count != 4'd15) begin
                    quiet_count <= quiet_count + 1'b1;
                end
            end else begin
                quiet_count <= '0;
            end
        end
    end

    // ==================================================================
    // Beat register and its place in the stream
    // ==================================================================

    logic data_clk;

    xeng_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (stream_start || take_run),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        beat_data <= in_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_chan        <= '0;
            beat_spectrum    <= '0;
            beat_zero        <= 1'b0;
            beat_first_block <= 1'b0;
        end else if (take) begin
            beat_chan        <= position[5:0];
            beat_spectrum    <= position[7:6];
            beat_zero        <= take_zero;
            beat_first_block <= first_block;
        end
    end

    // ==================================================================
    // Stream registers, copied while idle or waiting for the start
    // ==================================================================

    logic stream_clk;

    xeng_clock_gate u_stream_gate (
        .clk         (clk),
        .enable      ((state == IDLE) || (state == WAIT)),
        .test_enable (scan_en),
        .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk or negedge rst_n) begin
        if (!rst_n) begin
            integ_blocks <= 15'd16;
            track_shift  <= 4'd4;
            burst_level  <= 16'hffff;
            gain_target  <= 16'd12;
            cap8         <= 3'(xeng_pkg::CAPMAX);
        end else begin
            integ_blocks <= axi_integ_blocks;
            track_shift  <= axi_track_shift;
            burst_level  <= axi_burst_level;
            gain_target  <= axi_gain_target;
            cap8         <= axi_cap8;
        end
    end

endmodule
