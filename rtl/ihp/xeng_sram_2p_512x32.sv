// ----------------------------------------------------------------------
// xeng_sram_2p_512x32.sv
// Tracker memory, IHP two-port macro
// ----------------------------------------------------------------------

module xeng_sram_2p_512x32 (
    input  logic        clk,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        rd_take,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data
);

    // Port A reads, port B writes; delay pins tied high as the datasheet asks
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (rd_en),
        .A_WEN       (1'b0),
        .A_REN       (rd_en),
        .A_ADDR      (rd_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (rd_data),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (wr_en),
        .B_WEN       (wr_en),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wr_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Simulation flags a load of read data on a cycle that follows no read.
    // Written from the cycle without a read, so the first clock edge, which
    // has no cycle before it, is never judged.
    assert property (@(posedge clk) !rd_en |=> !rd_take)
        else $error("%m: read data taken after a cycle without a read");

endmodule
