// ----------------------------------------------------------------------
// level_tb.sv
// Full-scale level run: channels whose level is 0x8000 against
// BURST_LEVEL 0x8000, words compared with the model's
// ----------------------------------------------------------------------
//
// Reads CASE.set, CASE.beats and CASE.exp, written by
// tests/cases/level/make_case.py, from the prefix given as +case=PREFIX.
// Programs the stream registers, sends every beat with in_first on each
// channel 0 beat, clears ENABLE, waits for BUSY to fall and then requires
// every expected word once and no other word.

`timescale 1ns/1ps

module level_tb;

    localparam real PERIOD_NS    = 9.615;
    localparam int  MAX_BEATS    = 8192;
    localparam int  MAX_WORDS    = 16384;
    localparam int  LIMIT_CYCLES = 120000;

    localparam logic [7:0] REG_CTRL         = 8'h00;
    localparam logic [7:0] REG_STATUS       = 8'h04;
    localparam logic [7:0] REG_INTEG_BLOCKS = 8'h08;
    localparam logic [7:0] REG_TRACK_SHIFT  = 8'h0C;
    localparam logic [7:0] REG_BURST_LEVEL  = 8'h10;
    localparam logic [7:0] REG_GAIN_TARGET  = 8'h14;
    localparam logic [7:0] REG_CAP8         = 8'h18;
    localparam logic [7:0] REG_INFO         = 8'h1C;

    // Words of CASE.set
    localparam int SET_K      = 0;
    localparam int SET_SHIFT  = 1;
    localparam int SET_BURST  = 2;
    localparam int SET_TARGET = 3;
    localparam int SET_CAP8   = 4;
    localparam int SET_BEATS  = 5;
    localparam int SET_WORDS  = 6;
    localparam int SET_CAPMAX = 7;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         s_axi_aclk = 1'b0;
    logic         rst_n = 1'b1;
    logic         s_axi_aresetn = 1'b1;

    logic         in_valid = 1'b0;
    logic         in_ready;
    logic         in_first = 1'b0;
    logic [255:0] in_data = '0;
    logic         out_valid;
    logic         out_ready = 1'b1;
    logic [63:0]  out_data;

    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [7:0]   s_axi_awaddr = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = 4'hF;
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

    // The AXI clock is clk divided by two, rising edges aligned
    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            clk = 1'b1;
            s_axi_aclk = ~s_axi_aclk;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Case and run state
    // ------------------------------------------------------------------

    string        prefix = "";
    logic [31:0]  settings [8];
    logic [255:0] beats [MAX_BEATS];
    logic [63:0]  expected [MAX_WORDS];
    int           expected_count = 0;
    int           expected_index [logic [63:0]];
    bit           received [MAX_WORDS];
    int           received_count = 0;
    int           unexpected = 0;
    int           twice = 0;
    bit           collecting = 1'b0;
    int           errors = 0;
    longint       cycle = 0;

    function automatic void error(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0t (cycle %0d): %s", $time, cycle, message);
    endfunction

    function automatic string fields(logic [63:0] word);
        return $sformatf("chan %0d kind %0d i %0d j %0d mode %0d gain %0d seq %0d",
                         word[45:40], word[46], word[35:32], word[39:36], word[47], word[50:48], word[59:52]);
    endfunction

    task automatic finish_run();
        $display("level: %0d of %0d expected words received, %0d unexpected, %0d twice",
                 received_count, expected_count, unexpected, twice);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > LIMIT_CYCLES) begin
            error("watchdog");
            finish_run();
        end
        if (rst_n && out_valid === 1'b1 && out_ready) begin
            if (!collecting) begin
                error($sformatf("word %016h outside the stream", out_data));
            end else if (!expected_index.exists(out_data)) begin
                unexpected++;
                if (unexpected <= 8)
                    error($sformatf("unexpected word %016h (%s)", out_data, fields(out_data)));
            end else if (received[expected_index[out_data]]) begin
                twice++;
                error($sformatf("word %016h received twice", out_data));
            end else begin
                received[expected_index[out_data]] = 1'b1;
                received_count++;
            end
        end
    end

    // ------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------

    task automatic axi_write(logic [7:0] address, logic [31:0] data);
        bit address_taken;
        bit data_taken;
        int wait_cycles;
        wait_cycles = 0;
        @(negedge clk);
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        while (s_axi_awvalid || s_axi_wvalid) begin
            @(posedge s_axi_aclk);
            address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
            data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
            @(negedge clk);
            if (address_taken)
                s_axi_awvalid = 1'b0;
            if (data_taken)
                s_axi_wvalid = 1'b0;
            if (++wait_cycles > 200) begin
                error($sformatf("write to %02h not accepted", address));
                finish_run();
            end
        end
        while (s_axi_bvalid !== 1'b1) begin
            @(negedge clk);
            if (++wait_cycles > 400) begin
                error($sformatf("no write response from %02h", address));
                finish_run();
            end
        end
        if (s_axi_bresp !== 2'b00)
            error($sformatf("write to %02h answered %0d", address, s_axi_bresp));
        @(posedge s_axi_aclk);
        @(negedge clk);
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(logic [7:0] address, output logic [31:0] data);
        bit address_taken;
        int wait_cycles;
        wait_cycles = 0;
        @(negedge clk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        while (s_axi_arvalid) begin
            @(posedge s_axi_aclk);
            address_taken = s_axi_arready === 1'b1;
            @(negedge clk);
            if (address_taken)
                s_axi_arvalid = 1'b0;
            if (++wait_cycles > 200) begin
                error($sformatf("read of %02h not accepted", address));
                finish_run();
            end
        end
        while (s_axi_rvalid !== 1'b1) begin
            @(negedge clk);
            if (++wait_cycles > 400) begin
                error($sformatf("no read data from %02h", address));
                finish_run();
            end
        end
        data = s_axi_rdata;
        @(posedge s_axi_aclk);
        @(negedge clk);
        s_axi_rready = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------

    task automatic load_case();
        if (!$value$plusargs("case=%s", prefix)) begin
            error("no +case=PREFIX given");
            finish_run();
        end
        foreach (settings[index])
            settings[index] = 'x;
        foreach (beats[index])
            beats[index] = 'x;
        foreach (expected[index])
            expected[index] = 'x;
        $readmemh({prefix, ".set"}, settings);
        $readmemh({prefix, ".beats"}, beats);
        $readmemh({prefix, ".exp"}, expected);
        expected_count = int'(settings[SET_WORDS]);
        if ($isunknown(settings[SET_CAPMAX]) || int'(settings[SET_BEATS]) > MAX_BEATS
                || expected_count > MAX_WORDS) begin
            error({"cannot read case ", prefix});
            finish_run();
        end
        for (int index = 0; index < int'(settings[SET_BEATS]); index++)
            if ($isunknown(beats[index])) begin
                error($sformatf("%s.beats holds fewer than %0d beats", prefix, settings[SET_BEATS]));
                finish_run();
            end
        for (int index = 0; index < expected_count; index++) begin
            if ($isunknown(expected[index])) begin
                error($sformatf("%s.exp holds fewer than %0d words", prefix, expected_count));
                finish_run();
            end
            expected_index[expected[index]] = index;
        end
        if (expected_index.size() != expected_count)
            error($sformatf("%s.exp repeats a word", prefix));
    endtask

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    initial begin
        logic [31:0] data;
        longint      start;
        int          shown;

        load_case();

        #1;
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        repeat (10) @(posedge clk);
        #(PERIOD_NS / 4.0);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        repeat (4) @(posedge clk);

        axi_read(REG_INFO, data);
        if (data[7:4] !== settings[SET_CAPMAX][3:0])
            error($sformatf("INFO %08h gives CAPMAX %0d, the case is for %0d", data, data[7:4],
                            settings[SET_CAPMAX]));
        axi_write(REG_INTEG_BLOCKS, settings[SET_K]);
        axi_write(REG_TRACK_SHIFT, settings[SET_SHIFT]);
        axi_write(REG_BURST_LEVEL, settings[SET_BURST]);
        axi_write(REG_GAIN_TARGET, settings[SET_TARGET]);
        axi_write(REG_CAP8, settings[SET_CAP8]);
        axi_read(REG_BURST_LEVEL, data);
        if (data !== settings[SET_BURST])
            error($sformatf("BURST_LEVEL reads %08h, written %08h", data, settings[SET_BURST]));
        collecting = 1'b1;
        axi_write(REG_CTRL, 32'd1);

        for (int index = 0; index < int'(settings[SET_BEATS]); index++) begin
            @(negedge clk);
            in_data = beats[index];
            in_first = (index % 64) == 0;
            in_valid = 1'b1;
            do
                @(posedge clk);
            while (in_ready !== 1'b1);
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;

        // Stop, then every word must be out when BUSY falls
        axi_write(REG_CTRL, 32'd0);
        start = cycle;
        data = 32'd1;
        while (data[0] !== 1'b0 && cycle - start < 20000)
            axi_read(REG_STATUS, data);
        if (data[0] !== 1'b0)
            error($sformatf("BUSY did not fall, STATUS reads %08h", data));
        repeat (50) @(posedge clk);

        shown = 0;
        for (int index = 0; index < expected_count && shown < 8; index++)
            if (!received[index]) begin
                error($sformatf("expected word %016h (%s) never arrived", expected[index], fields(expected[index])));
                shown++;
            end
        if (received_count != expected_count)
            error($sformatf("%0d of %0d expected words received", received_count, expected_count));
        finish_run();
    end

endmodule
