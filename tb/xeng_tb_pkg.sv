// ----------------------------------------------------------------------
// xeng_tb_pkg.sv
// Stimulus generator and word fields of the testbench
// ----------------------------------------------------------------------

package xeng_tb_pkg;

    // ------------------------------------------------------------------
    // Case file layout
    // ------------------------------------------------------------------

    localparam int SETTINGS_WORDS = 96;
    localparam int SET_SEED       = 0;
    localparam int SET_K          = 1;
    localparam int SET_SHIFT      = 2;
    localparam int SET_BURST      = 3;
    localparam int SET_TARGET     = 4;
    localparam int SET_CAP8       = 5;
    localparam int SET_BEATS      = 6;
    localparam int SET_JUNK       = 7;
    localparam int SET_FRAMING    = 8;
    localparam int SET_WORDS      = 9;
    localparam int SET_FLIPS      = 10;
    localparam int FLIP_SLOTS     = 8;
    localparam int SET_STALL      = 18;
    localparam int SET_WATCH      = 19;
    localparam int WATCH_SLOTS    = 3;
    localparam int SET_CHANNELS   = 32;

    localparam int          MAX_WORDS  = 16384;
    localparam logic [31:0] JUNK_INDEX = 32'h8000_0000;

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [7:0] REG_CTRL         = 8'h00;
    localparam logic [7:0] REG_STATUS       = 8'h04;
    localparam logic [7:0] REG_INTEG_BLOCKS = 8'h08;
    localparam logic [7:0] REG_TRACK_SHIFT  = 8'h0C;
    localparam logic [7:0] REG_BURST_LEVEL  = 8'h10;
    localparam logic [7:0] REG_GAIN_TARGET  = 8'h14;
    localparam logic [7:0] REG_CAP8         = 8'h18;
    localparam logic [7:0] REG_INFO         = 8'h1C;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // ------------------------------------------------------------------
    // Stimulus generator
    // ------------------------------------------------------------------
    // model/gen_cases.py has the same functions; both must change together.

    localparam int SPECIAL_VALUES [16] = '{-128, 127, -113, -1, 15, -112, 112, -16,
                                           16, 0, 1, -127, 120, -121, 31, -97};

    function automatic logic [31:0] xorshift32(logic [31:0] x);
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    function automatic logic [31:0] beat_hash(logic [31:0] seed, logic [31:0] index, logic [31:0] lane);
        logic [31:0] x;
        x = seed ^ (index * 32'h9E37_79B1) ^ ((lane + 32'd1) * 32'h85EB_CA77);
        x = xorshift32(x);
        x = x * 32'h2545_F491;
        return xorshift32(x);
    endfunction

    function automatic int clip8(int x);
        if (x < -128) return -128;
        if (x > 127) return 127;
        return x;
    endfunction

    // Setting word: amplitude 7:0, correlation 15:8, pilot 16, special values 17
    function automatic logic [15:0] path_sample(logic [31:0] seed, logic [31:0] index,
                                                logic [31:0] setting, int path);
        logic [31:0] own;
        logic [31:0] source;
        logic [31:0] select;
        int          amp;
        int          span;
        int          re;
        int          im;
        int          swap;
        int          turns;

        own = beat_hash(seed, index, path);
        if (setting[17]) begin
            re = SPECIAL_VALUES[own[3:0]];
            im = SPECIAL_VALUES[own[7:4]];
            return {im[7:0], re[7:0]};
        end

        amp = int'(setting[7:0]);
        if (setting[16] && path == int'(index % 32'd16)) begin
            re = own[0] ? amp : -amp;
            im = own[1] ? amp : -amp;
            re = clip8(re);
            im = clip8(im);
            return {im[7:0], re[7:0]};
        end

        source = own;
        turns = 0;
        select = xorshift32(own);
        if (int'(select[7:0]) < int'(setting[15:8])) begin
            source = beat_hash(seed, index, 32'd16);
            turns = path & 3;
        end
        span = 2 * amp + 1;
        re = int'({16'd0, source[15:0]}) % span - amp;
        im = int'({16'd0, source[31:16]}) % span - amp;
        for (int turn = 0; turn < turns; turn++) begin
            swap = re;
            re = -im;
            im = swap;
        end
        re = clip8(re);
        im = clip8(im);
        return {im[7:0], re[7:0]};
    endfunction

    // ------------------------------------------------------------------
    // Output word fields
    // ------------------------------------------------------------------

    function automatic int slot_of(int channel);
        int local_channel;
        int partition;
        local_channel = channel / 4;
        partition = channel % 4;
        return (local_channel - 4 * partition + 16) % 16;
    endfunction

    // Block whose boundary sends export seq of a channel
    function automatic int export_block(int channel, int seq, int integ_blocks);
        return (slot_of(channel) * integ_blocks) / 16 + (seq + 1) * integ_blocks;
    endfunction

    function automatic int word_block(logic [63:0] word, int integ_blocks);
        return export_block(int'(word[45:40]), int'(word[59:52]), integ_blocks);
    endfunction

endpackage
