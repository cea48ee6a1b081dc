// ----------------------------------------------------------------------
// xeng_schedule_pkg.sv
// Baseline schedule of the multiply cells
// ----------------------------------------------------------------------

package xeng_schedule_pkg;

    localparam int PATHS = 16;

    // Cell k works through groups g = 0 .. groups-1 of one channel. In group
    // g it multiplies path a_path of the fixed operand copy with position
    // b_pos of the rotated copy, which then holds path b_pos + rotation.

    function automatic int groups(input int cells);
        return 120 / cells;
    endfunction

    function automatic int rotation(input int cells, input int g);
        if (cells == 8) begin
            return (g < 14) ? g / 2 + 1 : 8;
        end
        return (g < 8) ? 1 : ((g < 16) ? 4 : 7);
    endfunction

    // Six cells: phases of three differences (1..3, 4..6) share one rotation,
    // and the last phase covers differences 7 and 8.
    function automatic int a_path(input int cells, input int k, input int g);
        int m;
        if (cells == 8) begin
            return (g < 14) ? 2 * k + g % 2 : k;
        end
        if (g < 16) begin
            m = 8 * k + g % 8;
            return m / 3;
        end
        m = 4 * k + g - 16;
        return (m < 16) ? m / 2 : m - 8;
    endfunction

    function automatic int b_pos(input int cells, input int k, input int g);
        int m;
        if (cells == 8) begin
            return a_path(cells, k, g);
        end
        if (g < 16) begin
            m = 8 * k + g % 8;
            return (m / 3 + m % 3) % PATHS;
        end
        m = 4 * k + g - 16;
        return (m < 16) ? m / 2 + m % 2 : m - 8;
    endfunction

    function automatic int b_path(input int cells, input int k, input int g);
        return (b_pos(cells, k, g) + rotation(cells, g)) % PATHS;
    endfunction

    // The product is formed as a conj(b); it is conjugated when a > b
    function automatic bit conjugate(input int cells, input int k, input int g);
        return a_path(cells, k, g) > b_path(cells, k, g);
    endfunction

    function automatic int first_path(input int cells, input int k, input int g);
        int a;
        int b;
        a = a_path(cells, k, g);
        b = b_path(cells, k, g);
        return (a < b) ? a : b;
    endfunction

    function automatic int second_path(input int cells, input int k, input int g);
        int a;
        int b;
        a = a_path(cells, k, g);
        b = b_path(cells, k, g);
        return (a < b) ? b : a;
    endfunction

    // Paths that cell k reads from either copy
    function automatic logic [PATHS-1:0] a_sources(input int cells, input int k);
        logic [PATHS-1:0] mask;
        mask = '0;
        for (int g = 0; g < groups(cells); g++) begin
            mask[a_path(cells, k, g)] = 1'b1;
        end
        return mask;
    endfunction

    function automatic logic [PATHS-1:0] b_sources(input int cells, input int k);
        logic [PATHS-1:0] mask;
        mask = '0;
        for (int g = 0; g < groups(cells); g++) begin
            mask[b_pos(cells, k, g)] = 1'b1;
        end
        return mask;
    endfunction

endpackage
