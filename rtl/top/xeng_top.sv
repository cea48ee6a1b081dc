// ----------------------------------------------------------------------
// xeng_top.sv
// Agate-XENG correlator X-engine top level
// ----------------------------------------------------------------------

module xeng_top (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic         in_first,
    input  logic [255:0] in_data,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [63:0]  out_data,

    input  logic         s_axi_aclk,
    input  logic         s_axi_aresetn,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [7:0]   s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [7:0]   s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    // ==================================================================
    // Resets
    // ==================================================================

    logic core_rst_n;
    logic axi_rst_n;

    xeng_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    xeng_reset_sync u_axi_reset (
        .clk       (s_axi_aclk),
        .rst_n_in  (s_axi_aresetn),
        .test_mode (test_mode),
        .rst_n_out (axi_rst_n)
    );

    // ==================================================================
    // Registers
    // ==================================================================

    logic        axi_enable;
    logic [14:0] axi_integ_blocks;
    logic [3:0]  axi_track_shift;
    logic [15:0] axi_burst_level;
    logic [15:0] axi_gain_target;
    logic [2:0]  axi_cap8;
    logic        core_busy;
    logic        core_framing_err;

    xeng_regs u_regs (
        .s_axi_aclk       (s_axi_aclk),
        .rst_n            (axi_rst_n),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .core_busy        (core_busy),
        .core_framing_err (core_framing_err),
        .enable           (axi_enable),
        .integ_blocks     (axi_integ_blocks),
        .track_shift      (axi_track_shift),
        .burst_level      (axi_burst_level),
        .gain_target      (axi_gain_target),
        .cap8             (axi_cap8)
    );

    // ==================================================================
    // Ingress
    // ==================================================================

    logic [14:0]  integ_blocks;
    logic [3:0]   track_shift;
    logic [15:0]  burst_level;
    logic [15:0]  gain_target;
    logic [2:0]   cap8;
    logic         take;
    logic         stream_start;
    logic         block_end;
    logic [7:0]   position;
    logic         first_block;
    logic         next_export;
    logic [5:0]   beat_chan;
    logic [1:0]   beat_spectrum;
    logic         beat_zero;
    logic         beat_first_block;
    logic [255:0] beat_data;
    logic [3:0]   part_free;
    logic         group_done;
    logic         tracker_busy;
    logic         requant_busy;
    logic         distrib_empty;
    logic         auto_empty;
    logic         merger_empty;
    logic [3:0]   part_idle;

    xeng_ingress u_ingress (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .axi_enable       (axi_enable),
        .axi_integ_blocks (axi_integ_blocks),
        .axi_track_shift  (axi_track_shift),
        .axi_burst_level  (axi_burst_level),
        .axi_gain_target  (axi_gain_target),
        .axi_cap8         (axi_cap8),
        .integ_blocks     (integ_blocks),
        .track_shift      (track_shift),
        .burst_level      (burst_level),
        .gain_target      (gain_target),
        .cap8             (cap8),
        .busy             (core_busy),
        .framing_err      (core_framing_err),
        .in_valid         (in_valid),
        .in_ready         (in_ready),
        .in_first         (in_first),
        .in_data          (in_data),
        .take             (take),
        .stream_start     (stream_start),
        .block_end        (block_end),
        .position         (position),
        .first_block      (first_block),
        .next_export      (next_export),
        .beat_chan        (beat_chan),
        .beat_spectrum    (beat_spectrum),
        .beat_zero        (beat_zero),
        .beat_first_block (beat_first_block),
        .beat_data        (beat_data),
        .part_free        (part_free),
        .group_done       (group_done),
        .pipe_busy        (tracker_busy || requant_busy),
        .downstream_empty (distrib_empty && auto_empty && merger_empty),
        .part_idle        (part_idle)
    );

    // ==================================================================
    // Tracker and autocorrelation path
    // ==================================================================

    logic         beat_boundary;
    logic         beat_export;
    logic         beat_mode;
    logic [2:0]   beat_gain;
    logic [7:0]   beat_seq;
    logic         handover;
    logic         level_valid;
    logic [15:0]  level;
    logic         push_header;
    logic [17:0]  auto_header;
    logic         push_pair;
    logic [31:0]  pair_low;
    logic [31:0]  pair_high;

    xeng_tracker u_tracker (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .track_shift      (track_shift),
        .take             (take),
        .beat_chan        (beat_chan),
        .beat_spectrum    (beat_spectrum),
        .beat_zero        (beat_zero),
        .beat_first_block (beat_first_block),
        .beat_boundary    (beat_boundary),
        .beat_export      (beat_export),
        .beat_mode        (beat_mode),
        .beat_gain        (beat_gain),
        .beat_seq         (beat_seq),
        .beat_data        (beat_data),
        .handover         (handover),
        .level_valid      (level_valid),
        .level            (level),
        .push_header      (push_header),
        .header           (auto_header),
        .push_pair        (push_pair),
        .pair_low         (pair_low),
        .pair_high        (pair_high),
        .busy             (tracker_busy)
    );

    logic        auto_src_valid;
    logic [31:0] auto_src_data;
    logic        auto_src_credit;
    logic        auto_dst_valid;
    logic [31:0] auto_dst_data;
    logic        auto_dst_credit;

    xeng_auto_queue u_auto_queue (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .push_header (push_header),
        .header      (auto_header),
        .push_pair   (push_pair),
        .pair_low    (pair_low),
        .pair_high   (pair_high),
        .link_valid  (auto_src_valid),
        .link_data   (auto_src_data),
        .link_credit (auto_src_credit),
        .group_done  (group_done),
        .empty       (auto_empty)
    );

    xeng_auto_link u_auto_link (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .src_valid  (auto_src_valid),
        .src_data   (auto_src_data),
        .src_credit (auto_src_credit),
        .dst_valid  (auto_dst_valid),
        .dst_data   (auto_dst_data),
        .dst_credit (auto_dst_credit)
    );

    // ==================================================================
    // Requantizer and distributor
    // ==================================================================

    logic        lane_chain;
    logic        lane0_valid;
    logic [33:0] lane0_word;
    logic        lane1_valid;
    logic [33:0] lane1_word;

    xeng_requant u_requant (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .integ_blocks     (integ_blocks),
        .burst_level      (burst_level),
        .gain_target      (gain_target),
        .cap8             (cap8),
        .take             (take),
        .stream_start     (stream_start),
        .block_end        (block_end),
        .next_position    (position),
        .next_first_block (first_block),
        .next_export      (next_export),
        .beat_chan        (beat_chan),
        .beat_spectrum    (beat_spectrum),
        .beat_zero        (beat_zero),
        .beat_first_block (beat_first_block),
        .beat_boundary    (beat_boundary),
        .beat_export      (beat_export),
        .beat_mode        (beat_mode),
        .beat_gain        (beat_gain),
        .beat_seq         (beat_seq),
        .beat_data        (beat_data),
        .handover         (handover),
        .level_valid      (level_valid),
        .level            (level),
        .lane_chain       (lane_chain),
        .lane0_valid      (lane0_valid),
        .lane0_word       (lane0_word),
        .lane1_valid      (lane1_valid),
        .lane1_word       (lane1_word),
        .busy             (requant_busy)
    );

    logic        north_valid;
    logic        north_dest;
    logic        north_kind;
    logic [31:0] north_data;
    logic [1:0]  north_free;
    logic [1:0]  north_idle;
    logic        south_valid;
    logic        south_dest;
    logic        south_kind;
    logic [31:0] south_data;
    logic [1:0]  south_free;
    logic [1:0]  south_idle;

    xeng_distrib u_distrib (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .lane_chain  (lane_chain),
        .lane0_valid (lane0_valid),
        .lane0_word  (lane0_word),
        .lane1_valid (lane1_valid),
        .lane1_word  (lane1_word),
        .north_valid (north_valid),
        .north_dest  (north_dest),
        .north_kind  (north_kind),
        .north_data  (north_data),
        .north_free  (north_free),
        .north_idle  (north_idle),
        .south_valid (south_valid),
        .south_dest  (south_dest),
        .south_kind  (south_kind),
        .south_data  (south_data),
        .south_free  (south_free),
        .south_idle  (south_idle),
        .part_free   (part_free),
        .part_idle   (part_idle),
        .empty       (distrib_empty)
    );

    // ==================================================================
    // Partitions
    // ==================================================================

    logic        hop_north_valid;
    logic        hop_north_kind;
    logic [31:0] hop_north_data;
    logic [1:0]  part1_free;
    logic [1:0]  part1_idle;
    logic        exp_north_valid;
    logic        exp_north_ready;
    logic [56:0] exp_north_data;
    logic        tail_north_valid;
    logic        tail_north_ready;
    logic [56:0] tail_north_data;

    logic        hop_south_valid;
    logic        hop_south_kind;
    logic [31:0] hop_south_data;
    logic [1:0]  part3_free;
    logic [1:0]  part3_idle;
    logic        exp_south_valid;
    logic        exp_south_ready;
    logic [56:0] exp_south_data;
    logic        tail_south_valid;
    logic        tail_south_ready;
    logic [56:0] tail_south_data;

    logic [3:0]  scan_0_1;
    logic [3:0]  scan_1_2;
    logic [3:0]  scan_2_3;

    xeng_part u_part0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_0_1),
        .smp_in_valid  (north_valid),
        .smp_in_dest   (north_dest),
        .smp_in_kind   (north_kind),
        .smp_in_data   (north_data),
        .smp_in_free   (north_free),
        .smp_in_idle   (north_idle),
        .smp_out_valid (hop_north_valid),
        .smp_out_kind  (hop_north_kind),
        .smp_out_data  (hop_north_data),
        .smp_out_free  (part1_free[0]),
        .smp_out_idle  (part1_idle[0]),
        .exp_in_valid  (1'b0),
        .exp_in_ready  (),
        .exp_in_data   (57'd0),
        .exp_out_valid (exp_north_valid),
        .exp_out_ready (exp_north_ready),
        .exp_out_data  (exp_north_data)
    );

    xeng_part u_part1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_0_1),
        .scan_out      (scan_1_2),
        .smp_in_valid  (hop_north_valid),
        .smp_in_dest   (1'b0),
        .smp_in_kind   (hop_north_kind),
        .smp_in_data   (hop_north_data),
        .smp_in_free   (part1_free),
        .smp_in_idle   (part1_idle),
        .smp_out_valid (),
        .smp_out_kind  (),
        .smp_out_data  (),
        .smp_out_free  (1'b1),
        .smp_out_idle  (1'b1),
        .exp_in_valid  (exp_north_valid),
        .exp_in_ready  (exp_north_ready),
        .exp_in_data   (exp_north_data),
        .exp_out_valid (tail_north_valid),
        .exp_out_ready (tail_north_ready),
        .exp_out_data  (tail_north_data)
    );

    xeng_part u_part2 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_1_2),
        .scan_out      (scan_2_3),
        .smp_in_valid  (south_valid),
        .smp_in_dest   (south_dest),
        .smp_in_kind   (south_kind),
        .smp_in_data   (south_data),
        .smp_in_free   (south_free),
        .smp_in_idle   (south_idle),
        .smp_out_valid (hop_south_valid),
        .smp_out_kind  (hop_south_kind),
        .smp_out_data  (hop_south_data),
        .smp_out_free  (part3_free[0]),
        .smp_out_idle  (part3_idle[0]),
        .exp_in_valid  (1'b0),
        .exp_in_ready  (),
        .exp_in_data   (57'd0),
        .exp_out_valid (exp_south_valid),
        .exp_out_ready (exp_south_ready),
        .exp_out_data  (exp_south_data)
    );

    xeng_part u_part3 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_2_3),
        .scan_out      (),
        .smp_in_valid  (hop_south_valid),
        .smp_in_dest   (1'b0),
        .smp_in_kind   (hop_south_kind),
        .smp_in_data   (hop_south_data),
        .smp_in_free   (part3_free),
        .smp_in_idle   (part3_idle),
        .smp_out_valid (),
        .smp_out_kind  (),
        .smp_out_data  (),
        .smp_out_free  (1'b1),
        .smp_out_idle  (1'b1),
        .exp_in_valid  (exp_south_valid),
        .exp_in_ready  (exp_south_ready),
        .exp_in_data   (exp_south_data),
        .exp_out_valid (tail_south_valid),
        .exp_out_ready (tail_south_ready),
        .exp_out_data  (tail_south_data)
    );

    // ==================================================================
    // Merger
    // ==================================================================

    xeng_merger u_merger (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .auto_valid  (auto_dst_valid),
        .auto_data   (auto_dst_data),
        .auto_credit (auto_dst_credit),
        .north_valid (tail_north_valid),
        .north_ready (tail_north_ready),
        .north_data  (tail_north_data),
        .south_valid (tail_south_valid),
        .south_ready (tail_south_ready),
        .south_data  (tail_south_data),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_data    (out_data),
        .empty       (merger_empty)
    );

    assign scan_out = 4'd0;

endmodule
