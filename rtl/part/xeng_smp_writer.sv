// ----------------------------------------------------------------------
// xeng_smp_writer.sv
// Sample words and descriptors into the ping-pong buffers
// ----------------------------------------------------------------------

module xeng_smp_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Words addressed to this partition, from the input register
    input  logic        word_valid,
    input  logic        word_kind,
    input  logic [31:0] word_data,

    // Buffer write port
    output logic        buf_we,
    output logic        buf_sel,
    output logic [7:0]  buf_addr,
    output logic [63:0] buf_data,

    // Read side: descriptor of one channel, block flags, release
    input  logic        rd_sel,
    input  logic [3:0]  rd_chan,
    output logic [14:0] rd_desc,
    output logic        rd_block_zero,
    output logic [1:0]  full,
    input  logic        release_valid,

    output logic        free,
    output logic        writing
);

    // Descriptor entry: {ending seq, ending gain, ending mode, export, boundary, mode}
    logic [14:0] desc [2][16];
    logic [1:0]  block_zero;

    logic        wr_sel;
    logic [3:0]  wr_chan;
    logic [1:0]  wr_spectrum;
    logic [2:0]  wr_word;
    logic [31:0] wr_hold;
    logic        wr_mode;

    logic is_desc;
    logic is_sample;
    logic beat_end;
    logic block_end;

    assign is_desc   = word_valid && word_kind;
    assign is_sample = word_valid && !word_kind && writing;
    assign wr_mode   = desc[wr_sel][wr_chan][0];
    assign beat_end  = is_sample && (wr_word == (wr_mode ? 3'd7 : 3'd3));
    assign block_end = beat_end && (wr_chan == 4'd15) && (wr_spectrum == 2'd3);

    // ------------------------------------------------------------------
    // Write position
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing     <= 1'b0;
            wr_sel      <= 1'b0;
            wr_chan     <= 4'd0;
            wr_spectrum <= 2'd0;
            wr_word     <= 3'd0;
        end else if (is_desc) begin
            if (word_data[10]) begin
                writing <= 1'b1;
            end
            wr_chan     <= word_data[3:0];
            wr_spectrum <= 2'd0;
            wr_word     <= 3'd0;
        end else if (is_sample) begin
            wr_word <= beat_end ? 3'd0 : wr_word + 3'd1;
            if (beat_end) begin
                wr_chan <= wr_chan + 4'd1;
                if (wr_chan == 4'd15) begin
                    wr_spectrum <= wr_spectrum + 2'd1;
                end
            end
            if (block_end) begin
                writing <= 1'b0;
                wr_sel  <= !wr_sel;
            end
        end
    end

    // ------------------------------------------------------------------
    // Descriptor table, one gated clock an entry
    // ------------------------------------------------------------------

    for (genvar b = 0; b < 2; b++) begin : g_buffer
        for (genvar c = 0; c < 16; c++) begin : g_chan
            logic entry_clk;

            xeng_clock_gate u_gate (
                .clk         (clk),
                .enable      (is_desc && (wr_sel == 1'(b)) && (word_data[3:0] == 4'(c))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            logic [14:0] stored;

            always_ff @(posedge entry_clk) begin
                stored <= {word_data[23:12], word_data[9], word_data[8], word_data[4]};
            end

            assign desc[b][c] = stored;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                block_zero[b] <= 1'b0;
            end else if (is_desc && word_data[10] && (wr_sel == 1'(b))) begin
                block_zero[b] <= word_data[11];
            end
        end
    end

    assign rd_desc       = desc[rd_sel][rd_chan];
    assign rd_block_zero = block_zero[rd_sel];

    // ------------------------------------------------------------------
    // Buffer write, two words an entry
    // ------------------------------------------------------------------

    logic hold_clk;

    xeng_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (is_sample && !wr_word[0]),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        wr_hold <= word_data;
    end

    assign buf_we   = is_sample && wr_word[0];
    assign buf_sel  = wr_sel;
    assign buf_addr = {wr_chan, wr_spectrum, wr_word[2:1]};
    assign buf_data = {word_data, wr_hold};

    // ------------------------------------------------------------------
    // Buffer state
    // ------------------------------------------------------------------

    // A buffer is full from the end of its block until the loader has read it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (block_end && (wr_sel == 1'(b))) begin
                    full[b] <= 1'b1;
                end else if (release_valid && (rd_sel == 1'(b))) begin
                    full[b] <= 1'b0;
                end
            end
        end
    end

    // The next block goes to the other buffer while one is being written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free <= 1'b0;
        end else begin
            free <= writing ? !full[!wr_sel] : !full[wr_sel];
        end
    end

endmodule
