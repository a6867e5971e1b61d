// ============================================================================
// iddr.v
// Input DDR register into two slice registers
// ============================================================================

module iddr (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire q
);

    wire rise, fall;
    reg  rise_q = 1'b0, fall_q = 1'b0;

    IDDRX1F #(.GSR("DISABLED")) u_iddr (.D(a), .SCLK(clk), .RST(1'b0), .Q0(rise), .Q1(fall));

    always @(posedge clk) begin
        rise_q <= rise;
        fall_q <= fall;
    end

    assign q = rise_q ^ fall_q ^ b;

endmodule
