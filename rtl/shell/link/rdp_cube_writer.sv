// ============================================================================
// rdp_cube_writer.sv
// Cube writer and cube port ownership
// ============================================================================

module rdp_cube_writer (
    input  logic         clk,
    input  logic         rst,

    // scheduler
    input  logic         port_fill,
    input  logic         port_engine,
    input  logic         fill_start,
    input  logic         sample_we,
    input  logic [127:0] sample_data,

    // engine ports
    input  logic [12:0]  engine_waddr,
    input  logic [7:0]   engine_we,
    input  logic [255:0] engine_wdata,

    // cube ports
    output logic [12:0]  cube_waddr,
    output logic [7:0]   cube_we,
    output logic [255:0] cube_wdata
);

    // ---------------------------------------------------------------------------
    // Running sample count
    // ---------------------------------------------------------------------------

    // count = c N_r + r, so bit 0 is the range bin parity and the rest is the
    // cube address of every variant
    logic [13:0]  count, count_base;
    logic [12:0]  fill_addr;
    logic [7:0]   fill_we;
    logic [255:0] fill_data;

    assign count_base = fill_start ? 14'd0 : count;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            count     <= '0;
            fill_addr <= '0;
            fill_we   <= '0;
            fill_data <= '0;
        end else begin
            count   <= count_base;
            fill_we <= '0;
            if (sample_we) begin
                count     <= count_base + 14'd1;
                fill_addr <= count_base[13:1];
                fill_we   <= count_base[0] ? 8'hF0 : 8'h0F;
                fill_data <= {sample_data, sample_data};
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Engine write port
    // ---------------------------------------------------------------------------

    // A plain register stage takes the engine's write port, so every engine
    // write lands one cycle later than it is presented
    logic [12:0]  engine_waddr_q;
    logic [7:0]   engine_we_q;
    logic [255:0] engine_wdata_q;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            engine_we_q <= '0;
        else
            engine_we_q <= engine_we;
    end

    always_ff @(posedge clk) begin
        engine_waddr_q <= engine_waddr;
        engine_wdata_q <= engine_wdata;
    end

    // ---------------------------------------------------------------------------
    // Port multiplexer
    // ---------------------------------------------------------------------------

    // The engine's writes count from the second cycle after pass_start, the
    // first in which the input register can hold a write that follows the
    // pulse. Its reads are enabled in the cube itself.
    always_comb begin
        cube_waddr = port_fill ? fill_addr : engine_waddr_q;
        cube_wdata = port_fill ? fill_data : engine_wdata_q;
        cube_we    = port_fill ? fill_we : port_engine ? engine_we_q : 8'd0;
    end

endmodule
