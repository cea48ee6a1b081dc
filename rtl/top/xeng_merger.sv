// ----------------------------------------------------------------------
// xeng_merger.sv
// Export chains and autocorrelations onto the output
// ----------------------------------------------------------------------

module xeng_merger (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        auto_valid,
    input  logic [31:0] auto_data,
    output logic        auto_credit,

    input  logic        north_valid,
    output logic        north_ready,
    input  logic [56:0] north_data,
    input  logic        south_valid,
    output logic        south_ready,
    input  logic [56:0] south_data,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [63:0] out_data,

    output logic        empty
);

    localparam logic [31:0] SATURATED = {14'h2000, 14'h2000, 4'hf};

    // ==================================================================
    // Inputs
    // ==================================================================

    logic        rx_pop;
    logic [31:0] rx_data;
    logic        rx_empty;

    xeng_fifo #(
        .WIDTH (32),
        .DEPTH (4)
    ) u_auto_rx (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (auto_valid),
        .push_data (auto_data),
        .pop       (rx_pop),
        .pop_data  (rx_data),
        .empty     (rx_empty),
        .full      ()
    );

    logic        north_head_valid;
    logic        north_pop;
    logic [56:0] north_head;
    logic        south_head_valid;
    logic        south_pop;
    logic [56:0] south_head;

    xeng_skid #(
        .WIDTH (57)
    ) u_north_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (north_valid),
        .in_ready  (north_ready),
        .in_data   (north_data),
        .out_valid (north_head_valid),
        .out_ready (north_pop),
        .out_data  (north_head)
    );

    xeng_skid #(
        .WIDTH (57)
    ) u_south_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (south_valid),
        .in_ready  (south_ready),
        .in_data   (south_data),
        .out_valid (south_head_valid),
        .out_ready (south_pop),
        .out_data  (south_head)
    );

    // ==================================================================
    // Autocorrelation group header
    // ==================================================================

    logic [4:0] auto_index;
    logic [5:0] header_chan;
    logic       header_mode;
    logic [2:0] header_gain;
    logic [7:0] header_seq;
    logic       rx_is_header;
    logic [3:0] value_index;
    logic [3:0] auto_path;

    assign rx_is_header = (auto_index == 5'd0);
    assign value_index  = 4'(auto_index - 5'd1);

    // Pairs arrive as path j, then path j + 8
    assign auto_path = {value_index[0], value_index[3:1]};

    // ==================================================================
    // Arbitration
    // ==================================================================

    logic        out_fifo_full;
    logic        write;
    logic [63:0] write_word;
    logic        grant_auto;
    logic        grant_north;
    logic        grant_south;
    logic        prefer_south;

    always_comb begin
        grant_auto  = 1'b0;
        grant_north = 1'b0;
        grant_south = 1'b0;
        rx_pop      = 1'b0;
        if (!rx_empty && rx_is_header) begin
            rx_pop = 1'b1;
        end
        if (!out_fifo_full) begin
            if (!rx_empty && !rx_is_header) begin
                grant_auto = 1'b1;
                rx_pop     = 1'b1;
            end else if (north_head_valid && (!prefer_south || !south_head_valid)) begin
                grant_north = 1'b1;
            end else if (south_head_valid) begin
                grant_south = 1'b1;
            end
        end
    end

    assign north_pop = grant_north;
    assign south_pop = grant_south;
    assign write     = grant_auto || grant_north || grant_south;

    // ==================================================================
    // Output word
    // ==================================================================

    function automatic logic [63:0] cross_word(input logic [56:0] word, input logic south);
        logic [5:0] chan;
        chan = {word[43:40], south, !word[44]};
        return {4'd0, word[56:49], (word[31:0] == SATURATED), word[48:46], word[45],
                1'b0, chan, word[39:36], word[35:32], word[31:0]};
    endfunction

    always_comb begin
        if (grant_auto) begin
            write_word = {4'd0, header_seq, 1'b0, header_gain, header_mode, 1'b1, header_chan,
                          auto_path, auto_path, rx_data};
        end else if (grant_north) begin
            write_word = cross_word(north_head, 1'b0);
        end else begin
            write_word = cross_word(south_head, 1'b1);
        end
    end

    logic header_clk;

    xeng_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (rx_pop && rx_is_header),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
        header_chan <= rx_data[5:0];
        header_mode <= rx_data[6];
        header_gain <= rx_data[9:7];
        header_seq  <= rx_data[17:10];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            auto_index   <= '0;
            prefer_south <= 1'b0;
            auto_credit  <= 1'b0;
        end else begin
            if (rx_pop) begin
                auto_index <= (auto_index == 5'd16) ? 5'd0 : auto_index + 1'b1;
            end
            if (grant_north) begin
                prefer_south <= 1'b1;
            end else if (grant_south) begin
                prefer_south <= 1'b0;
            end
            auto_credit <= rx_pop;
        end
    end

    // ==================================================================
    // Output FIFO and port register
    // ==================================================================

    logic        out_fifo_empty;
    logic        out_fifo_pop;
    logic [63:0] out_fifo_data;

    xeng_fifo #(
        .WIDTH (64),
        .DEPTH (2)
    ) u_out_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (write),
        .push_data (write_word),
        .pop       (out_fifo_pop),
        .pop_data  (out_fifo_data),
        .empty     (out_fifo_empty),
        .full      (out_fifo_full)
    );

    assign out_fifo_pop = !out_fifo_empty && (!out_valid || out_ready);

    logic port_clk;

    xeng_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (out_fifo_pop),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        out_data <= out_fifo_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (out_fifo_pop) begin
            out_valid <= 1'b1;
        end else if (out_ready) begin
            out_valid <= 1'b0;
        end
    end

    assign empty = rx_empty && (auto_index == 5'd0) && !north_head_valid && !south_head_valid
                && out_fifo_empty && !out_valid;

endmodule
