// ----------------------------------------------------------------------
// xeng_sequencer.sv
// Channel steps, cell controls and bank issue
// ----------------------------------------------------------------------

module xeng_sequencer
    import xeng_schedule_pkg::*;
#(
    parameter int CELLS = 8
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           scan_en,

    // Export stage is short of slots
    input  logic                           hold,

    // Next channel from the operand registers
    input  logic                           next_ready,
    input  logic [32:0]                    next_info,
    output logic                           transfer,
    output logic                           rotate,

    // Step selection
    output logic [4:0]                     group,
    output logic [1:0]                     spectrum,
    output logic                           plane_a,
    output logic                           plane_b,
    output logic                           mode,

    // Cell controls
    output logic                           cell_enable,
    output logic                           cell_capture,
    output logic                           cell_first,
    output logic [1:0]                     cell_shift,
    input  logic [CELLS-1:0][18:0]         result_re,
    input  logic [CELLS-1:0][18:0]         result_im,

    // Bank updates
    output logic [1:0]                     upd_valid,
    output logic [1:0][9:0]                upd_addr,
    output logic [1:0][18:0]               upd_re,
    output logic [1:0][18:0]               upd_im,
    output logic                           upd_mode,
    output logic                           upd_first,
    output logic                           upd_export,
    output logic [13:0]                    upd_dither,
    output logic                           run_start,
    output logic [15:0]                    run_info,

    output logic                           busy
);

    localparam int GROUPS = groups(CELLS);
    localparam int HALF   = CELLS / 2;

    // Channel information: {dither, ending seq, ending gain, ending mode, export,
    // boundary, mode, chan}
    logic [32:0] current;
    logic        advance;
    logic        active;
    logic [3:0]  step;
    logic        step_last;
    logic        channel_end;

    assign advance     = !hold;
    assign mode        = current[4];
    assign step_last   = (step == (mode ? 4'd15 : 4'd3));
    assign channel_end = active && step_last && (group == 5'(GROUPS - 1));
    assign transfer    = advance && next_ready && (!active || channel_end);

    // Rotation steps sit where the schedule moves to the next difference
    logic rotate_next;

    always_comb begin
        rotate_next = 1'b0;
        for (int g = 0; g < GROUPS - 1; g++) begin
            if (group == 5'(g)) begin
                rotate_next = (rotation(CELLS, g + 1) != rotation(CELLS, g));
            end
        end
    end

    assign rotate = advance && active && step_last && rotate_next;

    // ------------------------------------------------------------------
    // Step counters
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            step   <= 4'd0;
            group  <= 5'd0;
        end else if (advance) begin
            if (transfer) begin
                active <= 1'b1;
                step   <= 4'd0;
                group  <= 5'd0;
            end else if (channel_end) begin
                active <= 1'b0;
                step   <= 4'd0;
                group  <= 5'd0;
            end else if (active) begin
                step <= step_last ? 4'd0 : step + 4'd1;
                if (step_last) begin
                    group <= group + 5'd1;
                end
            end
        end
    end

    logic current_clk;

    xeng_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk) begin
        current <= next_info;
    end

    // 8-bit steps run the planes hh, hl, lh, ll of each spectrum
    assign spectrum = mode ? step[3:2] : step[1:0];
    assign plane_a  = mode && !step[1];
    assign plane_b  = mode && !step[0];

    logic [1:0] shift_now;

    always_comb begin
        if (!mode || step[1:0] == 2'd3) begin
            shift_now = 2'd0;
        end else if (step[1:0] == 2'd0) begin
            shift_now = 2'd2;
        end else begin
            shift_now = 2'd1;
        end
    end

    // ------------------------------------------------------------------
    // Control pipeline beside the cell operand and product registers
    // ------------------------------------------------------------------

    logic       valid1;
    logic       last1;
    logic [4:0] group1;
    logic       valid2;
    logic       last2;
    logic [4:0] group2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
        end else if (advance) begin
            valid1 <= active;
            valid2 <= valid1;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            last1  <= step_last;
            group1 <= group;
            last2  <= last1;
            group2 <= group1;
        end
    end

    assign cell_enable  = advance && (active || valid1 || valid2);
    assign cell_capture = advance && valid2 && last2;
    assign cell_first   = (step == 4'd0);
    assign cell_shift   = shift_now;

    // ------------------------------------------------------------------
    // Issue: the results of a group go to the banks one cell a cycle
    // ------------------------------------------------------------------

    logic        issue_active;
    logic [1:0]  issue_slot;
    logic [4:0]  issue_group;
    logic [32:0] issued;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_slot   <= 2'd0;
        end else if (cell_capture) begin
            issue_active <= 1'b1;
            issue_slot   <= 2'd0;
        end else if (advance && issue_active) begin
            issue_slot <= issue_slot + 2'd1;
            if (issue_slot == 2'(HALF - 1)) begin
                issue_active <= 1'b0;
            end
        end
    end

    // The channel information follows its first results; the pipeline is
    // far shorter than a channel, so the current channel is still in place.
    logic issued_clk;

    xeng_clock_gate u_issued_gate (
        .clk         (clk),
        .enable      (cell_capture && (group2 == 5'd0)),
        .test_enable (scan_en),
        .gated_clk   (issued_clk)
    );

    always_ff @(posedge clk) begin
        if (cell_capture) begin
            issue_group <= group2;
        end
    end

    always_ff @(posedge issued_clk) begin
        issued <= current;
    end

    logic [5:0] slot;

    assign slot       = 6'(int'(issue_slot) * GROUPS) + 6'(issue_group);
    assign run_start  = advance && issue_active && issued[6] && (issue_slot == 2'd0)
                     && (issue_group == 5'd0);
    assign run_info   = {issued[18:7], issued[3:0]};
    assign upd_mode   = issued[4];
    assign upd_first  = issued[5];
    assign upd_export = issued[6];
    assign upd_dither = issued[32:19];

    for (genvar h = 0; h < 2; h++) begin : g_bank
        always_comb begin
            upd_re[h] = '0;
            upd_im[h] = '0;
            for (int s = 0; s < HALF; s++) begin
                if (issue_slot == 2'(s)) begin
                    upd_re[h] = result_re[h * HALF + s];
                    upd_im[h] = result_im[h * HALF + s];
                end
            end
        end

        assign upd_valid[h] = advance && issue_active;
        assign upd_addr[h]  = {issued[3:0], slot};
    end

    assign busy = active || valid1 || valid2 || issue_active;

endmodule
