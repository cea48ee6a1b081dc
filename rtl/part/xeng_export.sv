// ----------------------------------------------------------------------
// xeng_export.sv
// Export stage and export chain merge
// ----------------------------------------------------------------------

module xeng_export
    import xeng_schedule_pkg::*;
#(
    parameter int CELLS = 8,
    parameter int DEPTH = 32
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    // Exports of the two banks, and the reservations made at issue
    input  logic [1:0]              bank_valid,
    input  logic [1:0][31:0]        bank_value,
    input  logic [1:0]              reserve,
    output logic                    hold,

    // First export issue of a channel, {seq, gain, mode, chan}
    input  logic                    run_start,
    input  logic [15:0]             run_info,

    input  logic                    exp_in_valid,
    output logic                    exp_in_ready,
    input  logic [56:0]             exp_in_data,

    output logic                    exp_out_valid,
    input  logic                    exp_out_ready,
    output logic [56:0]             exp_out_data,

    output logic                    empty
);

    localparam int GROUPS = groups(CELLS);
    localparam int HALF   = CELLS / 2;
    localparam int USED_W = $clog2(DEPTH) + 1;

    // ------------------------------------------------------------------
    // Bank FIFOs and their reservations
    // ------------------------------------------------------------------

    // An exporting channel exports every accumulator, so each bank sends a
    // run of exactly 60 words in issue order. Baseline and channel fields are
    // therefore rebuilt at the output from the word's place in its run and a
    // queue of run information. A FIFO holds at most DEPTH < 60 words, so no
    // more than two runs of a bank are ever in flight.
    logic [1:0]              fifo_valid;
    logic [1:0]              fifo_pop;
    logic [1:0][31:0]        fifo_data;
    logic [1:0][56:0]        bank_word;
    logic [1:0][USED_W-1:0]  used;
    logic [1:0][USED_W-1:0]  used_next;

    for (genvar h = 0; h < 2; h++) begin : g_bank
        xeng_export_fifo #(
            .WIDTH (32),
            .DEPTH (DEPTH)
        ) u_fifo (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .wr_valid (bank_valid[h]),
            .wr_data  (bank_value[h]),
            .rd_valid (fifo_valid[h]),
            .rd_pop   (fifo_pop[h]),
            .rd_data  (fifo_data[h])
        );

        // A slot counts as used from the issue of its update until it leaves
        assign used_next[h] = used[h] + USED_W'(reserve[h]) - USED_W'(fifo_pop[h]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                used[h] <= '0;
            end else begin
                used[h] <= used_next[h];
            end
        end

        // Run information queue, two entries
        logic [1:0][15:0] info;
        logic             info_wr;
        logic             info_rd;
        logic [1:0]       slot;
        logic [4:0]       group;
        logic             run_end;
        logic [3:0]       path_i;
        logic [3:0]       path_j;

        assign run_end = (slot == 2'(HALF - 1)) && (group == 5'(GROUPS - 1));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                info_wr <= 1'b0;
                info_rd <= 1'b0;
                slot    <= 2'd0;
                group   <= 5'd0;
            end else begin
                if (run_start) begin
                    info_wr <= !info_wr;
                end
                if (fifo_pop[h]) begin
                    slot <= (slot == 2'(HALF - 1)) ? 2'd0 : slot + 2'd1;
                    if (slot == 2'(HALF - 1)) begin
                        group <= run_end ? 5'd0 : group + 5'd1;
                    end
                    if (run_end) begin
                        info_rd <= !info_rd;
                    end
                end
            end
        end

        // One gated clock an entry
        for (genvar e = 0; e < 2; e++) begin : g_info
            logic info_clk;

            xeng_clock_gate u_gate (
                .clk         (clk),
                .enable      (run_start && (info_wr == 1'(e))),
                .test_enable (scan_en),
                .gated_clk   (info_clk)
            );

            always_ff @(posedge info_clk) begin
                info[e] <= run_info;
            end
        end

        // Baseline of the word at the head
        always_comb begin
            path_i = '0;
            path_j = '0;
            for (int s = 0; s < HALF; s++) begin
                for (int g = 0; g < GROUPS; g++) begin
                    if (slot == 2'(s) && group == 5'(g)) begin
                        path_i = 4'(first_path(CELLS, h * HALF + s, g));
                        path_j = 4'(second_path(CELLS, h * HALF + s, g));
                    end
                end
            end
        end

        assign bank_word[h] = {info[info_rd][15:4], 1'b0, info[info_rd][3:0], path_j, path_i,
                               fifo_data[h]};
    end

    // One issue a cycle a bank, so the cells stop while a FIFO has no slot left
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 1'b0;
        end else begin
            hold <= (used_next[0] >= USED_W'(DEPTH)) || (used_next[1] >= USED_W'(DEPTH));
        end
    end

    // ------------------------------------------------------------------
    // Upstream words
    // ------------------------------------------------------------------

    logic        chain_valid;
    logic        chain_pop;
    logic [56:0] chain_data;

    xeng_skid #(
        .WIDTH (57)
    ) u_in_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (exp_in_valid),
        .in_ready  (exp_in_ready),
        .in_data   (exp_in_data),
        .out_valid (chain_valid),
        .out_ready (chain_pop),
        .out_data  (chain_data)
    );

    // ------------------------------------------------------------------
    // Round-robin merge
    // ------------------------------------------------------------------

    logic [2:0]  request;
    logic [1:0]  turn;
    logic [1:0]  pick;
    logic        pick_valid;
    logic        out_take;
    logic        merge_ready;
    logic [56:0] merge_data;

    assign request = {fifo_valid, chain_valid};

    always_comb begin
        pick       = turn;
        pick_valid = 1'b0;
        for (int n = 2; n >= 0; n--) begin
            for (int r = 0; r < 3; r++) begin
                if (turn == 2'(r) && request[(r + n) % 3]) begin
                    pick       = 2'((r + n) % 3);
                    pick_valid = 1'b1;
                end
            end
        end
    end

    assign out_take    = pick_valid && merge_ready;
    assign chain_pop   = out_take && (pick == 2'd0);
    assign fifo_pop[0] = out_take && (pick == 2'd1);
    assign fifo_pop[1] = out_take && (pick == 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= 2'd0;
        end else if (out_take) begin
            turn <= (pick == 2'd2) ? 2'd0 : pick + 2'd1;
        end
    end

    // Bit 44 marks words forwarded from upstream
    always_comb begin
        case (pick)
            2'd1:    merge_data = bank_word[0];
            2'd2:    merge_data = bank_word[1];
            default: merge_data = {chain_data[56:45], 1'b1, chain_data[43:0]};
        endcase
    end

    xeng_skid #(
        .WIDTH (57)
    ) u_out_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (pick_valid),
        .in_ready  (merge_ready),
        .in_data   (merge_data),
        .out_valid (exp_out_valid),
        .out_ready (exp_out_ready),
        .out_data  (exp_out_data)
    );

    assign empty = (used[0] == '0) && (used[1] == '0) && !chain_valid && exp_in_ready
                && !exp_out_valid && merge_ready;

endmodule
