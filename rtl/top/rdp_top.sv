// ============================================================================
// rdp_top.sv
// Radar Doppler processor top level
// ============================================================================

module rdp_top (
    // board
    input  logic       clk_ref,
    input  logic       rst_n,
    output logic [1:0] led,

    // sensor link, LVDS true pins
    input  logic       link_clk,
    input  logic       link_frame,
    input  logic [3:0] link_data,

    // RGMII and PHY management
    output logic       eth_txc,
    output logic       eth_tx_ctl,
    output logic [3:0] eth_txd,
    input  logic       eth_rxc,
    input  logic       eth_rx_ctl,
    input  logic [3:0] eth_rxd,
    output logic       eth_mdc,
    inout  wire        eth_mdio,
    output logic       eth_rst_n,

    // host
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output wire        spi_miso,
    output logic       irq_n
);

    // ---------------------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------------------

    logic proc_clk, tx_clk, tx_clk90, ctrl_clk, link_sclk, rx_clk;
    logic pll_a_locked, pll_b_locked;
    logic ctrl_rst, proc_rst, cfg_rst, tx_rst, rx_rst, link_rst;
    logic ctrl_rst_link, link_soft_reset;
    logic [3:0] soft_reset;
    logic rx_clock_present;
    logic eth_mdio_oe;
    logic spi_miso_data, spi_miso_oe;

    rdp_clocks u_clocks (
        .clk_ref      (clk_ref),
        .proc_clk     (proc_clk),
        .tx_clk       (tx_clk),
        .tx_clk90     (tx_clk90),
        .ctrl_clk     (ctrl_clk),
        .pll_a_locked (pll_a_locked),
        .pll_b_locked (pll_b_locked)
    );

    rdp_resets u_resets (
        .rst_n            (rst_n),
        .pll_a_locked     (pll_a_locked),
        .pll_b_locked     (pll_b_locked),
        .ctrl_clk         (ctrl_clk),
        .proc_clk         (proc_clk),
        .tx_clk           (tx_clk),
        .rx_clk           (rx_clk),
        .soft_reset       (soft_reset),
        .rx_clock_present (rx_clock_present),
        .ctrl_rst         (ctrl_rst),
        .proc_rst         (proc_rst),
        .cfg_rst          (cfg_rst),
        .tx_rst           (tx_rst),
        .rx_rst           (rx_rst),
        .link_soft_reset  (link_soft_reset),
        .ctrl_rst_link    (ctrl_rst_link)
    );

    // ---------------------------------------------------------------------------
    // Nets between the blocks
    // ---------------------------------------------------------------------------

    // engine geometry, kept registers
    logic [1:0]   geom_variant, geom_ntx;
    logic [6:0]   geom_nd;
    logic [7:0]   geom_nr, geom_nc;
    logic [12:0]  geom_map_words;

    // frame control and cube
    logic         fill_start, pass_start, pass_done;
    logic [15:0]  cell_count, sat_count;
    logic [12:0]  cube_raddr, cube_waddr;
    logic [255:0] cube_rdata, cube_wdata;
    logic [7:0]   cube_we;

    // output buffers and descriptors
    logic         map_we, cell_we, cvec_we;
    logic [12:0]  map_addr;
    logic [15:0]  map_data;
    logic [7:0]   cell_addr;
    logic [35:0]  cell_data;
    logic [9:0]   cvec_addr;
    logic [127:0] cvec_data;
    logic         desc_valid, desc_ready, out_busy;
    logic [63:0]  desc_data;

    // engine register window
    logic [9:0]   reg_addr;
    logic [31:0]  reg_wdata, reg_rdata;
    logic         reg_write, reg_read, reg_done, reg_error;

    // network configuration
    logic [47:0]  dev_mac, host_mac;
    logic [31:0]  dev_ip, host_ip;
    logic [15:0]  src_port, dst_port;

    // registers and events
    logic [31:0]  sched_status, frames_passed, frames_dropped, last_drop, pass_cycles;
    logic [31:0]  sat_count_last, cell_count_last, link_restarts, status_lost, link_gap;
    logic [31:0]  number_restarts;
    logic [31:0]  link_status, packets_ok, crc_errors, length_errors, header_errors, fifo_overflows;
    logic [31:0]  datagrams_sent, frames_sent, output_dropped, arp_replies;
    logic [31:0]  rx_frames, rx_fcs_errors, arp_requests, arp_dropped;
    logic         frame_output_toggle, frame_dropped_toggle, link_restart_toggle, arp_dropped_toggle;

    // ---------------------------------------------------------------------------
    // Control
    // ---------------------------------------------------------------------------

    rdp_ctrl u_ctrl (
        .clk              (ctrl_clk),
        .rst              (ctrl_rst),
        .spi_sck          (spi_sck),
        .spi_cs_n         (spi_cs_n),
        .spi_mosi         (spi_mosi),
        .spi_miso         (spi_miso_data),
        .spi_miso_oe      (spi_miso_oe),
        .irq_n            (irq_n),
        .eth_mdc          (eth_mdc),
        .eth_mdio_oe      (eth_mdio_oe),
        .eth_rst_n        (eth_rst_n),
        .led              (led),
        .pll_a_locked     (pll_a_locked),
        .pll_b_locked     (pll_b_locked),
        .soft_reset       (soft_reset),
        .rx_clock_present (rx_clock_present),
        .dev_mac          (dev_mac),
        .host_mac         (host_mac),
        .dev_ip           (dev_ip),
        .host_ip          (host_ip),
        .src_port         (src_port),
        .dst_port         (dst_port),
        .proc_clk         (proc_clk),
        .proc_rst         (proc_rst),
        .geom_variant     (geom_variant),
        .geom_ntx         (geom_ntx),
        .geom_nd          (geom_nd),
        .geom_nr          (geom_nr),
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
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_write        (reg_write),
        .reg_read         (reg_read),
        .reg_done         (reg_done),
        .reg_rdata        (reg_rdata),
        .reg_error        (reg_error),
        .link_sclk        (link_sclk),
        .link_rst         (link_rst),
        .link_status      (link_status),
        .packets_ok       (packets_ok),
        .crc_errors       (crc_errors),
        .length_errors    (length_errors),
        .header_errors    (header_errors),
        .fifo_overflows   (fifo_overflows),
        .tx_clk           (tx_clk),
        .tx_rst           (tx_rst),
        .datagrams_sent   (datagrams_sent),
        .frames_sent      (frames_sent),
        .output_dropped   (output_dropped),
        .arp_replies      (arp_replies),
        .rx_clk           (rx_clk),
        .rx_rst           (rx_rst),
        .rx_frames        (rx_frames),
        .rx_fcs_errors    (rx_fcs_errors),
        .arp_requests     (arp_requests),
        .arp_dropped      (arp_dropped),
        .arp_dropped_toggle   (arp_dropped_toggle)
    );

    // MDIO and MISO output buffers, released while ctrl does not enable them
    assign eth_mdio = eth_mdio_oe ? 1'b0 : 1'bz;
    assign spi_miso = spi_miso_oe ? spi_miso_data : 1'bz;

    // ---------------------------------------------------------------------------
    // Link receiver, cube and scheduler
    // ---------------------------------------------------------------------------

    // The link activity level is not used, ctrl has its own link watchdog
    /* verilator lint_off PINCONNECTEMPTY */
    rdp_link_path u_link (
        .link_clk         (link_clk),
        .link_frame       (link_frame),
        .link_data        (link_data),
        .proc_clk         (proc_clk),
        .proc_rst         (proc_rst),
        .link_soft_reset  (link_soft_reset),
        .ctrl_rst_link    (ctrl_rst_link),
        .link_sclk        (link_sclk),
        .link_rst         (link_rst),
        .link_alive       (),
        .geom_ntx         (geom_ntx),
        .geom_nd          (geom_nd),
        .geom_nr          (geom_nr),
        .geom_nc          (geom_nc),
        .fill_start       (fill_start),
        .pass_start       (pass_start),
        .pass_done        (pass_done),
        .cell_count       (cell_count),
        .sat_count        (sat_count),
        .cube_raddr       (cube_raddr),
        .cube_rdata       (cube_rdata),
        .cube_waddr       (cube_waddr),
        .cube_we          (cube_we),
        .cube_wdata       (cube_wdata),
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
    /* verilator lint_on PINCONNECTEMPTY */

    // ---------------------------------------------------------------------------
    // Ethernet
    // ---------------------------------------------------------------------------

    rdp_ethernet u_eth (
        .ctrl_rst         (ctrl_rst),
        .proc_clk         (proc_clk),
        .map_we           (map_we),
        .map_addr         (map_addr),
        .map_data         (map_data),
        .cell_we          (cell_we),
        .cell_addr        (cell_addr),
        .cell_data        (cell_data),
        .cvec_we          (cvec_we),
        .cvec_addr        (cvec_addr),
        .cvec_data        (cvec_data),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_data        (desc_data),
        .out_busy         (out_busy),
        .geom_variant     (geom_variant),
        .geom_ntx         (geom_ntx),
        .geom_nd          (geom_nd),
        .geom_nr          (geom_nr),
        .geom_map_words   (geom_map_words),
        .tx_clk           (tx_clk),
        .tx_clk90         (tx_clk90),
        .tx_rst           (tx_rst),
        .rx_clk           (rx_clk),
        .rx_rst           (rx_rst),
        .dev_mac          (dev_mac),
        .host_mac         (host_mac),
        .dev_ip           (dev_ip),
        .host_ip          (host_ip),
        .src_port         (src_port),
        .dst_port         (dst_port),
        .eth_txc          (eth_txc),
        .eth_tx_ctl       (eth_tx_ctl),
        .eth_txd          (eth_txd),
        .eth_rxc          (eth_rxc),
        .eth_rx_ctl       (eth_rx_ctl),
        .eth_rxd          (eth_rxd),
        .datagrams_sent   (datagrams_sent),
        .frames_sent      (frames_sent),
        .output_dropped   (output_dropped),
        .arp_replies      (arp_replies),
        .rx_frames        (rx_frames),
        .rx_fcs_errors    (rx_fcs_errors),
        .arp_requests     (arp_requests),
        .arp_dropped      (arp_dropped),
        .arp_dropped_toggle   (arp_dropped_toggle)
    );

    // ---------------------------------------------------------------------------
    // Engine
    // ---------------------------------------------------------------------------

    rdp_engine u_engine (
        .clk              (proc_clk),
        .rst              (proc_rst),
        .cfg_rst          (cfg_rst),
        .geom_variant     (geom_variant),
        .geom_ntx         (geom_ntx),
        .geom_nd          (geom_nd),
        .geom_nr          (geom_nr),
        .geom_nc          (geom_nc),
        .geom_map_words   (geom_map_words),
        .fill_start       (fill_start),
        .pass_start       (pass_start),
        .pass_done        (pass_done),
        .cell_count       (cell_count),
        .sat_count        (sat_count),
        .cube_raddr       (cube_raddr),
        .cube_rdata       (cube_rdata),
        .cube_waddr       (cube_waddr),
        .cube_we          (cube_we),
        .cube_wdata       (cube_wdata),
        .map_we           (map_we),
        .map_addr         (map_addr),
        .map_data         (map_data),
        .cell_we          (cell_we),
        .cell_addr        (cell_addr),
        .cell_data        (cell_data),
        .cvec_we          (cvec_we),
        .cvec_addr        (cvec_addr),
        .cvec_data        (cvec_data),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_write        (reg_write),
        .reg_read         (reg_read),
        .reg_done         (reg_done),
        .reg_rdata        (reg_rdata),
        .reg_error        (reg_error)
    );

endmodule
