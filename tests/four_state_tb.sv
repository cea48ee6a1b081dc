// ----------------------------------------------------------------------
// four_state_tb.sv
// Unknown control outputs after power-up and reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

    localparam real PERIOD_NS     = 9.615;
    localparam int  STREAM_BEATS  = 16 * 256 + 64;
    localparam int  JUNK_BEATS    = 3;
    localparam int  LIMIT_CYCLES  = 60000;

    localparam logic [7:0] REG_CTRL   = 8'h00;
    localparam logic [7:0] REG_STATUS = 8'h04;
    localparam logic [7:0] REG_INFO   = 8'h1C;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         s_axi_aclk = 1'b0;
    logic         rst_n;
    logic         s_axi_aresetn;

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
    // Checks
    // ------------------------------------------------------------------

    int     errors = 0;
    int     unknowns = 0;
    int     words = 0;
    longint cycle = 0;
    longint checked = 0;
    bit     core_in_reset = 1'b0;
    bit     axi_in_reset = 1'b0;
    bit     core_checked = 1'b0;
    bit     axi_checked = 1'b0;

    function automatic void error(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0t (cycle %0d): %s", $time, cycle, message);
    endfunction

    function automatic void check_known(string name, logic [63:0] value);
        if ($isunknown(value)) begin
            unknowns++;
            error({name, " unknown"});
        end
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > LIMIT_CYCLES) begin
            error("watchdog");
            finish_run();
        end
        if (out_valid === 1'b1 && out_ready)
            words++;
    end

    // Mid-cycle, where every output has settled
    always @(negedge clk) begin
        if (core_in_reset && (in_ready !== 1'b0 || out_valid !== 1'b0))
            error("in_ready or out_valid not 0 in reset");
        if (axi_in_reset && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'd0)
            error("AXI ready or valid output not 0 in reset");
        if (core_checked) begin
            check_known("in_ready", in_ready);
            check_known("out_valid", out_valid);
            if (out_valid === 1'b1)
                check_known("out_data", out_data);
        end
        if (axi_checked) begin
            check_known("s_axi_awready", s_axi_awready);
            check_known("s_axi_wready", s_axi_wready);
            check_known("s_axi_bvalid", s_axi_bvalid);
            check_known("s_axi_bresp", s_axi_bresp);
            check_known("s_axi_arready", s_axi_arready);
            check_known("s_axi_rvalid", s_axi_rvalid);
            check_known("s_axi_rresp", s_axi_rresp);
            if (s_axi_rvalid === 1'b1)
                check_known("s_axi_rdata", s_axi_rdata);
        end
        if (core_checked || axi_checked)
            checked++;
    end

    task automatic finish_run();
        $display("four-state: %0d cycles checked, %0d words, %0d unknown values", checked, words, unknowns);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

    // ------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------

    task automatic axi_write(logic [7:0] address, logic [31:0] data);
        bit address_taken;
        bit data_taken;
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
        end
        while (s_axi_bvalid !== 1'b1)
            @(negedge clk);
        @(posedge s_axi_aclk);
        @(negedge clk);
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(logic [7:0] address, output logic [31:0] data);
        bit address_taken;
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
        end
        while (s_axi_rvalid !== 1'b1)
            @(negedge clk);
        data = s_axi_rdata;
        @(posedge s_axi_aclk);
        @(negedge clk);
        s_axi_rready = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------

    function automatic logic [255:0] random_beat();
        logic [255:0] beat;
        for (int word = 0; word < 8; word++)
            beat[32 * word +: 32] = $urandom;
        return beat;
    endfunction

    task automatic offer_beat(bit first);
        @(negedge clk);
        in_data = random_beat();
        in_first = first;
        in_valid = 1'b1;
        do
            @(posedge clk);
        while (in_ready !== 1'b1);
    endtask

    // ------------------------------------------------------------------
    // Power-up, both resets, a stream and its drain
    // ------------------------------------------------------------------

    initial begin
        logic [31:0] data;
        longint      start;

        // Both resets from power-up, at their minimum lengths
        #1;
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        #(PERIOD_NS / 8.0);
        core_in_reset = 1'b1;
        axi_in_reset = 1'b1;
        repeat (8) @(posedge clk);
        #(PERIOD_NS / 4.0);
        core_in_reset = 1'b0;
        rst_n = 1'b1;
        core_checked = 1'b1;
        if (!s_axi_aclk)
            @(posedge s_axi_aclk);
        @(posedge s_axi_aclk);
        #(PERIOD_NS / 2.0);
        axi_in_reset = 1'b0;
        s_axi_aresetn = 1'b1;
        axi_checked = 1'b1;

        repeat (4) @(posedge clk);
        axi_read(REG_INFO, data);
        axi_write(REG_CTRL, 32'd1);

        // Beats before the start are dropped, then 64 beats past the first
        // export boundary
        for (int beat = 0; beat < JUNK_BEATS; beat++)
            offer_beat(1'b0);
        for (int beat = 0; beat < STREAM_BEATS; beat++)
            offer_beat(beat % 64 == 0);
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;

        // Stop, then wait for the drain
        axi_write(REG_CTRL, 32'd0);
        start = cycle;
        data = 32'd1;
        while (data[0] !== 1'b0 && cycle - start < 20000)
            axi_read(REG_STATUS, data);
        if (data[0] !== 1'b0)
            error($sformatf("BUSY did not fall, STATUS reads %b", data));
        repeat (50) @(posedge clk);
        if (words == 0)
            error("no output word, so out_data was never checked");
        finish_run();
    end

endmodule
