// ----------------------------------------------------------------------
// xeng_sync.sv
// Two-stage synchronizer
// ----------------------------------------------------------------------

// With RESETTABLE at 0 the stages have no reset and keep sampling through
// a reset of their own clock's domain, so from the release on they show
// the source's value. Every reset lasts at least 4 cycles of a running
// clock, which refills both stages.
module xeng_sync #(
    parameter logic RESET_VALUE = 1'b0,
    parameter bit   RESETTABLE  = 1'b1
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic stage1;

    if (RESETTABLE) begin : g_reset
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stage1 <= RESET_VALUE;
                q      <= RESET_VALUE;
            end else begin
                stage1 <= d;
                q      <= stage1;
            end
        end
    end else begin : g_free
        always_ff @(posedge clk) begin
            stage1 <= d;
            q      <= stage1;
        end
    end

endmodule
