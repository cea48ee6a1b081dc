// ----------------------------------------------------------------------
// xeng_bank_tb.sv
// Unit testbench of the accumulate bank
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module xeng_bank_tb;

    localparam logic [31:0] SATURATED = {14'h2000, 14'h2000, 4'hf};

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               upd_valid = 1'b0;
    logic [9:0]         upd_addr = '0;
    logic signed [18:0] upd_re = '0;
    logic signed [18:0] upd_im = '0;
    logic               upd_mode = 1'b0;
    logic               upd_first = 1'b0;
    logic               upd_export = 1'b0;
    logic [13:0]        upd_dither = '0;
    logic               exp_valid;
    logic [31:0]        exp_value;
    logic               busy;

    always #5 clk = ~clk;

    xeng_bank dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .upd_valid  (upd_valid),
        .upd_addr   (upd_addr),
        .upd_re     (upd_re),
        .upd_im     (upd_im),
        .upd_mode   (upd_mode),
        .upd_first  (upd_first),
        .upd_export (upd_export),
        .upd_dither (upd_dither),
        .exp_valid  (exp_valid),
        .exp_value  (exp_value),
        .busy       (busy)
    );

    // ------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------

    logic [31:0] model [1024];
    logic [31:0] expected_value [$];
    int          expected_update [$];
    int          errors = 0;
    int          exports_seen = 0;
    int          update_count = 0;

    function automatic logic [13:0] bitrev14(input int block);
        logic [13:0] result;
        for (int n = 0; n < 14; n++) begin
            result[13 - n] = block[n];
        end
        return result;
    endfunction

    // a = floor((u 2^14 + D 2^s) / 2^(s + 14))
    function automatic longint align(input longint u, input int s, input logic [13:0] dither);
        longint total;
        total = (u <<< 14) + (longint'(dither) <<< s);
        return total >>> (s + 14);
    endfunction

    function automatic logic [31:0] accumulate(input logic [31:0] old, input longint u_re,
                                               input longint u_im, input logic mode,
                                               input logic [13:0] dither);
        longint m_re;
        longint m_im;
        longint r_re;
        longint r_im;
        int     e;
        int     s;
        if (old == SATURATED) begin
            return SATURATED;
        end
        m_re = longint'($signed(old[31:18]));
        m_im = longint'($signed(old[17:4]));
        e    = int'(old[3:0]);
        s    = e + 5 * int'(mode);
        r_re = m_re + align(u_re, s, dither);
        r_im = m_im + align(u_im, s, dither);
        if (r_re >= -8191 && r_re <= 8191 && r_im >= -8191 && r_im <= 8191) begin
            return {r_re[13:0], r_im[13:0], e[3:0]};
        end
        if (e < 15) begin
            r_re = r_re >>> 1;
            r_im = r_im >>> 1;
            e    = e + 1;
            return {r_re[13:0], r_im[13:0], e[3:0]};
        end
        return SATURATED;
    endfunction

    // Accumulator value m 2^(e + 5 mode)
    function automatic real value_of(input logic [31:0] word, input logic mode);
        longint mantissa;
        mantissa = longint'($signed(word[31:18]));
        return real'(mantissa <<< (int'(word[3:0]) + 5 * int'(mode)));
    endfunction

    // ------------------------------------------------------------------
    // Drivers
    // ------------------------------------------------------------------

    // Inputs change on the falling edge, away from the sampling edge

    task automatic send(input int addr, input longint u_re, input longint u_im,
                        input logic mode, input logic first, input logic export_old,
                        input logic [13:0] dither);
        logic [31:0] old;
        old = first ? 32'd0 : model[addr];
        if (export_old) begin
            expected_value.push_back(model[addr]);
            expected_update.push_back(update_count);
        end
        model[addr] = accumulate(old, u_re, u_im, mode, dither);
        upd_valid  = 1'b1;
        upd_addr   = 10'(addr);
        upd_re     = 19'(u_re);
        upd_im     = 19'(u_im);
        upd_mode   = mode;
        upd_first  = first;
        upd_export = export_old;
        upd_dither = dither;
        update_count++;
        @(negedge clk);
        upd_valid  = 1'b0;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic drain;
        while (busy || upd_valid) begin
            @(negedge clk);
        end
        idle(2);
    endtask

    // Export every address in the list and start it over from zero
    task automatic flush(input int first_addr, input int count);
        for (int n = 0; n < count; n++) begin
            send(first_addr + n, 0, 0, 1'b0, 1'b1, 1'b1, 14'd0);
        end
        drain();
    endtask

    task automatic check(input string name, input bit condition);
        if (!condition) begin
            $display("ERROR %s", name);
            errors++;
        end
    endtask

    // ------------------------------------------------------------------
    // Export monitor
    // ------------------------------------------------------------------

    logic [31:0] last_export;

    always @(posedge clk) begin
        if (rst_n && exp_valid) begin
            exports_seen++;
            last_export = exp_value;
            if (expected_value.size() == 0) begin
                $display("ERROR unexpected export %h", exp_value);
                errors++;
            end else begin
                if (exp_value !== expected_value[0]) begin
                    $display("ERROR export of update %0d: %h, expected %h",
                             expected_update[0], exp_value, expected_value[0]);
                    errors++;
                end
                void'(expected_value.pop_front());
                void'(expected_update.pop_front());
            end
        end
    end

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------

    task automatic case_spacing;
        // Start values
        for (int addr = 0; addr < 8; addr++) begin
            send(addr, 100 + addr, -50 - addr, 1'b0, 1'b1, 1'b0, 14'd0);
        end
        drain();

        // Same accumulator 1 to 5 cycles apart; 3 apart reads and writes on one edge
        for (int gap = 0; gap < 5; gap++) begin
            for (int n = 0; n < 4; n++) begin
                send(gap, 37 * n - 60, 211 - 13 * n, 1'b0, 1'b0, 1'b0, 14'(n * 977));
                idle(gap);
            end
        end

        // Interleaved pairs so that every bypass distance meets another address
        for (int n = 0; n < 12; n++) begin
            send(5 + n % 2, 300 - 7 * n, 11 * n - 200, 1'b0, 1'b0, 1'b0, 14'(n * 4093));
        end
        for (int n = 0; n < 12; n++) begin
            send(5 + (n % 3 == 0), 500, -511, 1'b0, 1'b0, 1'b0, 14'(n));
        end
        drain();
        flush(0, 8);
    endtask

    task automatic case_halving;
        logic [31:0] word;
        // 8-bit: 131072 / 32 = 4096 per update, the second update overflows
        send(10, 131072, -131072, 1'b1, 1'b1, 1'b0, 14'd0);
        send(10, 131072, -131072, 1'b1, 1'b0, 1'b0, 14'd0);
        send(10, 131072, -131072, 1'b1, 1'b0, 1'b0, 14'd0);
        drain();
        word = model[10];
        check("halving raises e", word[3:0] == 4'd1);
        check("halving halves", $signed(word[31:18]) == 6144 && $signed(word[17:4]) == -6144);
        flush(10, 1);
    endtask

    task automatic case_saturation;
        int count;
        // Full-scale 8-bit updates every cycle until the model saturates
        send(20, 262143, -262144, 1'b1, 1'b1, 1'b0, 14'd0);
        count = 1;
        while (model[20] != SATURATED) begin
            check("e rises monotonically", count < 200000);
            send(20, 262143, -262144, 1'b1, 1'b0, 1'b0, bitrev14(count));
            count++;
        end
        $display("saturated after %0d updates", count);

        // Saturated stays saturated, also against opposite updates
        for (int n = 0; n < 40; n++) begin
            send(20, (n % 2) ? -262144 : 262143, 0, 1'b1, 1'b0, 1'b0, bitrev14(n));
            idle(n % 4);
        end
        drain();
        check("saturated stays", model[20] == SATURATED);
        flush(20, 1);
        check("saturated code exported", last_export == SATURATED);
    endtask

    task automatic case_first_touch;
        // Without export the old value is never read
        send(30, 10, 20, 1'b0, 1'b1, 1'b0, 14'd0);
        send(30, 10, 20, 1'b0, 1'b0, 1'b0, 14'd0);
        send(30, -3, 4, 1'b0, 1'b1, 1'b0, 14'd0);
        send(30, 7, 7, 1'b0, 1'b0, 1'b0, 14'd0);
        // With export, back to back with the update before it
        send(30, 5, -5, 1'b0, 1'b1, 1'b1, 14'd0);
        idle(1);
        send(30, 1, 1, 1'b0, 1'b1, 1'b1, 14'd0);
        idle(2);
        send(30, 2, 2, 1'b0, 1'b1, 1'b1, 14'd0);
        drain();
        flush(30, 1);
    endtask

    task automatic case_dither;
        logic [31:0] low;
        logic [31:0] high;
        // At e of 2 or more an update of 5 aligns to a fraction, which the
        // dither rounds down or up
        send(40, 511, 0, 1'b0, 1'b1, 1'b0, 14'd0);
        for (int n = 0; n < 80; n++) begin
            send(40, 511, 0, 1'b0, 1'b0, 1'b0, 14'd0);
        end
        send(41, 0, 0, 1'b0, 1'b1, 1'b0, 14'd0);
        drain();
        check("dither setup at e = 2 or more", model[40][3:0] >= 4'd2);
        low  = accumulate(model[40], 5, 0, 1'b0, 14'd0);
        high = accumulate(model[40], 5, 0, 1'b0, 14'h3fff);
        check("dither changes the aligned update", low != high);
        send(40, 5, 0, 1'b0, 1'b0, 1'b0, 14'd0);
        send(40, 5, 0, 1'b0, 1'b0, 1'b0, 14'h3fff);
        drain();
        flush(40, 2);
    endtask

    task automatic case_random;
        int           addr;
        logic         mode_of [8];
        logic [13:0]  dither;
        for (int addr = 0; addr < 8; addr++) begin
            mode_of[addr] = addr[0];
            send(50 + addr, 0, 0, mode_of[addr], 1'b1, 1'b0, 14'd0);
        end
        for (int n = 0; n < 30000; n++) begin
            addr   = $urandom_range(7);
            dither = 14'($urandom);
            if ($urandom_range(99) < 2) begin
                mode_of[addr] = 1'($urandom);
                send(50 + addr, 0, 0, mode_of[addr], 1'b1, 1'($urandom), dither);
            end else if (mode_of[addr]) begin
                send(50 + addr, $signed(19'($urandom)), $signed(19'($urandom)), 1'b1, 1'b0, 1'b0, dither);
            end else begin
                send(50 + addr, $signed(10'($urandom)), $signed(10'($urandom)), 1'b0, 1'b0, 1'b0, dither);
            end
            if ($urandom_range(99) < 30) begin
                idle($urandom_range(4));
            end
        end
        drain();
        flush(50, 8);
    endtask

    // Long cases over 16384 blocks, one update a block, back to back
    task automatic case_long(input int addr, input longint update, input logic mode,
                             input real target, input real tolerance);
        real result;
        for (int block = 0; block < 16384; block++) begin
            send(addr, update, 0, mode, block == 0, 1'b0, bitrev14(block));
        end
        drain();
        result = value_of(model[addr], mode);
        $display("long case %0d x %0d blocks: %0.0f, m %0d e %0d", update, 16384, result,
                 $signed(model[addr][31:18]), model[addr][3:0]);
        check("long case not saturated", model[addr] != SATURATED);
        check("long case within tolerance", result >= target * (1.0 - tolerance)
                                            && result <= target * (1.0 + tolerance));
        flush(addr, 1);
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        case_spacing();
        case_halving();
        case_saturation();
        case_first_touch();
        case_dither();
        case_random();
        case_long(100, 100, 1'b0, 1638400.0, 0.001);
        case_long(101, 32768, 1'b1, 536870912.0, 0.001);

        drain();
        check("every export seen", expected_value.size() == 0);
        $display("exports checked: %0d", exports_seen);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $fatal(1, "BENCH FAIL: %0d errors", errors);
        end
        $finish(0);
    end

endmodule
