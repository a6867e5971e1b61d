rtl/common/rdp_cdc.sv
rtl/shell/rdp_clocks.sv
rtl/shell/rdp_resets.sv
rtl/shell/ctrl/rdp_clock_watch.sv
rtl/shell/ctrl/rdp_event_sync.sv
rtl/shell/ctrl/rdp_spi_target.sv
rtl/shell/ctrl/rdp_reg_bridge.sv
rtl/shell/ctrl/rdp_reg_endpoint.sv
rtl/shell/ctrl/rdp_mdio.sv
rtl/shell/ctrl/rdp_ctrl.sv
rtl/shell/link/rdp_ebr_ram.sv
rtl/shell/link/rdp_link_rx.sv
rtl/shell/link/rdp_link_fifo.sv
rtl/shell/link/rdp_link_restart.sv
rtl/shell/link/rdp_cube.sv
rtl/shell/link/rdp_cube_writer.sv
rtl/shell/link/rdp_frame_sched.sv
rtl/shell/link/rdp_link_path.sv
rtl/shell/eth/rdp_eth_crc32.sv
rtl/shell/eth/rdp_eth_ebr.sv
rtl/shell/eth/rdp_eth_buffers.sv
rtl/shell/eth/rdp_eth_framer.sv
rtl/shell/eth/rdp_eth_tx_mac.sv
rtl/shell/eth/rdp_eth_rx.sv
rtl/shell/eth/rdp_ethernet.sv
rtl/top/rdp_top.sv
