// ============================================================================
// ebr.v
// Block RAM whose read port feeds its own write port
// ============================================================================

module ebr (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire q
);

    reg  [3:0] address = 4'd0;
    wire [1:0] read;
    reg        read_q = 1'b0;

    always @(posedge clk) address <= address + {3'd0, a};

    DP16KD #(
        .DATA_WIDTH_A ( 9),
        .DATA_WIDTH_B ( 9),
        .REGMODE_A    ("NOREG"),
        .REGMODE_B    ("NOREG"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .CSDECODE_A   ("0b000"),
        .CSDECODE_B   ("0b000"),
        .GSR          ("DISABLED")
    ) u_ram (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA3(address[0]), .ADA4(address[1]), .ADA5(address[2]), .ADA6(address[3]),
        .DIA0(read[0]), .DIA1(b),
        .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB3(address[3]), .ADB4(address[2]), .ADB5(address[1]), .ADB6(address[0]),
        .DOB0(read[0]), .DOB1(read[1])
    );

    always @(posedge clk) read_q <= read[1];

    assign q = read_q;

endmodule
