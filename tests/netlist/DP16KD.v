// ============================================================================
// DP16KD.v
// DP16KD block RAM in the modes Yosys maps to
// ============================================================================

// Yosys declares DP16KD without behaviour. Three configurations are
// modelled, the ones Yosys writes for inferred RAMs: 36-bit pseudo dual port
// (write on A, read on B, bits 17..0 on DOA and 35..18 on DOB), 18-bit true
// dual port, and 1-bit true dual port on DI0 and DO0, whose contents must
// start at zero because their place in the INITVAL words is not modelled.
// Each port may use its output register (REGMODE OUTREG), which powers up
// at zero. Any other configuration stops the simulation.

`timescale 1ns/1ps

module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";
    parameter GSR                 = "ENABLED";
    parameter INIT_DATA           = "STATIC";

    parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
                      INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
                      INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
                      INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
                      INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
                      INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
                      INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
                      INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
                      INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
                      INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
                      INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
                      INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
                      INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
                      INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
                      INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
                      INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

    // ------------------------------------------------------------------------
    // Configuration check
    // ------------------------------------------------------------------------

    localparam WIDE = DATA_WIDTH_A == 36;
    localparam BIT  = DATA_WIDTH_A == 1;

    initial begin
        if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) || (DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18)
              || (DATA_WIDTH_A == 1 && DATA_WIDTH_B == 1)))
            $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (BIT && (WRITEMODE_A != "READBEFOREWRITE" || WRITEMODE_B != "READBEFOREWRITE"))
            $fatal(1, "DP16KD %m: 1-bit mode only with READBEFOREWRITE on both ports");
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD %m: REGMODE %s and %s not modelled", REGMODE_A, REGMODE_B);
        if (WIDE && REGMODE_A != REGMODE_B)
            $fatal(1, "DP16KD %m: 36-bit mode with one output register not modelled");
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD %m: chip select decode not modelled");
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD %m: inverted clocks not modelled");
        if (DATA_WIDTH_A == 18 && (WRITEMODE_A != "READBEFOREWRITE" || WRITEMODE_B != "READBEFOREWRITE"))
            $fatal(1, "DP16KD %m: 18-bit mode only with READBEFOREWRITE on both ports");
    end

    // ------------------------------------------------------------------------
    // Array and initial contents
    // ------------------------------------------------------------------------

    // Sixteen 20-bit slots per INITVAL, 18 data bits each, in 18-bit halves
    // of the array
    localparam [20479:0] INIT_ALL = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    reg [17:0] memory [0:1023];
    reg        bits   [0:16383];

    integer slot;
    initial begin
        if (BIT && INIT_ALL != 0)
            $fatal(1, "DP16KD %m: initial contents in 1-bit mode not modelled");
        for (slot = 0; slot < 1024; slot = slot + 1)
            memory[slot] = INIT_ALL[slot * 20 +: 18];
        for (slot = 0; slot < 16384; slot = slot + 1)
            bits[slot] = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                             ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                             ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        select_a = !CSA2 && !CSA1 && !CSA0;
    wire        select_b = !CSB2 && !CSB1 && !CSB0;

    reg [17:0] latch_a = 18'd0;
    reg [17:0] latch_b = 18'd0;

    // Byte lane write, unknown enables spoil the lane. The write lands after
    // every read of the same edge, so a read of the written word sees its
    // old contents.
    task write_lane(input [9:0] word, input integer lane, input [8:0] value, input enable);
        if (enable === 1'b1)
            memory[word][lane * 9 +: 9] <= value;
        else if (enable !== 1'b0)
            memory[word][lane * 9 +: 9] <= 9'bx;
    endtask

    // 36-bit mode: word in AD13..AD5, byte enables on ADA3..ADA0, write data
    // {DIB, DIA}, read data {DOB, DOA}
    // 1-bit mode: address on AD13..AD0, data on DI0 and DO0, the old bit read
    task write_bit(input [13:0] address, input value, input enable);
        if (enable === 1'b1)
            bits[address] <= value;
        else if (enable !== 1'b0)
            bits[address] <= 1'bx;
    endtask

    always @(posedge CLKA)
        if (CEA === 1'b1 && select_a) begin
            if (BIT) begin
                latch_a <= {17'd0, bits[address_a]};
                write_bit(address_a, DIA0, WEA);
            end else if (WIDE) begin
                if (WEA === 1'b1) begin
                    write_lane({address_a[13:5], 1'b0}, 0, data_a[8:0], ADA0);
                    write_lane({address_a[13:5], 1'b0}, 1, data_a[17:9], ADA1);
                    write_lane({address_a[13:5], 1'b1}, 0, data_b[8:0], ADA2);
                    write_lane({address_a[13:5], 1'b1}, 1, data_b[17:9], ADA3);
                end
            end else begin
                latch_a <= memory[address_a[13:4]];
                if (WEA === 1'b1) begin
                    write_lane(address_a[13:4], 0, data_a[8:0], ADA0);
                    write_lane(address_a[13:4], 1, data_a[17:9], ADA1);
                end
            end
        end

    always @(posedge CLKB or posedge RSTB)
        if (RSTB === 1'b1) begin
            latch_a <= WIDE ? 18'd0 : latch_a;
            latch_b <= 18'd0;
        end else if (CEB === 1'b1 && select_b) begin
            if (BIT) begin
                latch_b <= {17'd0, bits[address_b]};
                write_bit(address_b, DIB0, WEB);
            end else if (WIDE) begin
                latch_a <= memory[{address_b[13:5], 1'b0}];
                latch_b <= memory[{address_b[13:5], 1'b1}];
            end else begin
                latch_b <= memory[address_b[13:4]];
                if (WEB === 1'b1) begin
                    write_lane(address_b[13:4], 0, data_b[8:0], ADB0);
                    write_lane(address_b[13:4], 1, data_b[17:9], ADB1);
                end
            end
        end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    // OCE enables the register and RST clears it, synchronously or not as
    // RESETMODE says. At 36 bits both halves follow port B, so the simulation
    // stops unless OCEA is 1, RSTA is 0 and CLKA is CLKB, the only case in
    // which the choice of port cannot matter.
    localparam ASYNC = RESETMODE == "ASYNC";

    reg [17:0] output_a = 18'd0;
    reg [17:0] output_b = 18'd0;

    wire clear_a = ASYNC && RSTA === 1'b1;
    wire clear_b = ASYNC && RSTB === 1'b1;

    always @(posedge CLKA or posedge clear_a)
        if (!WIDE && REGMODE_A == "OUTREG") begin
            if (RSTA === 1'b1)
                output_a <= 18'd0;
            else if (RSTA !== 1'b0 || (OCEA !== 1'b0 && OCEA !== 1'b1))
                output_a <= 18'bx;
            else if (OCEA === 1'b1)
                output_a <= latch_a;
        end

    always @(posedge CLKB or posedge clear_b)
        if (REGMODE_B == "OUTREG") begin
            if (RSTB === 1'b1) begin
                output_b <= 18'd0;
                if (WIDE)
                    output_a <= 18'd0;
            end else if (RSTB !== 1'b0 || (OCEB !== 1'b0 && OCEB !== 1'b1)) begin
                output_b <= 18'bx;
                if (WIDE)
                    output_a <= 18'bx;
            end else begin
                if (WIDE && (OCEA !== 1'b1 || RSTA !== 1'b0 || CLKA !== CLKB))
                    $fatal(1, "DP16KD %m: 36-bit output register with OCEA, RSTA or CLKA apart from port B");
                if (OCEB === 1'b1) begin
                    output_b <= latch_b;
                    if (WIDE)
                        output_a <= latch_a;
                end
            end
        end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? output_a : latch_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? output_b : latch_b;

endmodule
