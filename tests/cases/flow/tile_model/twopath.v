// ============================================================================
// twopath.v
// One endpoint fed from its own tile and another
// ============================================================================

module twopath (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire q
);

    wire near_q, far_q, both, sink_q;

    // Launch and capture share tile X116/Y5, the far launch sits two tiles to the right
    (* BEL = "X116/Y5/SLICEA.FF0" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"),
                 .SRMODE("LSR_OVER_CE")) u_near (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(a), .Q(near_q));

    (* BEL = "X118/Y5/SLICEA.FF0" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"),
                 .SRMODE("LSR_OVER_CE")) u_far (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(b), .Q(far_q));

    // The packer pairs the sink with the LUT on its DI, so both need a BEL
    (* keep, BEL = "X116/Y5/SLICEB.K0" *)
    LUT4 #(.INIT(16'h6666)) u_both (.A(near_q), .B(far_q), .C(1'b0), .D(1'b0), .Z(both));

    (* BEL = "X116/Y5/SLICEB.FF0" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"),
                 .SRMODE("LSR_OVER_CE")) u_sink (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(both), .Q(sink_q));

    assign q = sink_q;

endmodule
