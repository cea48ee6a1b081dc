// ----------------------------------------------------------------------
// xeng_regs.sv
// AXI4-Lite configuration and status registers
// ----------------------------------------------------------------------

module xeng_regs
    import xeng_pkg::*;
(
    input  logic        s_axi_aclk,
    input  logic        rst_n,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [7:0]  s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [7:0]  s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    input  logic        core_busy,
    input  logic        core_framing_err,

    output logic        enable,
    output logic [14:0] integ_blocks,
    output logic [3:0]  track_shift,
    output logic [15:0] burst_level,
    output logic [15:0] gain_target,
    output logic [2:0]  cap8
);

    // ==================================================================
    // Register map
    // ==================================================================

    localparam logic [5:0] ADDR_CTRL         = 6'h00;
    localparam logic [5:0] ADDR_STATUS       = 6'h01;
    localparam logic [5:0] ADDR_INTEG_BLOCKS = 6'h02;
    localparam logic [5:0] ADDR_TRACK_SHIFT  = 6'h03;
    localparam logic [5:0] ADDR_BURST_LEVEL  = 6'h04;
    localparam logic [5:0] ADDR_GAIN_TARGET  = 6'h05;
    localparam logic [5:0] ADDR_CAP8         = 6'h06;
    localparam logic [5:0] ADDR_INFO         = 6'h07;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // ==================================================================
    // Status from the core
    // ==================================================================

    // The core's flags are synchronized by stages that the register file's
    // reset leaves running, so the first read after an AXI reset alone shows
    // them as they are while the core fills and drains
    logic busy;
    logic framing_err;

    xeng_sync #(
        .RESETTABLE (1'b0)
    ) u_busy_sync (
        .clk   (s_axi_aclk),
        .rst_n (1'b1),
        .d     (core_busy),
        .q     (busy)
    );

    xeng_sync #(
        .RESETTABLE (1'b0)
    ) u_framing_sync (
        .clk   (s_axi_aclk),
        .rst_n (1'b1),
        .d     (core_framing_err),
        .q     (framing_err)
    );

    // ==================================================================
    // Write channel
    // ==================================================================

    logic        aw_held;
    logic        w_held;
    logic [5:0]  aw_index;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    logic        do_write;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic        stream_reg;
    logic        in_range;
    logic        refuse;

    assign do_write = aw_held && w_held && !s_axi_bvalid;

    always_comb begin
        case (aw_index)
            ADDR_CTRL:         old_value = {31'd0, enable};
            ADDR_INTEG_BLOCKS: old_value = {17'd0, integ_blocks};
            ADDR_TRACK_SHIFT:  old_value = {28'd0, track_shift};
            ADDR_BURST_LEVEL:  old_value = {16'd0, burst_level};
            ADDR_GAIN_TARGET:  old_value = {16'd0, gain_target};
            ADDR_CAP8:         old_value = {29'd0, cap8};
            default:           old_value = 32'd0;
        endcase
    end

    for (genvar b = 0; b < 4; b++) begin : g_strobe
        assign new_value[8*b +: 8] = w_strb[b] ? w_data[8*b +: 8] : old_value[8*b +: 8];
    end

    always_comb begin
        stream_reg = 1'b1;
        in_range   = 1'b1;
        case (aw_index)
            ADDR_INTEG_BLOCKS: in_range = (new_value >= 32'd16) && (new_value <= 32'd16384);
            ADDR_TRACK_SHIFT:  in_range = (new_value <= 32'd15);
            ADDR_BURST_LEVEL:  in_range = (new_value <= 32'hffff);
            ADDR_GAIN_TARGET:  in_range = (new_value <= 32'hffff);
            ADDR_CAP8:         in_range = (new_value <= 32'(CAPMAX));
            default:           stream_reg = 1'b0;
        endcase
    end

    // Setting ENABLE is judged on the value after the strobes, like the range checks
    always_comb begin
        if (stream_reg) begin
            refuse = enable || busy || !in_range;
        end else if (aw_index == ADDR_CTRL) begin
            refuse = busy && new_value[0];
        end else begin
            refuse = 1'b0;
        end
    end

    always_ff @(posedge s_axi_aclk or negedge rst_n) begin
        if (!rst_n) begin
            aw_held       <= 1'b0;
            w_held        <= 1'b0;
            aw_index      <= '0;
            w_data        <= '0;
            w_strb        <= '0;
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_bvalid  <= 1'b0;
            s_axi_bresp   <= OKAY;
        end else begin
            if (s_axi_awvalid && s_axi_awready) begin
                aw_held       <= 1'b1;
                aw_index      <= s_axi_awaddr[7:2];
                s_axi_awready <= 1'b0;
            end else if (!aw_held && !s_axi_bvalid) begin
                s_axi_awready <= 1'b1;
            end

            if (s_axi_wvalid && s_axi_wready) begin
                w_held       <= 1'b1;
                w_data       <= s_axi_wdata;
                w_strb       <= s_axi_wstrb;
                s_axi_wready <= 1'b0;
            end else if (!w_held && !s_axi_bvalid) begin
                s_axi_wready <= 1'b1;
            end

            if (do_write) begin
                aw_held      <= 1'b0;
                w_held       <= 1'b0;
                s_axi_bvalid <= 1'b1;
                s_axi_bresp  <= refuse ? SLVERR : OKAY;
            end else if (s_axi_bvalid && s_axi_bready) begin
                s_axi_bvalid  <= 1'b0;
                s_axi_awready <= 1'b1;
                s_axi_wready  <= 1'b1;
            end
        end
    end

    // ==================================================================
    // Registers
    // ==================================================================

    always_ff @(posedge s_axi_aclk or negedge rst_n) begin
        if (!rst_n) begin
            enable       <= 1'b0;
            integ_blocks <= 15'd16;
            track_shift  <= 4'd4;
            burst_level  <= 16'hffff;
            gain_target  <= 16'd12;
            cap8         <= 3'(CAPMAX);
        end else if (do_write && !refuse) begin
            case (aw_index)
                ADDR_CTRL:         enable       <= new_value[0];
                ADDR_INTEG_BLOCKS: integ_blocks <= new_value[14:0];
                ADDR_TRACK_SHIFT:  track_shift  <= new_value[3:0];
                ADDR_BURST_LEVEL:  burst_level  <= new_value[15:0];
                ADDR_GAIN_TARGET:  gain_target  <= new_value[15:0];
                ADDR_CAP8:         cap8         <= new_value[2:0];
                default:           ;
            endcase
        end
    end

    // ==================================================================
    // Read channel
    // ==================================================================

    logic [31:0] read_value;

    always_comb begin
        case (s_axi_araddr[7:2])
            ADDR_CTRL:         read_value = {31'd0, enable};
            ADDR_STATUS:       read_value = {30'd0, framing_err, busy};
            ADDR_INTEG_BLOCKS: read_value = {17'd0, integ_blocks};
            ADDR_TRACK_SHIFT:  read_value = {28'd0, track_shift};
            ADDR_BURST_LEVEL:  read_value = {16'd0, burst_level};
            ADDR_GAIN_TARGET:  read_value = {16'd0, gain_target};
            ADDR_CAP8:         read_value = {29'd0, cap8};
            ADDR_INFO:         read_value = {24'd0, 4'(CAPMAX), 4'(CELLS)};
            default:           read_value = 32'd0;
        endcase
    end

    always_ff @(posedge s_axi_aclk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_arready <= 1'b0;
            s_axi_rvalid  <= 1'b0;
            s_axi_rdata   <= '0;
        end else begin
            if (s_axi_arvalid && s_axi_arready) begin
                s_axi_arready <= 1'b0;
                s_axi_rvalid  <= 1'b1;
                s_axi_rdata   <= read_value;
            end else if (s_axi_rvalid && s_axi_rready) begin
                s_axi_rvalid  <= 1'b0;
                s_axi_arready <= 1'b1;
            end else if (!s_axi_rvalid) begin
                s_axi_arready <= 1'b1;
            end
        end
    end

    assign s_axi_rresp = OKAY;

endmodule
