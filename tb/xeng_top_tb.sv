// ----------------------------------------------------------------------
// xeng_top_tb.sv
// Self-checking testbench of the X-engine top level
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xeng_top_tb;

    import xeng_tb_pkg::*;

    // ------------------------------------------------------------------
    // Clocks, resets and ports
    // ------------------------------------------------------------------

    real period_ns = 9.615;

    logic         clk = 1'b0;
    logic         s_axi_aclk = 1'b0;
    logic         rst_n = 1'b1;
    logic         s_axi_aresetn = 1'b1;

    logic         in_valid = 1'b0;
    logic         in_ready;
    logic         in_first = 1'b0;
    logic [255:0] in_data = '0;
    logic         out_valid;
    logic         out_ready = 1'b0;
    logic [63:0]  out_data;

    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [7:0]   s_axi_awaddr = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1'b0;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [7:0]   s_axi_araddr = '0;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1'b0;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;

    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [3:0]   scan_in = '0;
    logic [3:0]   scan_out;

    xeng_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_first      (in_first),
        .in_data       (in_data),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_data      (out_data),
        .s_axi_aclk    (s_axi_aclk),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both clocks change in one process, so every register of either
    // domain samples the values from before the shared rising edge.
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            s_axi_aclk = ~s_axi_aclk;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------

    string       test_name = "workload";
    int          errors = 0;
    longint      cycle = 0;
    longint      watchdog_cycles = 200000;
    int unsigned random_state = 32'h1234_5678;

    logic [31:0] settings [SETTINGS_WORDS];
    logic [63:0] expected_words [MAX_WORDS];
    int          expected_count = 0;
    int          expected_index [logic [63:0]];
    bit          received [MAX_WORDS];
    int          received_count = 0;
    int          unexpected_count = 0;
    bit          words_open = 1'b0;
    int          stream_blocks = 16;
    string       case_name = "";
    int          show_words = 5;
    bit          print_words = 1'b0;

    // Part sizes from INFO, which also choose the case folder
    logic [3:0]  cells_info = 4'd8;
    logic [3:0]  capmax = 4'd5;

    // Arrival of each export's cross words, by channel * 256 + seq, counted
    // in cycles with out_ready high, and the channels seen in 8-bit mode
    longint      ready_cycles = 0;
    longint      cross_first [int];
    longint      cross_last [int];
    bit          eight_bit_seen [64];

    // Header check of long streams (test seq_wrap)
    localparam int WORDS_PER_EXPORT = 136;
    bit          header_only = 1'b0;
    int          header_runs [64];
    int          header_words [64];
    int          header_seq [64];

    int          accepted = 0;
    longint      accept_cycle [$];
    bit          beats_abort = 1'b0;
    int          out_ready_mode = 0;
    int          axi_ready_delay = 0;
    bit          axi_abort = 1'b0;
    bit          stop_written = 1'b0;
    bit          drain_done = 1'b0;

    longint      core_release_cycle = -1;
    int          axi_release_edges = 1000;

    function automatic void error(string message);
        errors++;
        if (errors <= 30 + 2 * show_words)
            $display("ERROR at %0t (cycle %0d): %s", $time, cycle, message);
    endfunction

    function automatic int unsigned random_next();
        random_state = xorshift32(random_state);
        return random_state;
    endfunction

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

    // ------------------------------------------------------------------
    // Watchdog and cycle count
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > watchdog_cycles) begin
            $display("ERROR: watchdog after %0d cycles in %s", cycle, test_name);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // ------------------------------------------------------------------
    // Port rules
    // ------------------------------------------------------------------

    logic        out_held = 1'b0;
    logic [63:0] out_last = '0;
    logic        b_held = 1'b0;
    logic [1:0]  b_last = '0;
    logic        r_held = 1'b0;
    logic [33:0] r_last = '0;

    // A netlist that starts from a random state may see no edge on its
    // inner reset nets, so it clears on its first clock edge in reset. That
    // edge of the first reset is therefore not judged.
    logic core_reset_acted = 1'b0;
    logic axi_reset_acted  = 1'b0;

    // Core side: quiet in reset and just after it, output held until taken
    always @(posedge clk) begin
        if (!rst_n) begin
            core_reset_acted <= 1'b1;
            if (core_reset_acted && (in_ready !== 1'b0 || out_valid !== 1'b0))
                error("in_ready or out_valid not 0 while rst_n is asserted");
            out_held <= 1'b0;
        end else begin
            if (core_release_cycle >= 0 && cycle - core_release_cycle < 3 && in_ready !== 1'b0)
                error("in_ready rose within 3 cycles of the core reset release");
            if (out_valid === 1'b1 && $isunknown(out_data))
                error("out_data unknown while out_valid is 1");
            if (out_held && (out_valid !== 1'b1 || out_data !== out_last))
                error("output word withdrawn or changed before out_ready");
            out_held <= out_valid && !out_ready;
            out_last <= out_data;
            ready_cycles <= ready_cycles + longint'(out_ready);
            if (out_valid && out_ready) begin
                if (print_words)
                    $display("WORD %0d %016h", cycle, out_data);
                take_word(out_data);
            end
            if (scan_out !== 4'd0)
                error("scan_out not 0 in function mode");
        end
    end

    // AXI side: quiet in reset, ready held low after release, responses held until taken
    always @(posedge s_axi_aclk) begin
        if (!s_axi_aresetn) begin
            axi_reset_acted <= 1'b1;
            if (axi_reset_acted)
                check_axi_quiet("while s_axi_aresetn is asserted");
            b_held <= 1'b0;
            r_held <= 1'b0;
        end else begin
            if (axi_release_edges < 2 && (s_axi_awready || s_axi_wready || s_axi_arready))
                error("AXI ready within 2 cycles of the AXI reset release");
            axi_release_edges <= axi_release_edges + 1;
            if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_last))
                error("write response withdrawn or changed before s_axi_bready");
            if (r_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_last))
                error("read response withdrawn or changed before s_axi_rready");
            b_held <= s_axi_bvalid && !s_axi_bready;
            b_last <= s_axi_bresp;
            r_held <= s_axi_rvalid && !s_axi_rready;
            r_last <= {s_axi_rresp, s_axi_rdata};
        end
    end

    function automatic void check_axi_quiet(string when);
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0
                || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0)
            error({"AXI ready or valid output not 0 ", when});
    endfunction

    // ------------------------------------------------------------------
    // Output backpressure
    // ------------------------------------------------------------------
    // Mode 0 always ready, 1 random, 2 random with stalls of hundreds of cycles,
    // 3 ready in one cycle of three on average

    int stall_left = 0;
    int forced_stall = 0;

    always @(negedge clk) begin
        if (forced_stall > 0) begin
            forced_stall <= forced_stall - 1;
            out_ready <= 1'b0;
        end else case (out_ready_mode)
            0: out_ready <= 1'b1;
            1: out_ready <= (random_next() % 4) != 0;
            3: out_ready <= (random_next() % 3) == 0;
            default: begin
                if (stall_left > 0) begin
                    stall_left <= stall_left - 1;
                    out_ready <= 1'b0;
                end else if (random_next() % 200 == 0) begin
                    stall_left <= 100 + int'(random_next() % 900);
                    out_ready <= 1'b0;
                end else begin
                    out_ready <= (random_next() % 3) != 0;
                end
            end
        endcase
    end

    // ------------------------------------------------------------------
    // Expected words
    // ------------------------------------------------------------------

    // Cases of CAPMAX 3 stand in tests/cases, those of other caps in a folder of their own
    function automatic string case_folder();
        if (capmax == 4'd3)
            return "tests/cases/";
        return $sformatf("tests/cases/capmax%0d/", capmax);
    endfunction

    task automatic load_case(string name);
        string path;
        case_name = name;
        foreach (settings[index])
            settings[index] = '1;
        foreach (expected_words[index])
            expected_words[index] = '1;
        path = {case_folder(), name, ".set"};
        $readmemh(path, settings);
        path = {case_folder(), name, ".exp"};
        $readmemh(path, expected_words);
        expected_count = int'(settings[SET_WORDS]);
        if (settings[SET_SEED] === '1 || expected_count > MAX_WORDS)
            error({"cannot read case ", name});
        else if (expected_count > 0 && (expected_words[expected_count - 1] === '1
                 || (expected_count < MAX_WORDS && expected_words[expected_count] !== '1)))
            error({"word count does not match ", path});
        expected_index.delete();
        for (int index = 0; index < expected_count; index++)
            expected_index[expected_words[index]] = index;
        foreach (received[index])
            received[index] = 1'b0;
        received_count = 0;
        unexpected_count = 0;
        stream_blocks = int'(settings[SET_K]);
        cross_first.delete();
        cross_last.delete();
        foreach (eight_bit_seen[channel])
            eight_bit_seen[channel] = 1'b0;
    endtask

    // A stream that sends nothing, such as one stopped before its first export
    task automatic expect_no_words();
        expected_count = 0;
        expected_index.delete();
        received_count = 0;
        unexpected_count = 0;
    endtask

    function automatic void take_word(logic [63:0] word);
        int index;
        if (!words_open) begin
            error($sformatf("output word %016h outside a checked stream", word));
            return;
        end
        if (header_only) begin
            take_header(word);
            return;
        end
        if (!expected_index.exists(word)) begin
            unexpected_count++;
            if (unexpected_count <= show_words)
                error($sformatf("unexpected word %016h in %s (chan %0d i %0d j %0d kind %0d seq %0d)",
                                word, case_name, word[45:40], word[35:32], word[39:36], word[46], word[59:52]));
            return;
        end
        index = expected_index[word];
        if (received[index])
            error($sformatf("word %016h sent twice", word));
        received[index] = 1'b1;
        received_count++;
        if (word[47])
            eight_bit_seen[word[45:40]] = 1'b1;
        if (!word[46])
            note_cross(word);
    endfunction

    function automatic void note_cross(logic [63:0] word);
        int key;
        key = int'(word[45:40]) * 256 + int'(word[59:52]);
        if (!cross_first.exists(key)) begin
            cross_first[key] = ready_cycles;

            // A case with a stall holds the output at the first word of each
            // local channel 15 export
            if (word[45:42] == 4'd15 && settings[SET_STALL] != 0)
                forced_stall = int'(settings[SET_STALL]);
        end
        cross_last[key] = ready_cycles;
    endfunction

    // Least number, over the partitions, of channels seen in 8-bit mode
    function automatic int burst_channels();
        int least;
        int count;
        least = 16;
        for (int partition = 0; partition < 4; partition++) begin
            count = 0;
            for (int channel = partition; channel < 64; channel += 4)
                count += int'(eight_bit_seen[channel]);
            if (count < least)
                least = count;
        end
        return least;
    endfunction

    // Every expected word up to last_block must have arrived, and none after it
    task automatic check_words(int last_block, bit complete);
        int missing;
        int late;
        missing = 0;
        late = 0;
        for (int index = 0; index < expected_count; index++) begin
            if (word_block(expected_words[index], stream_blocks) <= last_block) begin
                if (complete && !received[index]) begin
                    missing++;
                    if (missing <= show_words)
                        error($sformatf("expected word %016h of %s never arrived", expected_words[index], case_name));
                end
            end else if (received[index]) begin
                late++;
                if (late <= 5)
                    error($sformatf("word %016h of %s is from after block %0d", expected_words[index], case_name, last_block));
            end
        end
        $display("%s: %0d words received, %0d missing, %0d unexpected, %0d after block %0d",
                 case_name, received_count, missing, unexpected_count, late, last_block);
    endtask

    // ------------------------------------------------------------------
    // Header check of long streams
    // ------------------------------------------------------------------
    // A stream too long for expected words is checked by its headers: each
    // export of a channel leaves as one run of 136 words (120 cross, 16 auto)
    // that all carry the export's sequence number, and the n-th export of a
    // channel in a stream (n from 0) carries n modulo 256. Runs of one
    // channel are K blocks apart, so they never mix.

    function automatic void header_reset();
        foreach (header_runs[channel]) begin
            header_runs[channel] = 0;
            header_words[channel] = 0;
            header_seq[channel] = -1;
        end
        received_count = 0;
        unexpected_count = 0;
    endfunction

    function automatic void take_header(logic [63:0] word);
        int channel;
        int seq;
        channel = int'(word[45:40]);
        seq = int'(word[59:52]);
        received_count++;
        if (header_words[channel] > 0 && header_words[channel] < WORDS_PER_EXPORT
                && seq == header_seq[channel]) begin
            header_words[channel]++;
            return;
        end
        if (header_runs[channel] > 0 && header_words[channel] != WORDS_PER_EXPORT) begin
            unexpected_count++;
            error($sformatf("channel %0d: export %0d (seq %0d) ended after %0d words; next word %016h has seq %0d",
                            channel, header_runs[channel] - 1, header_seq[channel], header_words[channel],
                            word, seq));
        end
        if (seq != header_runs[channel] % 256) begin
            unexpected_count++;
            error($sformatf("channel %0d: export %0d begins with seq %0d in word %016h",
                            channel, header_runs[channel], seq, word));
        end
        header_seq[channel] = seq;
        header_words[channel] = 1;
        header_runs[channel]++;
    endfunction

    // Every channel must have made one export for each of its boundaries
    // from block K on, up to the last block, each of them complete
    task automatic header_check_counts(int last_block, int integ_blocks);
        int offset;
        int expected;
        int highest;
        highest = -1;
        for (int channel = 0; channel < 64; channel++) begin
            offset = (slot_of(channel) * integ_blocks) / 16;
            expected = (last_block >= offset + integ_blocks) ? (last_block - offset) / integ_blocks : 0;
            if (header_runs[channel] != expected)
                error($sformatf("channel %0d: %0d exports, expected %0d up to block %0d",
                                channel, header_runs[channel], expected, last_block));
            else if (expected > 0 && header_words[channel] != WORDS_PER_EXPORT)
                error($sformatf("channel %0d: last export has %0d words", channel, header_words[channel]));
            if (header_runs[channel] - 1 > highest)
                highest = header_runs[channel] - 1;
        end
        $display("%s: %0d words received in %0d blocks, %0d runs out of order, highest seq %0d",
                 case_name, received_count, last_block + 1, unexpected_count, highest);
    endtask

    // ------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------
    // Inputs change on the falling edge of clk, which is never a rising edge
    // of either clock. Order 0 sends address and data together, 1 the
    // address first, 2 the data first.

    task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes,
                             output logic [1:0] response, input int order = 0);
        bit address_done;
        bit data_done;
        bit address_taken;
        bit data_taken;
        int wait_cycles;

        response = 2'bxx;
        address_done = 1'b0;
        data_done = 1'b0;
        wait_cycles = 0;
        @(negedge clk);
        if (axi_abort)
            return;
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
        s_axi_awvalid = (order != 2);
        s_axi_wvalid = (order != 1);
        while (!(address_done && data_done)) begin
            @(posedge s_axi_aclk);
            address_taken = s_axi_awvalid && s_axi_awready;
            data_taken = s_axi_wvalid && s_axi_wready;
            @(negedge clk);
            if (axi_abort)
                return;
            if (address_taken) begin
                address_done = 1'b1;
                s_axi_awvalid = 1'b0;
            end
            if (data_taken) begin
                data_done = 1'b1;
                s_axi_wvalid = 1'b0;
            end
            if (order == 1 && address_done && !data_done)
                s_axi_wvalid = 1'b1;
            if (order == 2 && data_done && !address_done)
                s_axi_awvalid = 1'b1;
            if (++wait_cycles > 200) begin
                error($sformatf("write to %02h not accepted", address));
                finish_run();
            end
        end

        repeat (axi_ready_delay) @(posedge s_axi_aclk);
        @(negedge clk);
        if (axi_abort)
            return;
        s_axi_bready = 1'b1;
        forever begin
            @(posedge s_axi_aclk);
            if (axi_abort)
                return;
            if (s_axi_bvalid && s_axi_bready) begin
                response = s_axi_bresp;
                @(negedge clk);
                if (!axi_abort)
                    s_axi_bready = 1'b0;
                return;
            end
            if (++wait_cycles > 400) begin
                error($sformatf("no write response from %02h", address));
                finish_run();
            end
        end
    endtask

    // At once drives arvalid in the current cycle, as after a reset release
    task automatic axi_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                            input bit at_once = 1'b0);
        bit address_taken;
        int wait_cycles;
        data = 'x;
        response = 2'bxx;
        wait_cycles = 0;
        if (!at_once)
            @(negedge clk);
        if (axi_abort)
            return;
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        address_taken = 1'b0;
        while (!address_taken) begin
            @(posedge s_axi_aclk);
            address_taken = s_axi_arvalid && s_axi_arready;
            @(negedge clk);
            if (axi_abort)
                return;
            if (address_taken)
                s_axi_arvalid = 1'b0;
            if (++wait_cycles > 200) begin
                error($sformatf("read of %02h not accepted", address));
                finish_run();
            end
        end

        repeat (axi_ready_delay) @(posedge s_axi_aclk);
        @(negedge clk);
        if (axi_abort)
            return;
        s_axi_rready = 1'b1;
        forever begin
            @(posedge s_axi_aclk);
            if (axi_abort)
                return;
            if (s_axi_rvalid && s_axi_rready) begin
                data = s_axi_rdata;
                response = s_axi_rresp;
                @(negedge clk);
                if (!axi_abort)
                    s_axi_rready = 1'b0;
                return;
            end
            if (++wait_cycles > 400) begin
                error($sformatf("no read data from %02h", address));
                finish_run();
            end
        end
    endtask

    task automatic write_expect(logic [7:0] address, logic [31:0] data, logic [1:0] expected,
                                input logic [3:0] strobes = 4'hF, input int order = 0);
        logic [1:0] response;
        axi_write(address, data, strobes, response, order);
        if (response !== expected)
            error($sformatf("write %08h to %02h answered %0d, expected %0d", data, address, response, expected));
    endtask

    task automatic read_expect(logic [7:0] address, logic [31:0] expected, input logic [31:0] mask = '1);
        logic [31:0] data;
        logic [1:0]  response;
        axi_read(address, data, response);
        if (response !== OKAY || (data & mask) !== (expected & mask))
            error($sformatf("read of %02h gave %08h (resp %0d), expected %08h", address, data, response, expected));
    endtask

    task automatic read_register(logic [7:0] address, output logic [31:0] data);
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== OKAY)
            error($sformatf("read of %02h answered %0d", address, response));
    endtask

    // Reset values, CAP8 and INFO from the part's own CAPMAX
    task automatic check_reset_values();
        read_expect(REG_CTRL, 32'd0);
        read_expect(REG_INTEG_BLOCKS, 32'd16);
        read_expect(REG_TRACK_SHIFT, 32'd4);
        read_expect(REG_BURST_LEVEL, 32'hFFFF);
        read_expect(REG_GAIN_TARGET, 32'd12);
        read_expect(REG_CAP8, {28'd0, capmax});
        read_expect(REG_INFO, {24'd0, capmax, cells_info});
    endtask

    task automatic check_stream_registers(logic [31:0] integ_blocks, logic [31:0] track_shift,
                                          logic [31:0] burst_level, logic [31:0] gain_target,
                                          logic [31:0] cap8);
        read_expect(REG_INTEG_BLOCKS, integ_blocks);
        read_expect(REG_TRACK_SHIFT, track_shift);
        read_expect(REG_BURST_LEVEL, burst_level);
        read_expect(REG_GAIN_TARGET, gain_target);
        read_expect(REG_CAP8, cap8);
    endtask

    task automatic check_case_registers();
        check_stream_registers(settings[SET_K], settings[SET_SHIFT], settings[SET_BURST],
                               settings[SET_TARGET], settings[SET_CAP8]);
    endtask

    task automatic read_status(output logic busy, output logic framing_error);
        logic [31:0] data;
        read_register(REG_STATUS, data);
        busy = data[0];
        framing_error = data[1];
    endtask

    task automatic wait_not_busy(int limit_cycles);
        logic   busy;
        logic   framing_error;
        longint start;
        start = cycle;
        busy = 1'b1;
        while (busy) begin
            read_status(busy, framing_error);
            if (cycle - start > limit_cycles) begin
                error("BUSY did not fall");
                finish_run();
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    task automatic core_reset(int cycles);
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        #(period_ns / 8.0);
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
            error("in_ready or out_valid not 0 at once when rst_n is asserted");
        repeat (cycles) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        core_release_cycle = cycle;
    endtask

    task automatic axi_reset(int axi_cycles);
        @(posedge s_axi_aclk);
        #(period_ns / 2.0);
        s_axi_aresetn = 1'b0;
        drop_axi_master();
        #(period_ns / 8.0);
        check_axi_quiet("at once when s_axi_aresetn is asserted");
        repeat (axi_cycles) @(posedge s_axi_aclk);
        #(period_ns / 2.0);
        s_axi_aresetn = 1'b1;
        axi_release_edges = 0;
        axi_abort = 1'b0;
    endtask

    // Both at their minimum lengths, asserted together a quarter cycle after a core edge
    task automatic both_resets();
        #(period_ns / 4.0);
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        drop_axi_master();
        #(period_ns / 8.0);
        check_axi_quiet("at once when both resets are asserted");
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
            error("in_ready or out_valid not 0 at once when rst_n is asserted");
        repeat (8) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        core_release_cycle = cycle;
        if (!s_axi_aclk)
            @(posedge s_axi_aclk);
        @(posedge s_axi_aclk);
        #(period_ns / 2.0);
        s_axi_aresetn = 1'b1;
        axi_release_edges = 0;
        axi_abort = 1'b0;
    endtask

    // The master lets go of every valid and ready at once, as AXI asks in reset
    function automatic void drop_axi_master();
        axi_abort = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------

    function automatic logic [255:0] make_beat(logic [31:0] index);
        logic [255:0] beat;
        logic [31:0]  setting;
        setting = settings[SET_CHANNELS + int'(index % 32'd64)];
        for (int path = 0; path < 16; path++)
            beat[16 * path +: 16] = path_sample(settings[SET_SEED], index, setting, path);
        return beat;
    endfunction

    function automatic bit stream_first(int index);
        bit first;
        first = (index % 64) == 0;
        for (int slot = 0; slot < FLIP_SLOTS; slot++)
            if (settings[SET_FLIPS + slot] == index)
                first = !first;
        return first;
    endfunction

    // Offer one beat until it is taken or beats_abort is raised
    task automatic offer_beat(logic [31:0] index, bit first, output bit taken);
        taken = 1'b0;
        @(negedge clk);
        if (beats_abort)
            return;
        in_data = make_beat(index);
        in_first = first;
        in_valid = 1'b1;
        forever begin
            @(posedge clk);
            if (beats_abort)
                return;
            if (rst_n && in_valid && in_ready) begin
                taken = 1'b1;
                return;
            end
        end
    endtask

    // Junk beats, then stream beats from first to last - 1; gaps gives random idle cycles
    task automatic drive_beats(int junk, int first_index, int last_index, bit gaps);
        bit taken;
        for (int index = 0; index < junk; index++) begin
            offer_beat(JUNK_INDEX + index, 1'b0, taken);
            if (!taken)
                return;
        end
        for (int index = first_index; index < last_index; index++) begin
            offer_beat(index, stream_first(index), taken);
            if (!taken)
                return;

            // Beats before the start are dropped at any rate, stream beats at most one in 8 cycles
            if (accept_cycle.size() > 0 && cycle - accept_cycle[$] < 8)
                error($sformatf("stream beats accepted %0d cycles apart", cycle - accept_cycle[$]));
            accepted++;
            accept_cycle.push_back(cycle);
            if (gaps && random_next() % 8 == 0) begin
                @(negedge clk);
                in_valid = 1'b0;
                repeat (1 + random_next() % 12) @(posedge clk);
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------

    task automatic program_case();
        write_expect(REG_INTEG_BLOCKS, settings[SET_K], OKAY);
        write_expect(REG_TRACK_SHIFT, settings[SET_SHIFT], OKAY);
        write_expect(REG_BURST_LEVEL, settings[SET_BURST], OKAY);
        write_expect(REG_GAIN_TARGET, settings[SET_TARGET], OKAY);
        write_expect(REG_CAP8, settings[SET_CAP8], OKAY);
    endtask

    task automatic start_case(string name);
        load_case(name);
        if (settings[SET_CAP8] > capmax)
            error($sformatf("case %s needs CAP8 %0d, the part has CAPMAX %0d", name, settings[SET_CAP8], capmax));
        program_case();
        accepted = 0;
        accept_cycle.delete();
        beats_abort = 1'b0;
        words_open = 1'b1;
        write_expect(REG_CTRL, 32'd1, OKAY);
    endtask

    // Clear ENABLE, then every word up to the last block must be out when BUSY falls
    task automatic stop_and_check(int limit_cycles);
        logic framing_error;
        logic busy;
        int   last_block;
        write_expect(REG_CTRL, 32'd0, OKAY);
        stop_written = 1'b1;
        wait_not_busy(limit_cycles);
        last_block = (accepted - 1) / 256;
        check_words(last_block, 1'b1);
        read_status(busy, framing_error);
        if (framing_error !== settings[SET_FRAMING][0])
            error($sformatf("FRAMING_ERR %0b, expected %0b", framing_error, settings[SET_FRAMING][0]));
    endtask

    // Input and output quiet after the drain
    task automatic check_quiet(int cycles);
        repeat (cycles) begin
            @(posedge clk);
            if (out_valid)
                error("out_valid after the drain");
            if (in_ready)
                error("in_ready while ENABLE is 0 and the core is idle");
        end
    endtask

    // Straight run of one case from enable to drain
    task automatic run_case(string name, bit gaps);
        start_case(name);
        drive_beats(int'(settings[SET_JUNK]), 0, int'(settings[SET_BEATS]), gaps);
        stop_and_check(60000);
        check_quiet(50);
        words_open = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    task automatic check_generator();
        if (beat_hash(32'd1, 32'd0, 32'd0) !== 32'hEA25_F563
                || beat_hash(32'h1234_5678, 32'd8191, 32'd16) !== 32'hC37D_ED12
                || beat_hash(32'd3, 32'h8000_0001, 32'd5) !== 32'h87B0_9D05)
            error("beat_hash differs from model/gen_cases.py");
        if (path_sample(32'd7, 32'd1234, 32'h0000_6439, 0) !== {8'(-27), 8'(-12)}
                || path_sample(32'd7, 32'd1234, 32'h0000_6439, 3) !== {8'(-17), 8'(-8)}
                || path_sample(32'd7, 32'd70, 32'h0002_0000, 3) !== {8'd127, 8'd127}
                || path_sample(32'd7, 32'd70, 32'h0001_0078, 6) !== {8'd120, 8'(-120)})
            error("path_sample differs from model/gen_cases.py");
    endtask

    task automatic startup();
        logic [31:0] info;
        check_generator();
        out_ready_mode = 0;
        #1;
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        repeat (10) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        core_release_cycle = cycle;
        axi_release_edges = 0;
        repeat (4) @(posedge clk);
        read_register(REG_INFO, info);
        cells_info = info[3:0];
        capmax = info[7:4];
        if (!((cells_info == 8 && capmax == 5) || (cells_info == 6 && capmax == 3)))
            error($sformatf("INFO %08h is neither 8 cells with CAPMAX 5 nor 6 with 3", info));
        check_reset_values();
    endtask

    // Mean interval of accepted beats from the second block on
    function automatic real steady_cycles_per_beat();
        int first;
        int last;
        first = 256;
        last = accepted - 1;
        return real'(accept_cycle[last] - accept_cycle[first]) / real'(last - first);
    endfunction

    // Sustained input at K = 16, CAPMAX 8-bit channels a partition
    task automatic test_workload();
        real mean;
        int  least;
        watchdog_cycles = 90000;
        start_case("workload");
        drive_beats(0, 0, int'(settings[SET_BEATS]), 1'b0);
        mean = steady_cycles_per_beat();
        $display("FIGURE cycles_per_beat %0.3f", mean);
        $display("FIGURE steady_start_ns %0.1f", real'(accept_cycle[256]) * period_ns);
        $display("FIGURE steady_end_ns %0.1f", real'(accept_cycle[accepted - 1]) * period_ns);
        if (mean > 8.0)
            error($sformatf("%0.3f cycles a beat, more than 8", mean));
        stop_and_check(20000);
        least = burst_channels();
        $display("FIGURE cells %0d", cells_info);
        $display("FIGURE burst_channels %0d", least);
        if (least != int'(capmax))
            error($sformatf("%0d channels of some partition exported in 8-bit mode, CAPMAX is %0d", least, capmax));
        words_open = 1'b0;
    endtask

    // K = 17: CAP8 below the loud channels, plane corner values, framing
    // errors, beats before the start, input gaps and long output stalls
    task automatic test_k17();
        logic busy;
        logic framing_error;
        watchdog_cycles = 80000;
        out_ready_mode = 2;
        axi_ready_delay = 1;
        start_case("k17");
        fork
            drive_beats(int'(settings[SET_JUNK]), 0, int'(settings[SET_BEATS]), 1'b1);
            begin
                wait (accepted >= 3 * 64);
                read_status(busy, framing_error);
                if (framing_error !== 1'b0 || busy !== 1'b1)
                    error("STATUS before the first misplaced in_first is not BUSY alone");
                wait (accepted >= 3 * 64 + 30);
                read_status(busy, framing_error);
                if (framing_error !== 1'b1)
                    error("FRAMING_ERR not set by a misplaced in_first");
            end
            begin
                wait (accepted >= 17 * 256 + 20);
                forced_stall = 2500;
            end
        join
        stop_and_check(60000);
        check_quiet(50);
        words_open = 1'b0;
    endtask

    // Core reset alone in mid-traffic, a beat offered in the first cycle after it
    task automatic test_core_reset();
        watchdog_cycles = 90000;
        out_ready_mode = 1;
        start_case("core_reset_a");
        fork
            drive_beats(0, 0, int'(settings[SET_BEATS]), 1'b0);
            begin
                wait (accepted >= 3 * 256 + 80);
                @(posedge clk);
                #(period_ns / 4.0);
                rst_n = 1'b0;
                beats_abort = 1'b1;
                #(period_ns / 8.0);
                if (in_ready !== 1'b0 || out_valid !== 1'b0)
                    error("in_ready or out_valid not 0 at once when rst_n is asserted");
            end
        join

        // Words in flight are lost, so a cut stream is checked for membership only
        check_words(3, 1'b0);

        // The new stream's first beat is offered at the release, with ENABLE still 1
        load_case("core_reset_b");
        accepted = 0;
        accept_cycle.delete();
        repeat (12) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        core_release_cycle = cycle;
        beats_abort = 1'b0;
        fork
            drive_beats(int'(settings[SET_JUNK]), 0, int'(settings[SET_BEATS]), 1'b1);
            begin
                read_expect(REG_CTRL, 32'd1);
                check_case_registers();
            end
        join
        stop_and_check(60000);
        check_quiet(50);
        words_open = 1'b0;
    endtask

    // AXI reset alone in mid-traffic: ENABLE clears, the core fills, drains and stops
    task automatic test_axi_reset();
        logic [31:0] data;
        logic [1:0]  response;
        int          last_block;
        int          stopped_at;
        watchdog_cycles = 80000;
        out_ready_mode = 1;
        start_case("axi_reset");
        fork
            drive_beats(0, 0, int'(settings[SET_BEATS]), 1'b0);
            begin
                wait (accepted >= 19 * 256 + 100);
                axi_reset(4);

                // Access in the first cycle after the release, while the core still fills and drains
                axi_read(REG_STATUS, data, response, 1'b1);
                if (response !== OKAY || data !== 32'd1)
                    error($sformatf("STATUS after the AXI reset reads %08h (resp %0d), expected BUSY alone",
                                    data, response));
                check_reset_values();
                wait_not_busy(30000);
                stopped_at = accepted;
                beats_abort = 1'b1;
            end
        join
        last_block = (stopped_at - 1) / 256;
        if (last_block >= 21)
            error("stream not stopped by the AXI reset");
        check_words(last_block, 1'b1);
        check_quiet(50);
        if (accepted != stopped_at)
            error("beats accepted after the drain");
        words_open = 1'b0;
    endtask

    // Both resets at their minimum lengths in every cycle of a write and of ENABLE's crossing
    task automatic test_resets();
        logic [1:0]  response;
        logic [31:0] data;
        logic [31:0] value;
        watchdog_cycles = 90000;
        out_ready_mode = 1;

        // A running stream and offered input are the state the first reset meets
        start_case("resets");
        expect_no_words();
        drive_beats(0, 0, 600, 1'b1);
        @(negedge clk);
        in_valid = 1'b1;
        in_data = make_beat(JUNK_INDEX);

        for (int offset = 0; offset < 16; offset++) begin
            // Random register state, then a write in flight
            if (offset > 0) begin
                value = 16 + random_next() % 2000;
                write_expect(REG_INTEG_BLOCKS, value, OKAY);
                write_expect(REG_GAIN_TARGET, random_next() % 65536, OKAY);
                write_expect(REG_CAP8, random_next() % (capmax + 1), OKAY);
            end
            fork
                begin
                    if (offset < 8)
                        axi_write(REG_TRACK_SHIFT, random_next() % 16, 4'hF, response, offset % 3);
                    else
                        axi_write(REG_CTRL, 32'd1, 4'hF, response, offset % 3);
                end
                begin
                    @(posedge s_axi_aclk);
                    repeat (offset % 8) @(posedge clk);
                    if (offset >= 8)
                        repeat (4) @(posedge clk);
                    both_resets();
                end
            join

            // Access in the first cycle after the release, then the reset values
            axi_read(REG_CTRL, data, response, 1'b1);
            if (response !== OKAY || data !== 32'd0)
                error($sformatf("CTRL after both resets at offset %0d reads %08h", offset, data));
            check_reset_values();
        end
        @(negedge clk);
        in_valid = 1'b0;
        words_open = 1'b0;

        // Core reset around the AXI edges of a refused write
        load_case("resets");
        program_case();
        write_expect(REG_CTRL, 32'd1, OKAY);
        for (int offset = 0; offset < 10; offset++) begin
            fork
                axi_write(REG_INTEG_BLOCKS, 32'd700 + offset, 4'hF, response, offset % 3);
                begin
                    @(posedge s_axi_aclk);
                    repeat (offset) @(posedge clk);
                    core_reset(8);
                end
            join
            if (response !== SLVERR)
                error($sformatf("stream register write during a core reset at offset %0d answered %0d", offset, response));
            check_case_registers();
        end

        // The core still starts from the wait state with the kept registers
        accepted = 0;
        accept_cycle.delete();
        beats_abort = 1'b0;
        words_open = 1'b1;
        drive_beats(int'(settings[SET_JUNK]), 0, int'(settings[SET_BEATS]), 1'b1);
        stop_and_check(60000);
        check_quiet(50);
        words_open = 1'b0;
    endtask

    // Register rules while waiting, running and draining, then a restart
    task automatic test_control();
        logic        busy;
        logic        framing_error;
        logic [31:0] data;
        logic [1:0]  response;
        watchdog_cycles = 110000;
        out_ready_mode = 1;
        axi_ready_delay = 1;
        start_case("control_a");

        // Racing the start: ENABLE set, core waiting for in_first
        write_expect(REG_INTEG_BLOCKS, 32'd40, SLVERR);
        write_expect(REG_CAP8, 32'd1, SLVERR);
        check_case_registers();

        fork
            drive_beats(0, 0, int'(settings[SET_BEATS]), 1'b1);
            begin
                wait (accepted >= 700);
                read_status(busy, framing_error);
                if (busy !== 1'b1)
                    error("BUSY not set while streaming");
                write_expect(REG_CTRL, 32'd1, SLVERR);
                write_expect(REG_INTEG_BLOCKS, 32'd17, SLVERR, 4'hF, 1);
                write_expect(REG_TRACK_SHIFT, 32'd9, SLVERR, 4'hF, 2);
                write_expect(REG_BURST_LEVEL, 32'd100, SLVERR);
                write_expect(REG_GAIN_TARGET, 32'd1, SLVERR);
                write_expect(REG_CAP8, 32'd0, SLVERR);
                check_case_registers();
                read_expect(REG_CTRL, 32'd1);
            end
        join

        // Input stopped in mid-block, then ENABLE cleared
        repeat (300) @(posedge clk);
        write_expect(REG_CTRL, 32'd0, OKAY);
        write_expect(REG_CTRL, 32'd1, SLVERR);
        read_expect(REG_CTRL, 32'd0);
        write_expect(REG_INTEG_BLOCKS, 32'd32, SLVERR);
        write_expect(REG_CAP8, 32'd3, SLVERR);
        read_status(busy, framing_error);
        if (busy !== 1'b1)
            error("BUSY fell before the zero fill of 126 beats could have ended");
        check_case_registers();
        wait_not_busy(60000);
        check_words((accepted - 1) / 256, 1'b1);
        check_quiet(50);
        words_open = 1'b0;

        // Range checks while idle
        write_expect(REG_INTEG_BLOCKS, 32'd16385, SLVERR);
        write_expect(REG_INTEG_BLOCKS, 32'd15, SLVERR);
        write_expect(REG_INTEG_BLOCKS, 32'd16384, OKAY);
        read_expect(REG_INTEG_BLOCKS, 32'd16384);
        write_expect(REG_INTEG_BLOCKS, 32'h0000_0100, OKAY, 4'b0010);
        read_expect(REG_INTEG_BLOCKS, 32'h0000_0100);
        write_expect(REG_INTEG_BLOCKS, 32'h0001_0000, SLVERR, 4'b0100);
        read_expect(REG_INTEG_BLOCKS, 32'h0000_0100);
        write_expect(REG_TRACK_SHIFT, 32'd16, SLVERR);
        write_expect(REG_TRACK_SHIFT, 32'd15, OKAY, 4'hF, 2);
        write_expect(REG_CAP8, {28'd0, capmax} + 32'd1, SLVERR);
        read_expect(REG_CAP8, settings[SET_CAP8]);
        write_expect(REG_CAP8, {28'd0, capmax}, OKAY, 4'hF, 1);
        write_expect(REG_BURST_LEVEL, 32'h0001_0000, SLVERR);
        write_expect(REG_GAIN_TARGET, 32'h0001_0000, SLVERR);
        write_expect(REG_GAIN_TARGET, 32'h0000_ABCD, OKAY);
        write_expect(REG_GAIN_TARGET, 32'h0000_1200, OKAY, 4'b0010);
        read_expect(REG_GAIN_TARGET, 32'h0000_12CD);
        write_expect(REG_STATUS, 32'hFFFF_FFFF, OKAY);
        write_expect(REG_INFO, 32'd0, OKAY);
        write_expect(8'h40, 32'hFFFF_FFFF, OKAY);
        read_expect(REG_STATUS, 32'd2);

        // FRAMING_ERR is the core's flag, kept over an AXI reset alone
        axi_reset(4);
        axi_read(REG_STATUS, data, response, 1'b1);
        if (response !== OKAY || data !== 32'd2)
            error($sformatf("STATUS after the AXI reset reads %08h (resp %0d), expected FRAMING_ERR alone",
                            data, response));
        check_reset_values();
        read_expect(REG_INFO, {24'd0, capmax, cells_info});
        read_expect(8'h20, 32'd0);
        read_expect(8'hFC, 32'd0);

        // Restart with new stream registers, a write racing the start refused
        load_case("control_b");
        program_case();
        accepted = 0;
        accept_cycle.delete();
        beats_abort = 1'b0;
        words_open = 1'b1;
        write_expect(REG_CTRL, 32'd1, OKAY);
        write_expect(REG_INTEG_BLOCKS, 32'd16, SLVERR);
        write_expect(REG_GAIN_TARGET, 32'd0, SLVERR);
        fork
            drive_beats(int'(settings[SET_JUNK]), 0, int'(settings[SET_BEATS]), 1'b1);
            begin
                wait (accepted >= 100);
                read_status(busy, framing_error);
                if (framing_error !== 1'b0 || busy !== 1'b1)
                    error("FRAMING_ERR not cleared, or BUSY not set, by the new stream");
            end
        join
        check_case_registers();
        stop_and_check(60000);
        check_quiet(50);
        words_open = 1'b0;
    endtask

    // Output held with the last few words of a drain still inside the core
    task automatic hold_drain_output(int words_left, int cycles);
        logic busy;
        logic framing_error;
        int   reads;
        wait (received_count >= expected_count - words_left || drain_done);
        if (drain_done) begin
            error("drain ended before the output hold");
            return;
        end
        @(negedge clk);
        forced_stall = cycles;
        if (!stop_written)
            error("output hold began before ENABLE was cleared");
        reads = 0;
        while (forced_stall > 40) begin
            read_status(busy, framing_error);
            reads++;
            if (busy !== 1'b1) begin
                error($sformatf("BUSY fell with %0d words not yet taken", expected_count - received_count));
                break;
            end
        end
        if (received_count >= expected_count)
            error("every word left before the output hold ended");
        $display("%s: BUSY read %0d times while %0d words were held", case_name, reads,
                 expected_count - received_count);
    endtask

    // K = 20 slot offsets, output stalls mid-stream and at the end of the
    // drain, then a new stream
    task automatic test_k20();
        watchdog_cycles = 130000;
        out_ready_mode = 1;
        start_case("k20");
        fork
            drive_beats(0, 0, int'(settings[SET_BEATS]), 1'b0);

            // Block 24 has no boundary, so no autocorrelation group holds the
            // input. The partitions stop in the slot 3 exports of block 23, and
            // the first beats of block 25 must wait for its buffer.
            begin
                wait (accepted >= 24 * 256);
                forced_stall = 4000;
            end
        join
        fork
            begin
                stop_and_check(40000);
                drain_done = 1'b1;
            end

            // Long enough for the partitions to finish block 39 and go idle
            hold_drain_output(4, 3000);
        join
        check_quiet(50);
        words_open = 1'b0;

        // The zero fill ended an integration of slot 0, and block 0 of the
        // next stream must not export it
        run_case("restart", 1'b1);
    endtask

    // Export stage full: the output is slow up to block 31, so the partitions
    // stop at every step of the schedule, rotation steps included. It is then
    // stalled while partition 0 ends block 31 with its last export held.
    task automatic test_export_hold();
        watchdog_cycles = 160000;
        out_ready_mode = 3;
        start_case("export_hold");
        fork
            drive_beats(0, 0, int'(settings[SET_BEATS]), 1'b0);
            begin
                wait (accepted >= 31 * 256 + 200);
                out_ready_mode = 0;
                wait (accepted >= 32 * 256 + 16);
                forced_stall = 5000;
            end
        join
        stop_and_check(60000);
        check_quiet(50);
        words_open = 1'b0;
    endtask

    // Two export runs of a bank in flight. Partition p exports its local
    // channels 15 and 0 in blocks 19 + 4 (3 - p) and 20 + 4 (3 - p). With six
    // cells the workload channels keep every partition behind the input, and
    // with the output ready three cycles in four the first run is still
    // leaving when the second starts. Eight cells finish early, so the case
    // stalls the output at the first word of each channel 15 export until the
    // next block has begun.
    task automatic test_export_overlap();
        watchdog_cycles = 120000;
        out_ready_mode = 1;
        start_case("export_overlap");
        drive_beats(0, 0, int'(settings[SET_BEATS]), 1'b0);
        stop_and_check(60000);
        check_overlap();
        check_quiet(50);
        words_open = 1'b0;
    endtask

    // A bank's words leave in issue order, so the second run follows the
    // first. A run that starts only after the one before it has left the
    // bank reaches the output at least 6 cycles after that run's last word,
    // so a gap of at most OVERLAP_GAP output cycles shows that both runs were
    // in flight together.
    localparam int OVERLAP_GAP = 5;

    task automatic check_overlap();
        int     pairs;
        int     block;
        int     offset;
        int     next;
        int     last_key;
        int     first_key;
        longint gap;
        pairs = 0;
        for (int partition = 0; partition < 4; partition++) begin
            for (int seq = 0; seq < 256; seq++) begin
                last_key = (60 + partition) * 256 + seq;
                if (!cross_last.exists(last_key))
                    continue;

                // Export of local channel 0 in the block after
                block = export_block(60 + partition, seq, stream_blocks) + 1;
                offset = (slot_of(partition) * stream_blocks) / 16;
                if ((block - offset) % stream_blocks != 0)
                    continue;
                next = (block - offset) / stream_blocks - 1;
                first_key = partition * 256 + next;
                if (next < 0 || !cross_first.exists(first_key))
                    continue;

                pairs++;
                gap = cross_first[first_key] - cross_last[last_key];
                $display("%s: partition %0d, local channel 0 of block %0d follows channel 15 after %0d output cycles",
                         case_name, partition, block, gap);
                if (gap > OVERLAP_GAP)
                    error($sformatf("partition %0d: channel 0 export of block %0d began %0d output cycles after channel 15 left",
                                    partition, block, gap));
            end
        end
        if (pairs != 4)
            error($sformatf("%0d partitions exported channel 15 and then channel 0, expected 4", pairs));
    endtask

    // Worst arrangement of boundaries at full input rate: a 4-bit burst
    // leaves behind an 8-bit export on its chain while the other chain
    // exports too. The case names the three channels.
    task automatic test_worst_boundaries();
        real    mean;
        int     channel [WATCH_SLOTS];
        longint first [WATCH_SLOTS];
        longint last [WATCH_SLOTS];
        watchdog_cycles = 90000;
        start_case("worst_boundaries");
        drive_beats(0, 0, int'(settings[SET_BEATS]), 1'b0);
        mean = steady_cycles_per_beat();
        $display("FIGURE worst_cycles_per_beat %0.3f", mean);
        if (mean > 8.0)
            error($sformatf("%0.3f cycles a beat, more than 8", mean));
        stop_and_check(20000);

        // Each watched channel exports once in the run, as seq 0
        for (int slot = 0; slot < WATCH_SLOTS; slot++) begin
            channel[slot] = int'(settings[SET_WATCH + slot]) - 1;
            if (channel[slot] < 0 || channel[slot] > 63 || !cross_first.exists(channel[slot] * 256)) begin
                error($sformatf("watched channel %0d of %s has no export", channel[slot], case_name));
                return;
            end
            first[slot] = cross_first[channel[slot] * 256];
            last[slot] = cross_last[channel[slot] * 256];
        end
        $display("%s: the burst of channel %0d left in %0d output cycles, beside channels %0d and %0d",
                 case_name, channel[0], last[0] - first[0] + 1, channel[1], channel[2]);
        for (int slot = 1; slot < WATCH_SLOTS; slot++)
            if (first[slot] > last[0] || last[slot] < first[0])
                error($sformatf("export of channel %0d did not meet the burst of channel %0d", channel[slot], channel[0]));
        words_open = 1'b0;
    endtask

    // Export holds on boundary bursts in 8 blocks of every 16, 18 steady
    // blocks. A block that overruns must not push the next block's input
    // behind, so the mean and the longest block interval are both reported.
    task automatic test_worst_sequence();
        real    mean;
        real    limit;
        longint interval;
        longint longest;
        int     longest_block;
        watchdog_cycles = 100000;
        limit = 8.0;
        void'($value$plusargs("max_cycles_per_beat=%f", limit));
        start_case("worst_sequence");
        drive_beats(0, 0, int'(settings[SET_BEATS]), 1'b0);
        mean = steady_cycles_per_beat();
        $display("FIGURE cycles_per_beat %0.3f", mean);

        longest = 0;
        longest_block = 0;
        for (int block = 1; block < accepted / 256; block++) begin
            interval = accept_cycle[block * 256] - accept_cycle[(block - 1) * 256];
            if (interval > longest) begin
                longest = interval;
                longest_block = block - 1;
            end
        end
        $display("FIGURE longest_block_cycles %0d", longest);
        $display("%s: longest input block %0d, %0d cycles", case_name, longest_block, longest);
        if (mean > limit)
            error($sformatf("%0.3f cycles a beat, more than %0.3f", mean, limit));
        stop_and_check(20000);
        words_open = 1'b0;
    endtask

    // One stream of whole blocks, checked by its headers
    task automatic header_stream(int blocks);
        header_reset();
        header_only = 1'b1;
        accepted = 0;
        accept_cycle.delete();
        beats_abort = 1'b0;
        words_open = 1'b1;
        stop_written = 1'b0;
        write_expect(REG_CTRL, 32'd1, OKAY);
        drive_beats(0, 0, blocks * 256, 1'b0);
        write_expect(REG_CTRL, 32'd0, OKAY);
        stop_written = 1'b1;
        wait_not_busy(20000);
        header_check_counts((accepted - 1) / 256, int'(settings[SET_K]));
        check_quiet(50);
        words_open = 1'b0;
        header_only = 1'b0;
    endtask

    // Sequence numbers past 127. Each bank of a partition's export stage
    // queues the information of its runs, sequence number included, in two
    // entries that it fills in turn. At K = 16 every partition exports one
    // channel a block, so each bank starts one run a block from block 16 on.
    // A first stream of 17 blocks makes one run in each bank, so that in the
    // second stream the run of block 2064, the first whose sequence number
    // has bit 7 set (slot 0, seq 128), goes into the second entry after a run
    // with bit 7 clear in the first. The second stream of 2081 blocks takes
    // every slot past seq 127. Words are checked by their headers only. At
    // 4.3 million cycles this run is far longer than a run of the sign-off
    // bench may be, and it runs on its own (make seq-wrap-bench).
    task automatic test_seq_wrap();
        watchdog_cycles = 4_500_000;
        out_ready_mode = 0;
        load_case("workload");
        if (int'(settings[SET_K]) != 16)
            error("seq_wrap needs a case at K = 16");
        program_case();
        case_name = "seq_wrap first stream";
        header_stream(17);
        case_name = "seq_wrap second stream";
        header_stream(2081);
    endtask

    // ------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("show=%d", show_words));
        print_words = $test$plusargs("print_words");
        random_state = 32'h9E37_79B9 ^ {24'd0, 8'(test_name.len())};
        startup();
        case (test_name)
            "workload":         test_workload();
            "k17":              test_k17();
            "core_reset":       test_core_reset();
            "axi_reset":        test_axi_reset();
            "resets":           test_resets();
            "control":          test_control();
            "k20":              test_k20();
            "export_hold":      test_export_hold();
            "export_overlap":   test_export_overlap();
            "worst_boundaries": test_worst_boundaries();
            "worst_sequence":   test_worst_sequence();
            "seq_wrap":         test_seq_wrap();
            default:            error({"unknown test ", test_name});
        endcase
        $display("%s: %0d cycles", test_name, cycle);
        finish_run();
    end

endmodule
