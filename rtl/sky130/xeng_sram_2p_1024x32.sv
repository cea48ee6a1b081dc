// ----------------------------------------------------------------------
// xeng_sram_2p_1024x32.sv
// Accumulate bank memory, two sky130 512x32 macros
// ----------------------------------------------------------------------

module xeng_sram_2p_1024x32 (
    input  logic        clk,
    input  logic        rd_en,
    input  logic [9:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        rd_take,
    input  logic        wr_en,
    input  logic [9:0]  wr_addr,
    input  logic [31:0] wr_data
);

    logic        rd_half;
    logic [31:0] rd_data_lo;
    logic [31:0] rd_data_hi;

    always_ff @(posedge clk) begin
        if (rd_en) begin
            rd_half <= rd_addr[9];
        end
    end

    assign rd_data = rd_half ? rd_data_hi : rd_data_lo;

    // Port 0 writes, port 1 reads
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_lo (
        .clk0   (clk),
        .csb0   (~(wr_en & ~wr_addr[9])),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (wr_addr[8:0]),
        .din0   (wr_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~(rd_en & ~rd_addr[9])),
        .addr1  (rd_addr[8:0]),
        .dout1  (rd_data_lo)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_hi (
        .clk0   (clk),
        .csb0   (~(wr_en & wr_addr[9])),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (wr_addr[8:0]),
        .din0   (wr_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~(rd_en & rd_addr[9])),
        .addr1  (rd_addr[8:0]),
        .dout1  (rd_data_hi)
    );

    // Simulation flags a load of read data on a cycle that follows no read.
    // Written from the cycle without a read, so the first clock edge, which
    // has no cycle before it, is never judged.
    assert property (@(posedge clk) !rd_en |=> !rd_take)
        else $error("%m: read data taken after a cycle without a read");

endmodule
