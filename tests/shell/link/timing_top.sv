// ============================================================================
// timing_top.sv
// Pinned placement harness for link path timing
// ============================================================================

// The gearing cells need real link pins, so the link path cannot be placed
// out of context. Every other port is fed from a scan register and captured
// into registers, so each path of the link path starts and ends at a flop.

module timing_top (
    input  logic       clk_ref,
    input  logic       rst_n,
    input  logic       spi_mosi,
    input  logic       link_clk,
    input  logic       link_frame,
    input  logic [3:0] link_data,
    output logic [1:0] led
);

    localparam int IN_BITS   = 351;
    localparam int PROC_BITS = 768;
    localparam int LINK_BITS = 256;

    logic proc_clk;
    logic ctrl_rst, proc_rst;

    assign proc_clk = clk_ref;
    assign ctrl_rst = !rst_n;

    rdp_reset_sync u_proc_rst (
        .clk  (proc_clk),
        .arst (ctrl_rst),
        .rst  (proc_rst)
    );

    // ---------------------------------------------------------------------------
    // Inputs from a scan register
    // ---------------------------------------------------------------------------

    logic [IN_BITS-1:0] scan;

    always_ff @(posedge proc_clk)
        scan <= {scan[IN_BITS-2:0], spi_mosi};

    // ---------------------------------------------------------------------------
    // Link path
    // ---------------------------------------------------------------------------

    logic         link_sclk, link_rst, link_alive;
    logic         fill_start, pass_start, desc_valid;
    logic [255:0] cube_rdata;
    logic [63:0]  desc_data;
    logic [31:0]  sched_status, frames_passed, frames_dropped, last_drop, pass_cycles;
    logic [31:0]  sat_count_last, cell_count_last, link_restarts, status_lost, link_gap;
    logic [31:0]  number_restarts;
    logic         frame_output_toggle, frame_dropped_toggle, link_restart_toggle;
    logic [31:0]  link_status, packets_ok, crc_errors, length_errors, header_errors, fifo_overflows;

    rdp_link_path u_link (
        .link_clk         (link_clk),
        .link_frame       (link_frame),
        .link_data        (link_data),
        .proc_clk         (proc_clk),
        .proc_rst         (proc_rst),
        .link_soft_reset  (scan[0]),
        .ctrl_rst_link    (ctrl_rst),
        .link_sclk        (link_sclk),
        .link_rst         (link_rst),
        .link_alive       (link_alive),
        .geom_ntx         (scan[2:1]),
        .geom_nd          (scan[9:3]),
        .geom_nr          (scan[17:10]),
        .geom_nc          (scan[25:18]),
        .fill_start       (fill_start),
        .pass_start       (pass_start),
        .pass_done        (scan[26]),
        .cell_count       (scan[42:27]),
        .sat_count        (scan[58:43]),
        .cube_raddr       (scan[71:59]),
        .cube_rdata       (cube_rdata),
        .cube_waddr       (scan[84:72]),
        .cube_we          (scan[92:85]),
        .cube_wdata       (scan[348:93]),
        .desc_valid       (desc_valid),
        .desc_ready       (scan[349]),
        .desc_data        (desc_data),
        .out_busy         (scan[350]),
        .sched_status     (sched_status),
        .frames_passed    (frames_passed),
        .frames_dropped   (frames_dropped),
        .last_drop        (last_drop),
        .pass_cycles      (pass_cycles),
        .sat_count_last   (sat_count_last),
        .cell_count_last  (cell_count_last),
        .link_restarts    (link_restarts),
        .status_lost      (status_lost),
        .link_gap         (link_gap),
        .number_restarts  (number_restarts),
        .frame_output_toggle  (frame_output_toggle),
        .frame_dropped_toggle (frame_dropped_toggle),
        .link_restart_toggle  (link_restart_toggle),
        .link_status      (link_status),
        .packets_ok       (packets_ok),
        .crc_errors       (crc_errors),
        .length_errors    (length_errors),
        .header_errors    (header_errors),
        .fifo_overflows   (fifo_overflows)
    );

    // ---------------------------------------------------------------------------
    // Output capture and folding
    // ---------------------------------------------------------------------------

    logic [PROC_BITS-1:0]    proc_capture;
    logic [PROC_BITS/4-1:0]  proc_fold_1;
    logic [PROC_BITS/16-1:0] proc_fold_2;
    logic [PROC_BITS/64-1:0] proc_fold_3;

    always_ff @(posedge proc_clk) begin
        proc_capture <= {89'd0, link_alive, fill_start, pass_start, desc_valid,
                         frame_output_toggle, frame_dropped_toggle, link_restart_toggle,
                         cube_rdata, desc_data,
                         sched_status, frames_passed, frames_dropped, last_drop, pass_cycles,
                         sat_count_last, cell_count_last, link_restarts, status_lost, link_gap,
                         number_restarts};
        for (int i = 0; i < PROC_BITS / 4; i++)
            proc_fold_1[i] <= ^proc_capture[4*i +: 4];
        for (int i = 0; i < PROC_BITS / 16; i++)
            proc_fold_2[i] <= ^proc_fold_1[4*i +: 4];
        for (int i = 0; i < PROC_BITS / 64; i++)
            proc_fold_3[i] <= ^proc_fold_2[4*i +: 4];
        led[0] <= ^proc_fold_3;
    end

    logic [LINK_BITS-1:0]    link_capture;
    logic [LINK_BITS/4-1:0]  link_fold_1;
    logic [LINK_BITS/16-1:0] link_fold_2;

    always_ff @(posedge link_sclk) begin
        link_capture <= {63'd0, link_rst, link_status, packets_ok, crc_errors,
                         length_errors, header_errors, fifo_overflows};
        for (int i = 0; i < LINK_BITS / 4; i++)
            link_fold_1[i] <= ^link_capture[4*i +: 4];
        for (int i = 0; i < LINK_BITS / 16; i++)
            link_fold_2[i] <= ^link_fold_1[4*i +: 4];
        led[1] <= ^link_fold_2;
    end

endmodule
