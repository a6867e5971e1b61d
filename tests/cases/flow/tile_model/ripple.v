// ============================================================================
// ripple.v
// Register pair on a clock divided by a register
// ============================================================================

module ripple (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire q
);

    reg divided = 1'b0, first = 1'b0, second = 1'b0;

    always @(posedge clk) divided <= ~divided;

    always @(posedge divided) begin
        first  <= a;
        second <= first;
    end

    assign q = second ^ b;

endmodule
