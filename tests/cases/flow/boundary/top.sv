// ============================================================================
// top.sv
// Small shell with one register stage at each engine port
// ============================================================================

module rdp_top (
    input  logic       clk_in,
    input  logic       rst_in,
    input  logic       go,
    output logic [2:0] seen
);

    logic       proc_clk, proc_rst, cfg_rst;
    logic       fill_start, pass_done;
    logic [1:0] count;
    logic       pass_done_q;
    logic [1:0] count_q;

    DCCA u_buffer (.CLKI(clk_in), .CE(1'b1), .CLKO(proc_clk));

    always_ff @(posedge proc_clk) begin
        proc_rst <= rst_in;
        cfg_rst  <= rst_in;
    end

    (* keep *)
    always_ff @(posedge proc_clk)
        fill_start <= go;

    always_ff @(posedge proc_clk or posedge proc_rst) begin
        if (proc_rst)
            pass_done_q <= 1'b0;
        else
            pass_done_q <= pass_done;
    end

    always_ff @(posedge proc_clk)
        count_q <= count;

    always_ff @(posedge proc_clk)
        if (pass_done_q)
            seen <= {go, count_q};

    rdp_engine u_engine (
        .clk        (proc_clk),
        .rst        (proc_rst),
        .cfg_rst    (cfg_rst),
        .fill_start (fill_start),
        .pass_done  (pass_done),
        .count      (count)
    );

endmodule
