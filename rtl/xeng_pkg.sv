// ----------------------------------------------------------------------
// xeng_pkg.sv
// Shared sizes of the correlator
// ----------------------------------------------------------------------

package xeng_pkg;

    // Multiply cells per partition, 6 or 8. Six gave 25,303 cells at first
    // synthesis against 27,225 with eight, the nearer to the 17,000 planned.
    localparam int CELLS  = 6;
    localparam int CAPMAX = (CELLS == 8) ? 5 : 3;

    // Chain word widths
    localparam int SMP_W = 32;
    localparam int EXP_W = 57;

endpackage
