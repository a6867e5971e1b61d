// ============================================================================
// rdp_top_gates.sv
// Linked netlist under the RTL top-level name and probes
// ============================================================================

// The top-level testbench watches a few internal nets of rdp_top. They are
// taken here from the flattened netlist by their kept names. The descriptor
// handshake is not kept by synthesis, so the testbench steps that wait on it
// (armed eth_tx resets and proc stalls) never fire and end in a time-out.
// Forces on the gearing primitives and the SOFT_RESET bits act on the probes
// only, so the cases that reset a domain at a chosen instant do not run here.
// The netlist holds the default PHY reset and wait counts, and the shorter
// ones that the testbench passes have no effect.

module rdp_top #(
    parameter int PHY_RESET_CYCLES = 500_000,
    parameter int PHY_WAIT_CYCLES  = 2_500_000
) (
    input  logic       clk_ref,
    input  logic       rst_n,
    output logic [1:0] led,
    input  logic       link_clk,
    input  logic       link_frame,
    input  logic [3:0] link_data,
    output logic       eth_txc,
    output logic       eth_tx_ctl,
    output logic [3:0] eth_txd,
    input  logic       eth_rxc,
    input  logic       eth_rx_ctl,
    input  logic [3:0] eth_rxd,
    output logic       eth_mdc,
    inout  wire        eth_mdio,
    output logic       eth_rst_n,
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq_n
);

    rdp_top_netlist gates (.*);

    // ---------------------------------------------------------------------------
    // Clocks, resets and geometry
    // ---------------------------------------------------------------------------

    wire        proc_clk       = gates.proc_clk;
    wire        ctrl_clk       = gates.ctrl_clk;
    wire        link_sclk      = gates.link_sclk;
    wire        tx_clk         = gates.tx_clk;
    wire        ctrl_rst       = gates.ctrl_rst;
    wire        proc_rst       = gates.proc_rst;
    wire        cfg_rst        = gates.cfg_rst;
    wire        link_rst       = gates.link_rst;
    wire        tx_rst         = gates.tx_rst;
    wire        rx_rst         = gates.rx_rst;
    wire [1:0]  geom_variant   = gates.geom_variant;
    wire [1:0]  geom_ntx       = gates.geom_ntx;
    wire [6:0]  geom_nd        = gates.geom_nd;
    wire [7:0]  geom_nr        = gates.geom_nr;
    wire [7:0]  geom_nc        = gates.geom_nc;
    wire [12:0] geom_map_words = gates.geom_map_words;

    // ---------------------------------------------------------------------------
    // Output buffer writes and descriptor handshake
    // ---------------------------------------------------------------------------

    wire map_we     = gates.map_we;
    wire cell_we    = gates.cell_we;
    wire cvec_we    = gates.cvec_we;
    wire desc_valid = 1'b0;
    wire desc_ready = 1'b0;

    // ---------------------------------------------------------------------------
    // Frame control, engine register window and events
    // ---------------------------------------------------------------------------

    wire       fill_start          = gates.fill_start;
    wire       pass_start          = gates.pass_start;
    wire       pass_done           = gates.pass_done;
    wire       reg_write           = gates.reg_write;
    wire [9:0] reg_addr            = gates.reg_addr;
    wire       frame_output_toggle  = gates.frame_output_toggle;
    wire       frame_dropped_toggle = gates.frame_dropped_toggle;
    wire       link_restart_toggle  = gates.link_restart_toggle;
    wire       arp_dropped_toggle   = gates.arp_dropped_toggle;

    // ---------------------------------------------------------------------------
    // PHY management and PLL B lock
    // ---------------------------------------------------------------------------

    // Forcing these copies does not reach the netlist, so the PHY model's
    // planted faults and the PLL B lock loss of the shell cases have no
    // effect in a netlist run, which takes only the full-geometry cases
    wire       eth_mdio_oe  = gates.eth_mdio_oe;
    wire       eth_mdio_out = gates.eth_mdio_out;
    wire       pll_b_locked = gates.pll_b_locked;

    // ---------------------------------------------------------------------------
    // Sub-blocks
    // ---------------------------------------------------------------------------

    // Deliberate fault for the self-test: bit 3 of the map words held low
    // at the output buffer inputs
    initial
        if ($test$plusargs("plant_map_bit"))
            force gates.\u_eth.u_buffers.map_data [3] = 1'b0;

    rdp_gates_engine u_engine (
        .pass_done (gates.\u_engine.pass_done ),
        .reg_read  (gates.reg_read),
        .reg_write (gates.reg_write)
    );
    rdp_gates_ctrl   u_ctrl ();
    // The netlist keeps no cube port write enable, so the testbench's check
    // that no engine write reaches the cube in a proc reset is not applied
    // in the netlist run
    rdp_gates_link   u_link (
        .port_we   (8'd0),
        .link_sclk (gates.link_sclk),
        .link_rst  (gates.link_rst),
        .eclk_stop (gates.\u_link.eclk_stop ),
        .link_eclk (gates.\u_link.u_rx.link_eclk )
    );

endmodule

module rdp_gates_engine (input wire pass_done, input wire reg_read, input wire reg_write);
endmodule

module rdp_gates_ctrl;
    logic [3:0] soft_reset;
endmodule

module rdp_gates_link (input wire [7:0] port_we, input wire link_sclk, input wire link_rst, input wire eclk_stop,
                       input wire link_eclk);
    rdp_gates_rx u_rx (.link_eclk(link_eclk));
endmodule

module rdp_gates_rx (input wire link_eclk);
    for (genvar pin = 0; pin < 5; pin++) begin : g_gear
        rdp_gates_gearing u_iddr ();
    end
    rdp_gates_gearing u_clkdiv ();
endmodule

module rdp_gates_gearing;
    wire  ALIGNWD;
    logic transfer_clash = 1'b0;
endmodule
