// ============================================================================
// outreg_timing.v
// Block RAMs with and without output registers for nextpnr
// ============================================================================

module outreg_timing (
    input         clk,
    input  [1:0]  address,
    input  [1:0]  data,
    input         write,
    output [1:0]  narrow_registered,
    output [1:0]  narrow_direct,
    output [3:0]  wide_registered
);

    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
             .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE")) narrow_outreg (
        .CLKA(clk), .CLKB(clk), .CEA(1'b1), .CEB(1'b1), .OCEA(1'b1), .OCEB(1'b1), .WEA(write), .WEB(1'b0),
        .RSTA(1'b0), .RSTB(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADA0(1'b1), .ADA1(1'b1), .ADA4(address[0]), .ADA5(address[1]), .ADB4(address[0]), .ADB5(address[1]),
        .DIA0(data[0]), .DIA1(data[1]), .DOB0(narrow_registered[0]), .DOB1(narrow_registered[1]));

    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"),
             .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE")) narrow_noreg (
        .CLKA(clk), .CLKB(clk), .CEA(1'b1), .CEB(1'b1), .OCEA(1'b1), .OCEB(1'b1), .WEA(write), .WEB(1'b0),
        .RSTA(1'b0), .RSTB(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADA0(1'b1), .ADA1(1'b1), .ADA4(address[0]), .ADA5(address[1]), .ADB4(address[0]), .ADB5(address[1]),
        .DIA0(data[0]), .DIA1(data[1]), .DOB0(narrow_direct[0]), .DOB1(narrow_direct[1]));

    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG")) wide_outreg (
        .CLKA(clk), .CLKB(clk), .CEA(1'b1), .CEB(1'b1), .OCEA(1'b1), .OCEB(1'b1), .WEA(1'b1), .WEB(1'b0),
        .RSTA(1'b0), .RSTB(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADA0(write), .ADA2(write), .ADA5(address[0]), .ADA6(address[1]), .ADB5(address[0]), .ADB6(address[1]),
        .DIA0(data[0]), .DIB0(data[1]), .DOA0(wide_registered[0]), .DOA1(wide_registered[1]),
        .DOB0(wide_registered[2]), .DOB1(wide_registered[3]));

endmodule
