// ============================================================================
// rdp_link_path.sv
// Sensor link, cube and frame scheduler
// ============================================================================

module rdp_link_path (
    // link pins
    input  logic         link_clk,
    input  logic         link_frame,
    input  logic [3:0]   link_data,

    // proc domain
    input  logic         proc_clk,
    input  logic         proc_rst,
    input  logic         link_soft_reset,
    input  logic         ctrl_rst_link,
    output logic         link_sclk,
    output logic         link_rst,
    output logic         link_alive,

    // geometry from the engine's kept registers
    input  logic [1:0]   geom_ntx,
    input  logic [6:0]   geom_nd,
    input  logic [7:0]   geom_nr,
    input  logic [7:0]   geom_nc,

    // engine frame control
    output logic         fill_start,
    output logic         pass_start,
    input  logic         pass_done,
    input  logic [15:0]  cell_count,
    input  logic [15:0]  sat_count,

    // engine cube ports
    input  logic [12:0]  cube_raddr,
    output logic [255:0] cube_rdata,
    input  logic [12:0]  cube_waddr,
    input  logic [7:0]   cube_we,
    input  logic [255:0] cube_wdata,

    // output descriptors
    output logic         desc_valid,
    input  logic         desc_ready,
    output logic [63:0]  desc_data,
    input  logic         out_busy,

    // proc registers and events
    output logic [31:0]  sched_status,
    output logic [31:0]  frames_passed,
    output logic [31:0]  frames_dropped,
    output logic [31:0]  last_drop,
    output logic [31:0]  pass_cycles,
    output logic [31:0]  sat_count_last,
    output logic [31:0]  cell_count_last,
    output logic [31:0]  link_restarts,
    output logic [31:0]  status_lost,
    output logic [31:0]  link_gap,
    output logic [31:0]  number_restarts,
    output logic         frame_output_toggle,
    output logic         frame_dropped_toggle,
    output logic         link_restart_toggle,

    // link registers, link_sclk domain
    output logic [31:0]  link_status,
    output logic [31:0]  packets_ok,
    output logic [31:0]  crc_errors,
    output logic [31:0]  length_errors,
    output logic [31:0]  header_errors,
    output logic [31:0]  fifo_overflows
);

    // ---------------------------------------------------------------------------
    // Link restart and resets
    // ---------------------------------------------------------------------------

    logic link_hold, eclk_stop, gear_rst, link_run, restart_begin;
    logic activity, realign;
    logic cfg_rst;
    logic fifo_read_rst;

    rdp_link_restart u_restart (
        .clk            (proc_clk),
        .rst            (proc_rst),
        .cfg_rst        (cfg_rst),
        .activity       (activity),
        .realign        (realign),
        .soft_reset     (link_soft_reset),
        .link_hold      (link_hold),
        .eclk_stop      (eclk_stop),
        .gear_rst       (gear_rst),
        .link_run       (link_run),
        .restart_begin  (restart_begin),
        .restart_toggle (link_restart_toggle),
        .alive          (link_alive)
    );

    rdp_reset_sync u_link_rst (
        .clk  (link_sclk),
        .arst (ctrl_rst_link | link_hold),
        .rst  (link_rst)
    );

    rdp_reset_sync u_cfg_rst (
        .clk  (proc_clk),
        .arst (ctrl_rst_link),
        .rst  (cfg_rst)
    );

    // The read side is cleared for the whole restart, while the write side
    // is held in reset, so both pointers start from zero together.
    assign fifo_read_rst = proc_rst | link_hold;

    always_ff @(posedge proc_clk or posedge proc_rst) begin
        if (proc_rst)
            link_restarts <= '0;
        else if (restart_begin)
            link_restarts <= link_restarts + 32'd1;
    end

    // ---------------------------------------------------------------------------
    // Receiver and FIFO
    // ---------------------------------------------------------------------------

    logic         fifo_we;
    logic [143:0] fifo_wdata;
    logic [9:0]   fifo_used;
    logic         entry_valid;
    logic [143:0] entry;

    // N_d is not needed here
    logic unused_geom;
    assign unused_geom = ^geom_nd;

    rdp_link_rx u_rx (
        .link_clk       (link_clk),
        .link_frame     (link_frame),
        .link_data      (link_data),
        .eclk_stop      (eclk_stop),
        .gear_rst       (gear_rst),
        .link_sclk      (link_sclk),
        .link_rst       (link_rst),
        .activity       (activity),
        .realign        (realign),
        .geom_ntx       (geom_ntx),
        .geom_nr        (geom_nr),
        .geom_nc        (geom_nc),
        .fifo_we        (fifo_we),
        .fifo_wdata     (fifo_wdata),
        .fifo_used      (fifo_used),
        .link_status    (link_status),
        .packets_ok     (packets_ok),
        .crc_errors     (crc_errors),
        .length_errors  (length_errors),
        .header_errors  (header_errors),
        .fifo_overflows (fifo_overflows)
    );

    logic entry_read;

    rdp_link_fifo u_fifo (
        .wclk   (link_sclk),
        .wrst   (link_rst),
        .we     (fifo_we),
        .wdata  (fifo_wdata),
        .wused  (fifo_used),
        .rclk   (proc_clk),
        .rrst   (fifo_read_rst),
        .ren    (entry_read),
        .rvalid (entry_valid),
        .rdata  (entry)
    );

    // ---------------------------------------------------------------------------
    // Scheduler
    // ---------------------------------------------------------------------------

    logic         writer_start, port_fill, port_read, port_engine, sample_we;
    logic [127:0] sample_data;

    rdp_frame_sched u_sched (
        .clk              (proc_clk),
        .rst              (proc_rst),
        .cfg_rst          (cfg_rst),
        .geom_nc          (geom_nc),
        .link_run         (link_run),
        .entry_read       (entry_read),
        .entry_valid      (entry_valid),
        .entry            (entry),
        .restart_begin    (restart_begin),
        .fill_start       (fill_start),
        .pass_start       (pass_start),
        .pass_done        (pass_done),
        .cell_count       (cell_count),
        .sat_count        (sat_count),
        .writer_start     (writer_start),
        .port_fill        (port_fill),
        .port_read        (port_read),
        .port_engine      (port_engine),
        .sample_we        (sample_we),
        .sample_data      (sample_data),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_data        (desc_data),
        .out_busy         (out_busy),
        .sched_status     (sched_status),
        .frames_passed    (frames_passed),
        .frames_dropped   (frames_dropped),
        .last_drop        (last_drop),
        .pass_cycles      (pass_cycles),
        .sat_count_last   (sat_count_last),
        .cell_count_last  (cell_count_last),
        .status_lost      (status_lost),
        .link_gap         (link_gap),
        .number_restarts  (number_restarts),
        .frame_output_toggle  (frame_output_toggle),
        .frame_dropped_toggle (frame_dropped_toggle)
    );

    // ---------------------------------------------------------------------------
    // Cube
    // ---------------------------------------------------------------------------

    logic [12:0]  port_waddr;
    logic [7:0]   port_we;
    logic [255:0] port_wdata;

    rdp_cube_writer u_writer (
        .clk          (proc_clk),
        .rst          (proc_rst),
        .port_fill    (port_fill),
        .port_engine  (port_engine),
        .fill_start   (writer_start),
        .sample_we    (sample_we),
        .sample_data  (sample_data),
        .engine_waddr (cube_waddr),
        .engine_we    (cube_we),
        .engine_wdata (cube_wdata),
        .cube_waddr   (port_waddr),
        .cube_we      (port_we),
        .cube_wdata   (port_wdata)
    );

    rdp_cube u_cube (
        .clk   (proc_clk),
        .rst   (proc_rst),
        .read  (port_read),
        .raddr (cube_raddr),
        .rdata (cube_rdata),
        .waddr (port_waddr),
        .we    (port_we),
        .wdata (port_wdata)
    );

endmodule
