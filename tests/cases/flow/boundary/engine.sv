// ============================================================================
// engine.sv
// Small engine with registered outputs
// ============================================================================

module rdp_engine (
    input  logic       clk,
    input  logic       rst,
    input  logic       cfg_rst,
    input  logic       fill_start,
    output logic       pass_done,
    output logic [1:0] count
);

    logic [1:0] state;

    always_ff @(posedge clk) begin
        if (rst || cfg_rst)
            state <= '0;
        else if (fill_start)
            state <= state + 2'd1;
    end

    always_ff @(posedge clk)
        pass_done <= state == 2'd3;

    always_ff @(posedge clk)
        count <= state;

endmodule
