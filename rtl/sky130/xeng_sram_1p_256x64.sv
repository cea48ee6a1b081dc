// ----------------------------------------------------------------------
// xeng_sram_1p_256x64.sv
// Sample buffer memory, two sky130 256x32 macros
// ----------------------------------------------------------------------

module xeng_sram_1p_256x64 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wr_data,
    output logic [63:0] rd_data,
    input  logic        rd_take
);

    // Both halves on port 0; port 1 unused
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_lo (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (4'hf),
        .addr0  (addr),
        .din0   (wr_data[31:0]),
        .dout0  (rd_data[31:0]),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  ()
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_hi (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (4'hf),
        .addr0  (addr),
        .din0   (wr_data[63:32]),
        .dout0  (rd_data[63:32]),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  ()
    );

    // Simulation flags a load of read data on a cycle that follows no read.
    // Written from the cycle without a read, so the first clock edge, which
    // has no cycle before it, is never judged.
    assert property (@(posedge clk) !(en && !we) |=> !rd_take)
        else $error("%m: read data taken after a cycle without a read");

endmodule
