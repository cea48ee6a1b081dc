// ----------------------------------------------------------------------
// xeng_operands.sv
// Sample buffers, operand registers and cell operand muxes
// ----------------------------------------------------------------------

module xeng_operands
    import xeng_schedule_pkg::*;
#(
    parameter int CELLS = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    // Writer port
    input  logic                     buf_we,
    input  logic                     buf_sel,
    input  logic [7:0]               buf_addr,
    input  logic [63:0]              buf_data,

    // Writer state and descriptors
    output logic                     rd_sel,
    output logic [3:0]               rd_chan,
    input  logic [14:0]              rd_desc,
    input  logic                     rd_block_zero,
    input  logic [1:0]               full,
    output logic                     release_valid,

    // Next channel, {dither, desc, chan}
    output logic                     next_ready,
    output logic [32:0]              next_info,
    input  logic                     transfer,
    input  logic                     rotate,

    // Selection of the current step
    input  logic [4:0]               group,
    input  logic [1:0]               spectrum,
    input  logic                     plane_a,
    input  logic                     plane_b,
    input  logic                     mode,

    output logic [CELLS-1:0][9:0]    op_a,
    output logic [CELLS-1:0][9:0]    op_b,
    output logic [CELLS-1:0]         conj,

    output logic                     busy
);

    localparam int GROUPS   = groups(CELLS);
    localparam int ROT_LOAD = rotation(CELLS, 0);
    localparam int ROT_STEP = (CELLS == 8) ? 1 : 3;

    // ------------------------------------------------------------------
    // Loader: reads one channel, 8 or 16 entries, into the load register
    // ------------------------------------------------------------------

    logic        load_active;
    logic        load_mode;
    logic [1:0]  load_spectrum;
    logic [1:0]  load_entry;
    logic        load_last;
    logic        next_busy;
    logic [13:0] block_count;
    logic [13:0] block_now;
    logic        load_start;

    assign load_start = !next_busy && full[rd_sel];
    assign load_last  = load_active && (load_spectrum == 2'd3)
                     && (load_entry == (load_mode ? 2'd3 : 2'd1));
    assign block_now  = (rd_chan != 4'd0) ? block_count
                      : (rd_block_zero ? 14'd0 : block_count + 14'd1);
    assign release_valid = load_last && (rd_chan == 4'd15);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_active   <= 1'b0;
            load_mode     <= 1'b0;
            load_spectrum <= 2'd0;
            load_entry    <= 2'd0;
            next_busy     <= 1'b0;
            rd_sel        <= 1'b0;
            rd_chan       <= 4'd0;
            block_count   <= 14'd0;
        end else begin
            if (load_start) begin
                load_active   <= 1'b1;
                load_mode     <= rd_desc[0];
                load_spectrum <= 2'd0;
                load_entry    <= 2'd0;
                next_busy     <= 1'b1;
                block_count   <= block_now;
            end else if (load_last) begin
                load_active <= 1'b0;
                rd_chan     <= rd_chan + 4'd1;
                if (rd_chan == 4'd15) begin
                    rd_sel <= !rd_sel;
                end
            end else if (load_active) begin
                load_entry <= load_entry + 2'd1;
                if (load_entry == (load_mode ? 2'd3 : 2'd1)) begin
                    load_entry    <= 2'd0;
                    load_spectrum <= load_spectrum + 2'd1;
                end
            end else if (transfer) begin
                next_busy <= 1'b0;
            end
        end
    end

    // Descriptor of the channel being loaded, with the block's dither
    logic [13:0] dither_now;

    for (genvar n = 0; n < 14; n++) begin : g_dither
        assign dither_now[13 - n] = block_now[n];
    end

    logic info_clk;

    xeng_clock_gate u_info_gate (
        .clk         (clk),
        .enable      (load_start),
        .test_enable (scan_en),
        .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
        next_info <= {dither_now, rd_desc, rd_chan};
    end

    // ------------------------------------------------------------------
    // Sample buffers
    // ------------------------------------------------------------------

    logic [1:0][63:0] buf_rd_data;
    logic [1:0][63:0] capture;
    logic             read1_valid;
    logic             read1_sel;
    logic [1:0]       read1_spectrum;
    logic [1:0]       read1_entry;
    logic             read1_mode;
    logic             read1_last;

    for (genvar b = 0; b < 2; b++) begin : g_buffer
        logic write_here;
        logic read_here;
        logic capture_clk;

        assign write_here = buf_we && (buf_sel == 1'(b));
        assign read_here  = load_active && (rd_sel == 1'(b));

        xeng_sram_1p_256x64 u_sram (
            .clk     (clk),
            .en      (write_here || read_here),
            .we      (write_here),
            .addr    (write_here ? buf_addr : {rd_chan, load_spectrum, load_entry}),
            .wr_data (buf_data),
            .rd_data (buf_rd_data[b]),
            .rd_take (read1_valid && (read1_sel == 1'(b)))
        );

        // Read data is captured with no logic ahead of the flop
        xeng_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (read1_valid && (read1_sel == 1'(b))),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        logic [63:0] captured;

        always_ff @(posedge capture_clk) begin
            captured <= buf_rd_data[b];
        end

        assign capture[b] = captured;
    end

    // Read pipeline: the macro reads, then the capture flop takes the data
    logic       read2_valid;
    logic       read2_sel;
    logic [1:0] read2_spectrum;
    logic [1:0] read2_entry;
    logic       read2_mode;
    logic       read2_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1_valid <= 1'b0;
            read2_valid <= 1'b0;
            next_ready  <= 1'b0;
        end else begin
            read1_valid <= load_active;
            read2_valid <= read1_valid;
            if (transfer) begin
                next_ready <= 1'b0;
            end else if (read2_valid && read2_last) begin
                next_ready <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        read1_sel      <= rd_sel;
        read1_spectrum <= load_spectrum;
        read1_entry    <= load_entry;
        read1_mode     <= load_mode;
        read1_last     <= load_last;
        read2_sel      <= read1_sel;
        read2_spectrum <= read1_spectrum;
        read2_entry    <= read1_entry;
        read2_mode     <= read1_mode;
        read2_last     <= read1_last;
    end

    // ------------------------------------------------------------------
    // Load register: 16 paths x 4 spectra x two planes of {im, re}
    // ------------------------------------------------------------------

    // A 4-bit entry holds 8 paths in plane 0; an 8-bit entry holds 4 paths
    // in both planes, split here from the input format.
    logic [63:0]        entry_data;
    logic [15:0][15:0]  load_data;

    assign entry_data = capture[read2_sel];

    for (genvar p = 0; p < 16; p++) begin : g_load_data
        localparam int M = p % 4;
        localparam int N = p % 8;

        assign load_data[p][15:8] = {entry_data[16 * M + 15:16 * M + 12], entry_data[16 * M + 7:16 * M + 4]};
        assign load_data[p][7:0]  = read2_mode
                                  ? {entry_data[16 * M + 11:16 * M + 8], entry_data[16 * M + 3:16 * M]}
                                  : entry_data[8 * N + 7:8 * N];
    end

    logic [15:0][3:0][15:0] next_reg;
    logic [15:0][3:0][15:0] fixed_reg;
    logic [15:0][3:0][15:0] rotated_reg;

    for (genvar t = 0; t < 4; t++) begin : g_spectrum
        for (genvar quad = 0; quad < 4; quad++) begin : g_quad
            for (genvar plane = 0; plane < 2; plane++) begin : g_plane
                logic enable;
                logic load_clk;

                assign enable = read2_valid && (read2_spectrum == 2'(t))
                             && (read2_mode ? (read2_entry == 2'(quad))
                                            : ((read2_entry == 2'(quad / 2)) && (plane == 0)));

                xeng_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (enable),
                    .test_enable (scan_en),
                    .gated_clk   (load_clk)
                );

                for (genvar m = 0; m < 4; m++) begin : g_path
                    logic [7:0] stored;

                    always_ff @(posedge load_clk) begin
                        stored <= load_data[4 * quad + m][8 * plane + 7:8 * plane];
                    end

                    assign next_reg[4 * quad + m][t][8 * plane + 7:8 * plane] = stored;
                end
            end
        end

        // Fixed copy, and the copy that rotates by path between groups
        logic fixed_clk;
        logic rotated_clk;

        xeng_clock_gate u_fixed_gate (
            .clk         (clk),
            .enable      (transfer),
            .test_enable (scan_en),
            .gated_clk   (fixed_clk)
        );

        xeng_clock_gate u_rotated_gate (
            .clk         (clk),
            .enable      (transfer || rotate),
            .test_enable (scan_en),
            .gated_clk   (rotated_clk)
        );

        for (genvar p = 0; p < 16; p++) begin : g_path
            logic [15:0] fixed_stored;
            logic [15:0] rotated_stored;

            always_ff @(posedge fixed_clk) begin
                fixed_stored <= next_reg[p][t];
            end

            always_ff @(posedge rotated_clk) begin
                rotated_stored <= transfer ? next_reg[(p + ROT_LOAD) % 16][t]
                                           : rotated_reg[(p + ROT_STEP) % 16][t];
            end

            assign fixed_reg[p][t]   = fixed_stored;
            assign rotated_reg[p][t] = rotated_stored;
        end
    end

    // ------------------------------------------------------------------
    // Operand selection
    // ------------------------------------------------------------------

    // One spectrum and plane of every path, shared by all cells
    logic [15:0][7:0] slice_a;
    logic [15:0][7:0] slice_b;
    logic             signed_a;
    logic             signed_b;

    for (genvar p = 0; p < 16; p++) begin : g_slice
        assign slice_a[p] = plane_a ? fixed_reg[p][spectrum][15:8] : fixed_reg[p][spectrum][7:0];
        assign slice_b[p] = plane_b ? rotated_reg[p][spectrum][15:8] : rotated_reg[p][spectrum][7:0];
    end

    // Low planes of 8-bit samples are unsigned
    assign signed_a = !mode || plane_a;
    assign signed_b = !mode || plane_b;

    for (genvar k = 0; k < CELLS; k++) begin : g_cell
        localparam logic [15:0] A_SOURCES = a_sources(CELLS, k);
        localparam logic [15:0] B_SOURCES = b_sources(CELLS, k);

        logic [15:0] select_a;
        logic [15:0] select_b;
        logic [7:0]  value_a;
        logic [7:0]  value_b;

        // Path selects decoded from the group, only for paths the cell uses
        always_comb begin
            select_a = '0;
            select_b = '0;
            conj[k]  = 1'b0;
            for (int g = 0; g < GROUPS; g++) begin
                if (group == 5'(g)) begin
                    select_a[a_path(CELLS, k, g)] = 1'b1;
                    select_b[b_pos(CELLS, k, g)]  = 1'b1;
                    conj[k] = conjugate(CELLS, k, g);
                end
            end
        end

        always_comb begin
            value_a = '0;
            value_b = '0;
            for (int p = 0; p < 16; p++) begin
                if (A_SOURCES[p]) begin
                    value_a = value_a | ({8{select_a[p]}} & slice_a[p]);
                end
                if (B_SOURCES[p]) begin
                    value_b = value_b | ({8{select_b[p]}} & slice_b[p]);
                end
            end
        end

        assign op_a[k] = {signed_a && value_a[7], value_a[7:4], signed_a && value_a[3], value_a[3:0]};
        assign op_b[k] = {signed_b && value_b[7], value_b[7:4], signed_b && value_b[3], value_b[3:0]};
    end

    assign busy = load_active || read1_valid || read2_valid || next_busy;

endmodule
