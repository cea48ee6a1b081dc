// ----------------------------------------------------------------------
// xeng_auto_queue.sv
// Autocorrelation export FIFO and link sender
// ----------------------------------------------------------------------

module xeng_auto_queue #(
    parameter int CREDITS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push_header,
    input  logic [17:0] header,
    input  logic        push_pair,
    input  logic [31:0] pair_low,
    input  logic [31:0] pair_high,
    output logic        link_valid,
    output logic [31:0] link_data,
    input  logic        link_credit,
    output logic        group_done,
    output logic        empty
);

    localparam int CREDIT_W = $clog2(CREDITS + 1);

    // ==================================================================
    // Storage: two groups of eight pairs and their headers
    // ==================================================================

    logic [63:0] pair_entry [16];
    // Packed, since each entry loads on a gated clock of its own
    logic [1:0][17:0] header_entry;
    logic [3:0]  pair_wr;
    logic [3:0]  pair_rd;
    logic [4:0]  pair_count;
    logic        header_wr;
    logic        header_rd;
    logic [1:0]  header_count;

    for (genvar i = 0; i < 16; i++) begin : g_pair
        logic pair_clk;

        xeng_clock_gate u_gate (
            .clk         (clk),
            .enable      (push_pair && (pair_wr == 4'(i))),
            .test_enable (scan_en),
            .gated_clk   (pair_clk)
        );

        logic [63:0] value;

        always_ff @(posedge pair_clk) begin
            value <= {pair_high, pair_low};
        end

        assign pair_entry[i] = value;
    end

    // One gated clock a header entry
    for (genvar e = 0; e < 2; e++) begin : g_header
        logic header_clk;

        xeng_clock_gate u_gate (
            .clk         (clk),
            .enable      (push_header && (header_wr == 1'(e))),
            .test_enable (scan_en),
            .gated_clk   (header_clk)
        );

        always_ff @(posedge header_clk) begin
            header_entry[e] <= header;
        end
    end

    // ==================================================================
    // Sender: header word, then low and high word of each pair
    // ==================================================================

    logic                active;
    logic [3:0]          value_index;
    logic [CREDIT_W-1:0] credits;
    logic                send;
    logic                send_header;
    logic                pop_pair;
    logic                last_value;
    logic [31:0]         value_word;

    assign send_header = !active && (header_count != 2'd0);
    assign send        = (credits != '0) && (send_header || (active && (pair_count != 5'd0)));
    assign last_value  = (value_index == 4'd15);
    assign pop_pair    = send && active && value_index[0];
    assign value_word  = value_index[0] ? pair_entry[pair_rd][63:32] : pair_entry[pair_rd][31:0];

    logic link_clk;

    xeng_clock_gate u_link_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
        link_data <= send_header ? {14'd0, header_entry[header_rd]} : value_word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_wr      <= '0;
            pair_rd      <= '0;
            pair_count   <= '0;
            header_wr    <= 1'b0;
            header_rd    <= 1'b0;
            header_count <= '0;
            active       <= 1'b0;
            value_index  <= '0;
            credits      <= CREDIT_W'(CREDITS);
            link_valid   <= 1'b0;
            group_done   <= 1'b0;
        end else begin
            if (push_pair) begin
                pair_wr <= pair_wr + 1'b1;
            end
            if (pop_pair) begin
                pair_rd <= pair_rd + 1'b1;
            end
            pair_count <= pair_count + 5'(push_pair) - 5'(pop_pair);

            if (push_header) begin
                header_wr <= ~header_wr;
            end
            if (send && send_header) begin
                header_rd <= ~header_rd;
            end
            header_count <= header_count + 2'(push_header) - 2'(send && send_header);

            if (send && send_header) begin
                active      <= 1'b1;
                value_index <= '0;
            end else if (send) begin
                value_index <= value_index + 1'b1;
                if (last_value) begin
                    active <= 1'b0;
                end
            end

            credits    <= credits - CREDIT_W'(send) + CREDIT_W'(link_credit);
            link_valid <= send;
            group_done <= send && active && last_value;
        end
    end

    assign empty = !active && (header_count == 2'd0) && (credits == CREDIT_W'(CREDITS))
                && !link_valid;

endmodule
