// ----------------------------------------------------------------------
// xeng_pkg.sv
// Shared sizes of the correlator
// ----------------------------------------------------------------------

package xeng_pkg;

    // Multiply cells per partition, 6 or 8, chosen at build time by the
    // define XENG_CELLS. Six gave 25,303 cells at first synthesis against
    // 27,225 with eight, the nearer to the 17,000 planned, and stays the
    // default: the released design. Eight is the derivative.
`ifdef XENG_CELLS
    localparam int CELLS  = `XENG_CELLS;
`else
    localparam int CELLS  = 6;
`endif
    localparam int CAPMAX = (CELLS == 8) ? 5 : 3;

    // Chain word widths
    localparam int SMP_W = 32;
    localparam int EXP_W = 57;

endpackage
