// ----------------------------------------------------------------------
// xeng_sram_2p_512x32.sv
// Tracker memory, one sky130 512x32 macro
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

    // Port 0 writes, port 1 reads
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (rd_data)
    );

    // Simulation flags a load of read data on a cycle that follows no read.
    // Written from the cycle without a read, so the first clock edge, which
    // has no cycle before it, is never judged.
    assert property (@(posedge clk) !rd_en |=> !rd_take)
        else $error("%m: read data taken after a cycle without a read");

endmodule
