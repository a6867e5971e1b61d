// ============================================================================
// engine_stub.sv
// Register-only engine for the shell comparison
// ============================================================================

// Every output is a kept register that takes a fixed value at a reset and
// starts at its complement, so synthesis cannot fold it into a constant. The
// geometry is that of neither variant. Every input ends in a kept register.
module rdp_engine (
    input  logic            clk,
    input  logic            rst,
    input  logic            cfg_rst,

    // Geometry
    output logic [1:0]      geom_variant,
    output logic [1:0]      geom_ntx,
    output logic [6:0]      geom_nd,
    output logic [7:0]      geom_nr,
    output logic [7:0]      geom_nc,
    output logic [12:0]     geom_map_words,

    // Pass control
    input  logic            fill_start,
    input  logic            pass_start,
    output logic            pass_done,
    output logic [15:0]     cell_count,
    output logic [15:0]     sat_count,

    // Cube
    output logic [12:0]     cube_raddr,
    input  logic [255:0]    cube_rdata,
    output logic [12:0]     cube_waddr,
    output logic [7:0]      cube_we,
    output logic [255:0]    cube_wdata,

    // Map, cell list and cell vectors
    output logic            map_we,
    output logic [12:0]     map_addr,
    output logic [15:0]     map_data,
    output logic            cell_we,
    output logic [7:0]      cell_addr,
    output logic [35:0]     cell_data,
    output logic            cvec_we,
    output logic [9:0]      cvec_addr,
    output logic [127:0]    cvec_data,

    // Engine register window
    input  logic [9:0]      reg_addr,
    input  logic [31:0]     reg_wdata,
    input  logic            reg_write,
    input  logic            reg_read,
    output logic            reg_done,
    output logic [31:0]     reg_rdata,
    output logic            reg_error
);

    // ---------------------------------------------------------------------------
    // Output values
    // ---------------------------------------------------------------------------

    // Forward is 1, 2, 32, 192, 64 and 6,144, proximity 2, 3, 64, 64, 192
    // and 4,096
    localparam logic [1:0]   VARIANT   = 2'd3;
    localparam logic [1:0]   NTX       = 2'd1;
    localparam logic [6:0]   ND        = 7'd16;
    localparam logic [7:0]   NR        = 8'd32;
    localparam logic [7:0]   NC        = 8'd16;
    localparam logic [12:0]  MAP_WORDS = 13'd512;

    localparam logic [255:0] PATTERN   = {64{4'b1010}};

    localparam int OUTPUT_BITS = 2 + 2 + 7 + 8 + 8 + 13 + 1 + 16 + 16 + 13 + 13 + 8 + 256 + 1 + 13 + 16
                                 + 1 + 8 + 36 + 1 + 10 + 128 + 1 + 32 + 1;

    localparam logic [OUTPUT_BITS-1:0] VALUE = {
        VARIANT, NTX, ND, NR, NC, MAP_WORDS,
        1'b1, PATTERN[15:0], PATTERN[16:1],
        PATTERN[12:0], PATTERN[13:1], 8'hFF, PATTERN,
        1'b1, PATTERN[12:0], PATTERN[15:0],
        1'b1, PATTERN[7:0], PATTERN[35:0],
        1'b1, PATTERN[9:0], PATTERN[127:0],
        1'b1, PATTERN[31:0], 1'b1
    };

    // ---------------------------------------------------------------------------
    // Output registers
    // ---------------------------------------------------------------------------

    /* verilator lint_off PROCASSINIT */
    (* keep *) logic [OUTPUT_BITS-1:0] outputs = ~VALUE;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst || cfg_rst)
            outputs <= VALUE;
    end

    assign {geom_variant, geom_ntx, geom_nd, geom_nr, geom_nc, geom_map_words,
            pass_done, cell_count, sat_count,
            cube_raddr, cube_waddr, cube_we, cube_wdata,
            map_we, map_addr, map_data,
            cell_we, cell_addr, cell_data,
            cvec_we, cvec_addr, cvec_data,
            reg_done, reg_rdata, reg_error} = outputs;

    // ---------------------------------------------------------------------------
    // Input registers
    // ---------------------------------------------------------------------------

    (* keep *) logic [255:0] cube_rdata_q;
    (* keep *) logic [43:0]  reg_request_q;
    (* keep *) logic [1:0]   frame_control_q;

    (* keep *)
    always_ff @(posedge clk) begin
        cube_rdata_q    <= cube_rdata;
        reg_request_q   <= {reg_addr, reg_wdata, reg_write, reg_read};
        frame_control_q <= {fill_start, pass_start};
    end

endmodule
