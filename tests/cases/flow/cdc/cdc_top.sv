// ============================================================================
// cdc_top.sv
// Crossing check test design on the crossing library
// ============================================================================

module cdc_top (
    input  logic link_clk,
    input  logic link_pin,
    input  logic proc_clk,
    input  logic tx_clk,
    input  logic ctrl_clk,
    input  logic arst,
    input  logic data,
    output logic fifo_out,
    output logic reply_out,
    output logic desc_out,
    output logic gear_out,
    output logic plant_out
);

    // ---------------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------------

    logic ctrl_rst, proc_rst, link_rst, tx_rst;
    logic link_sclk, link_hold;

    rdp_reset_sync u_ctrl_rst (.clk(ctrl_clk), .arst(arst), .rst(ctrl_rst));
    rdp_reset_sync u_proc_rst (.clk(proc_clk), .arst(ctrl_rst), .rst(proc_rst));
    rdp_reset_sync u_link_rst (.clk(link_sclk), .arst(ctrl_rst | link_hold), .rst(link_rst));
    rdp_reset_sync u_tx_rst (.clk(tx_clk), .arst(ctrl_rst), .rst(tx_rst));

    // ---------------------------------------------------------------------------
    // Edge clock, divider and gearing
    // ---------------------------------------------------------------------------

    logic       link_eclk, eclk_stop, gear_rst;
    logic [3:0] gear_q;
    logic [2:0] activity_count;

    ECLKSYNCB u_eclksync (.ECLKI(link_clk), .STOP(eclk_stop), .ECLKO(link_eclk));

    CLKDIVF #(
        .DIV ("2.0")
    ) u_clkdiv (
        .CLKI    (link_eclk),
        .RST     (gear_rst),
        .ALIGNWD (1'b0),
        .CDIVX   (link_sclk)
    );

    IDDRX2F u_iddr (
        .D       (link_pin),
        .SCLK    (link_sclk),
        .ECLK    (link_eclk),
        .RST     (gear_rst),
        .ALIGNWD (1'b0),
        .Q0      (gear_q[3]),
        .Q1      (gear_q[2]),
        .Q2      (gear_q[1]),
        .Q3      (gear_q[0])
    );

    always_ff @(posedge link_sclk)
        activity_count <= activity_count + 3'd1;

    always_ff @(posedge link_sclk)
        gear_out <= ^gear_q;

    /* verilator lint_off PINCONNECTEMPTY */
    rdp_link_restart u_restart (
        .clk            (proc_clk),
        .rst            (proc_rst),
        .cfg_rst        (proc_rst),
        .activity       (activity_count[2]),
        .realign        (1'b0),
        .soft_reset     (1'b0),
        .link_hold      (link_hold),
        .eclk_stop      (eclk_stop),
        .gear_rst       (gear_rst),
        .link_run       (),
        .restart_begin  (),
        .restart_toggle (),
        .alive          ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ---------------------------------------------------------------------------
    // Link to proc FIFO
    // ---------------------------------------------------------------------------

    logic [7:0]   count;
    logic [143:0] rdata;
    logic         rvalid;

    always_ff @(posedge link_sclk or posedge link_rst)
        if (link_rst)
            count <= '0;
        else
            count <= count + 8'd1;

    /* verilator lint_off PINCONNECTEMPTY */
    rdp_link_fifo u_fifo (
        .wclk   (link_sclk),
        .wrst   (link_rst),
        .we     (count[0]),
        .wdata  ({18{count}}),
        .wused  (),
        .rclk   (proc_clk),
        .rrst   (proc_rst),
        .ren    (1'b1),
        .rvalid (rvalid),
        .rdata  (rdata)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge proc_clk)
        fifo_out <= rvalid && ^rdata;

    // ---------------------------------------------------------------------------
    // proc to ctrl handshake
    // ---------------------------------------------------------------------------

    logic [7:0] sample;
    logic       ready, delivered;
    logic [7:0] reply;

    // shifted in every cycle, so that no bit equals a held data bit and
    // synthesis keeps both registers
    always_ff @(posedge proc_clk)
        sample <= {sample[6:0], data};

    /* verilator lint_off PINCONNECTEMPTY */
    rdp_handshake #(
        .WIDTH (8)
    ) u_reply (
        .src_clk     (proc_clk),
        .src_rst     (proc_rst),
        .src_valid   (1'b1),
        .src_ready   (ready),
        .src_data    (sample),
        .dst_clk     (ctrl_clk),
        .dst_rst     (ctrl_rst),
        .dst_valid   (delivered),
        .dst_dropped (),
        .dst_data    (reply)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge ctrl_clk)
        reply_out <= delivered && ^reply;

    // ---------------------------------------------------------------------------
    // Hand-written descriptor handshake, proc to eth_tx
    // ---------------------------------------------------------------------------

    logic       desc_req, desc_seq, desc_map;
    logic [7:0] desc_held;
    logic       desc_ack, desc_ack_proc, req_tx;
    logic [7:0] desc_tx;
    logic       map_tx, seq_tx;

    rdp_sync_bit u_ack_sync (.clk(proc_clk), .rst(proc_rst), .d(desc_ack), .q(desc_ack_proc));

    always_ff @(posedge proc_clk or posedge proc_rst) begin
        if (proc_rst) begin
            desc_req  <= 1'b0;
            desc_seq  <= 1'b0;
            desc_map  <= 1'b0;
            desc_held <= '0;
        end else if (!desc_req && !desc_ack_proc) begin
            desc_req  <= 1'b1;
            desc_seq  <= !desc_seq;
            desc_map  <= data;
            desc_held <= sample;
        end else if (desc_req && desc_ack_proc) begin
            desc_req  <= 1'b0;
        end
    end

    rdp_sync_bit u_req_sync (.clk(tx_clk), .rst(tx_rst), .d(desc_req), .q(req_tx));

    always_ff @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst) begin
            desc_ack <= 1'b0;
            desc_tx  <= '0;
            map_tx   <= 1'b0;
            seq_tx   <= 1'b0;
        end else if (req_tx && !desc_ack) begin
            desc_ack <= 1'b1;
            desc_tx  <= desc_held;
            map_tx   <= desc_map;
            seq_tx   <= desc_seq;
        end else if (!req_tx) begin
            desc_ack <= 1'b0;
        end
    end

    always_ff @(posedge tx_clk)
        desc_out <= ^{desc_tx, map_tx, seq_tx};

    // ---------------------------------------------------------------------------
    // Planted fault
    // ---------------------------------------------------------------------------

`ifdef PLANT_UNSYNCHRONIZED
    // proc sample read straight into ctrl
    always_ff @(posedge ctrl_clk)
        plant_out <= sample[7];
`else
    always_ff @(posedge ctrl_clk)
        plant_out <= reply[7];
`endif

endmodule
