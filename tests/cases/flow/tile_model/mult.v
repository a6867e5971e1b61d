// ============================================================================
// mult.v
// Multiplier with input and output registers on CLK0
// ============================================================================

module mult (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire q
);

    reg  [3:0] shift = 4'd0;
    wire [7:0] product;
    reg        parity = 1'b0;

    always @(posedge clk) shift <= {shift[2:0], a};

    MULT18X18D #(
        .REG_INPUTA_CLK ("CLK0"),
        .REG_INPUTB_CLK ("CLK0"),
        .REG_OUTPUT_CLK ("CLK0"),
        .GSR            ("DISABLED"),
        .RESETMODE      ("SYNC")
    ) u_mult (
        .A0(shift[0]), .A1(shift[1]), .A2(shift[2]), .A3(shift[3]),
        .B0(shift[3]), .B1(shift[2]), .B2(shift[1]), .B3(b),
        .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
        .P0(product[0]), .P1(product[1]), .P2(product[2]), .P3(product[3]),
        .P4(product[4]), .P5(product[5]), .P6(product[6]), .P7(product[7])
    );

    always @(posedge clk) parity <= ^product;

    assign q = parity;

endmodule
