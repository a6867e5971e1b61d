(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT u_resets.u_tx.meta_TRELLIS_FF_Q/Q u_resets.u_tx.rst_TRELLIS_FF_Q/M (261:285:310) (261:285:310))
        (INTERCONNECT u_resets.u_tx.meta_TRELLIS_FF_Q\$tie/F u_resets.u_tx.meta_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_resets.u_rx.meta_TRELLIS_FF_Q/Q u_resets.u_rx.rst_TRELLIS_FF_Q/M (261:285:310) (261:285:310))
        (INTERCONNECT u_resets.u_rx.meta_TRELLIS_FF_Q\$tie/F u_resets.u_rx.meta_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_resets.u_proc.meta_TRELLIS_FF_Q/Q u_resets.u_proc.rst_TRELLIS_FF_Q/M (265:290:316) (265:290:316))
        (INTERCONNECT u_resets.u_proc.meta_TRELLIS_FF_Q\$tie/F u_resets.u_proc.meta_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_resets.u_ctrl.meta_TRELLIS_FF_Q/Q u_resets.u_ctrl.rst_TRELLIS_FF_Q/M (1541:1656:1772) (1541:1656:1772))
        (INTERCONNECT u_resets.u_ctrl.meta_TRELLIS_FF_Q\$tie/F u_resets.u_ctrl.meta_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_resets.u_ctrl.arst_LUT4_Z/F u_resets.u_ctrl.meta_TRELLIS_FF_Q/LSR (828:895:962) (828:895:962))
        (INTERCONNECT u_resets.u_ctrl.arst_LUT4_Z/F u_resets.u_ctrl.rst_TRELLIS_FF_Q/LSR (1924:2080:2237) (1924:2080:2237))
        (INTERCONNECT u_link.u_rx.word_stb_TRELLIS_FF_Q_DI_LUT4_Z/F u_link.u_rx.word_stb_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_link.u_rx.room_TRELLIS_FF_DI_Q_LUT4_Z_1_A_LUT4_B_Z_LUT4_D_Z_LUT4_Z/F u_link.u_rx.word_stb_TRELLIS_FF_DI_Q_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_link.u_rx.u_eclksync/ECLKO u_link.u_rx.link_eclk\$eclk6_0\$buffer/ECLKI (100:100:100) (100:100:100))
        (INTERCONNECT u_link.u_rx.word_stb_TRELLIS_FF_DI_Q_TRELLIS_FF_Q/Q u_link.u_rx.room_TRELLIS_FF_DI_Q_LUT4_Z_1_A_LUT4_B_Z_LUT4_D_Z_LUT4_Z/B (121:147:173) (121:147:173))
        (INTERCONNECT u_ctrl.u_spi.request_wdata_TRELLIS_FF_Q_8/Q u_resets.u_tx.arst_LUT4_Z_C_LUT4_C_Z_LUT4_D_5_Z_TRELLIS_FF_CE_1/M (1397:1525:1653) (1397:1525:1653))
        (INTERCONNECT u_clocks.u_pll_b/LOCK u_resets.u_ctrl.arst_LUT4_Z/D (1832:1982:2132) (1832:1982:2132))
        (INTERCONNECT spi_sck\$tr_io/O u_ctrl.u_spi.u_pins.meta_TRELLIS_FF_Q/M (3126:3262:3398) (3126:3262:3398))
        (INTERCONNECT spi_mosi\$tr_io/O u_ctrl.u_spi.u_pins.meta_TRELLIS_FF_Q_1/M (3030:3171:3312) (3030:3171:3312))
        (INTERCONNECT spi_miso_TRELLIS_FF_Q_DI_LUT4_Z/F spi_miso_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT spi_miso_TRELLIS_FF_Q/Q spi_miso\$tr_io/I (3575:3769:3963) (3575:3769:3963))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO eth_mdc_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO u_ctrl.u_mdio.eth_mdio_out_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO u_ctrl.u_mdio.eth_mdio_oe_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO u_ctrl.u_mdio.mdio_sample_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT eth_mdc_TRELLIS_FF_Q/Q eth_mdc\$tr_io/I (1043:1121:1199) (1043:1121:1199))
        (INTERCONNECT u_ctrl.u_mdio.eth_mdio_out_TRELLIS_FF_Q/Q eth_mdio\$tr_io/I (1187:1274:1361) (1187:1274:1361))
        (INTERCONNECT u_ctrl.u_mdio.eth_mdio_oe_TRELLIS_FF_Q/Q eth_mdio\$tr_io\$invert_T/A (261:285:310) (261:285:310))
        (INTERCONNECT eth_mdio\$tr_io\$invert_T/F eth_mdio\$tr_io/T (905:978:1052) (905:978:1052))
        (INTERCONNECT eth_mdio\$tr_io/O u_ctrl.u_mdio.mdio_sample_TRELLIS_FF_Q/DI (1210:1302:1394) (1210:1302:1394))
        (INTERCONNECT spi_cs_n\$tr_io/O u_ctrl.u_spi.u_pins.meta_TRELLIS_FF_Q_2/M (3076:3207:3338) (3076:3207:3338))
        (INTERCONNECT rst_n\$tr_io/O u_resets.u_ctrl.arst_LUT4_Z/C (2040:2236:2432) (2040:2236:2432))
        (INTERCONNECT link_frame\$tr_io/O link_frame\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_data\[3\]\$tr_io/O link_data\[3\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_data\[2\]\$tr_io/O link_data\[2\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_data\[1\]\$tr_io/O link_data\[1\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_link.u_rx.link_eclk\$eclk6_0\$buffer/ECLKO link_data\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT u_link.u_rx.link_eclk\$eclk6_0\$buffer/ECLKO link_data\[1\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT u_link.u_rx.link_eclk\$eclk6_0\$buffer/ECLKO link_data\[2\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT u_link.u_rx.link_eclk\$eclk6_0\$buffer/ECLKO link_data\[3\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT u_link.u_rx.link_eclk\$eclk6_0\$buffer/ECLKO link_frame\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT u_link.u_rx.link_eclk\$eclk6_0\$buffer/ECLKO u_link.u_rx.u_clkdiv/CLKI (0:0:0) (0:0:0))
        (INTERCONNECT link_data\[0\]\$tr_io/O link_data\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_clk\$tr_io/O u_link.u_rx.u_eclksync/ECLKI (250:250:250) (250:250:250))
        (INTERCONNECT u_ctrl.u_spi.request_wdata_TRELLIS_FF_Q_1/Q u_resets.u_tx.arst_LUT4_Z_C_TRELLIS_FF_Q/M (1021:1110:1199) (1021:1110:1199))
        (INTERCONNECT eth_txd\[3\]\$tr_io\$IOL/IOLDO eth_txd\[3\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT eth_txd\[2\]\$tr_io\$IOL/IOLDO eth_txd\[2\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT eth_txd\[1\]\$tr_io\$IOL/IOLDO eth_txd\[1\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT eth_txd\[0\]\$tr_io\$IOL/IOLDO eth_txd\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT eth_txc\$tr_io\$IOL/IOLDO eth_txc\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT eth_tx_ctl\$tr_io\$IOL/IOLDO eth_tx_ctl\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT eth_rxd\[3\]\$tr_io/O eth_rxd\[3\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT eth_rxd\[2\]\$tr_io/O eth_rxd\[2\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT eth_rxd\[1\]\$tr_io/O eth_rxd\[1\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT eth_rxd\[0\]\$tr_io/O eth_rxd\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT eth_rx_ctl\$tr_io/O eth_rx_ctl\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_resets.u_ctrl.rst_TRELLIS_FF_Q/Q spi_miso_TRELLIS_FF_Q/LSR (1890:2003:2117) (1890:2003:2117))
        (INTERCONNECT u_resets.u_ctrl.rst_TRELLIS_FF_Q/Q u_ctrl.u_spi.request_wdata_TRELLIS_FF_Q_1/LSR (2068:2200:2333) (2068:2200:2333))
        (INTERCONNECT u_resets.u_ctrl.rst_TRELLIS_FF_Q/Q u_ctrl.u_spi.request_wdata_TRELLIS_FF_Q_8/LSR (2087:2225:2364) (2087:2225:2364))
        (INTERCONNECT u_resets.u_ctrl.rst_TRELLIS_FF_Q/Q u_ctrl.u_spi.u_pins.meta_TRELLIS_FF_Q/LSR (2657:2832:3008) (2657:2832:3008))
        (INTERCONNECT u_resets.u_ctrl.rst_TRELLIS_FF_Q/Q u_ctrl.u_spi.u_pins.meta_TRELLIS_FF_Q_1/LSR (2504:2647:2790) (2504:2647:2790))
        (INTERCONNECT u_resets.u_ctrl.rst_TRELLIS_FF_Q/Q u_ctrl.u_spi.u_pins.meta_TRELLIS_FF_Q_2/LSR (2554:2683:2813) (2554:2683:2813))
        (INTERCONNECT u_resets.u_ctrl.rst_TRELLIS_FF_Q/Q u_resets.u_tx.arst_LUT4_Z_C_LUT4_C_Z_LUT4_D_5_Z_TRELLIS_FF_CE_1/LSR (2152:2278:2404) (2152:2278:2404))
        (INTERCONNECT u_resets.u_ctrl.rst_TRELLIS_FF_Q/Q u_resets.u_tx.arst_LUT4_Z_C_TRELLIS_FF_Q/LSR (2123:2254:2385) (2123:2254:2385))
        (INTERCONNECT clk_ref\$tr_io/O u_clocks.u_pll_a/CLKI (4465:4775:5085) (4465:4775:5085))
        (INTERCONNECT clk_ref\$tr_io/O u_clocks.u_pll_b/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$tx_clk90/CLKO eth_txc\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_clocks.u_pll_b/CLKOS \$gbuf\$tx_clk90/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO eth_tx_ctl\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO eth_txd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO eth_txd\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO eth_txd\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO eth_txd\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO u_resets.u_tx.meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO u_resets.u_tx.rst_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_clocks.u_pll_b/CLKOP \$gbuf\$tx_clk/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT u_clocks.u_pll_b/CLKOP u_clocks.u_pll_b/CLKFB (586:641:696) (586:641:696))
        (INTERCONNECT \$gbuf\$proc_clk/CLKO u_resets.u_proc.meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$proc_clk/CLKO u_resets.u_proc.rst_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_clocks.u_pll_a/CLKOP \$gbuf\$proc_clk/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT u_clocks.u_pll_a/CLKOP u_clocks.u_pll_a/CLKFB (577:614:651) (577:614:651))
        (INTERCONNECT \$gbuf\$link_sclk/CLKO link_data\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$link_sclk/CLKO link_data\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$link_sclk/CLKO link_data\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$link_sclk/CLKO link_data\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$link_sclk/CLKO link_frame\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$link_sclk/CLKO u_link.u_rx.word_stb_TRELLIS_FF_DI_Q_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$link_sclk/CLKO u_link.u_rx.word_stb_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_link.u_rx.u_clkdiv/CDIVX \$gbuf\$link_sclk/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$eth_rxc\$TRELLIS_IO_IN/CLKO eth_rx_ctl\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$eth_rxc\$TRELLIS_IO_IN/CLKO eth_rxd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$eth_rxc\$TRELLIS_IO_IN/CLKO eth_rxd\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$eth_rxc\$TRELLIS_IO_IN/CLKO eth_rxd\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$eth_rxc\$TRELLIS_IO_IN/CLKO eth_rxd\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$eth_rxc\$TRELLIS_IO_IN/CLKO u_resets.u_rx.meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$eth_rxc\$TRELLIS_IO_IN/CLKO u_resets.u_rx.rst_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT eth_rxc\$tr_io/O \$gbuf\$eth_rxc\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO spi_miso_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO u_ctrl.u_spi.request_wdata_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO u_ctrl.u_spi.request_wdata_TRELLIS_FF_Q_8/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO u_ctrl.u_spi.u_pins.meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO u_ctrl.u_spi.u_pins.meta_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO u_ctrl.u_spi.u_pins.meta_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO u_resets.u_ctrl.meta_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO u_resets.u_ctrl.rst_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO u_resets.u_tx.arst_LUT4_Z_C_LUT4_C_Z_LUT4_D_5_Z_TRELLIS_FF_CE_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$ctrl_clk/CLKO u_resets.u_tx.arst_LUT4_Z_C_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_clocks.u_pll_b/CLKOS2 \$gbuf\$ctrl_clk/CLKI (150:150:150) (150:150:150))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_resets.u_tx.rst_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_resets.u_tx.meta_TRELLIS_FF_Q\$tie)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_resets.u_tx.meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_resets.u_tx.arst_LUT4_Z_C_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_resets.u_tx.arst_LUT4_Z_C_LUT4_C_Z_LUT4_D_5_Z_TRELLIS_FF_CE_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_resets.u_rx.rst_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_resets.u_rx.meta_TRELLIS_FF_Q\$tie)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_resets.u_rx.meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_resets.u_proc.rst_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_resets.u_proc.meta_TRELLIS_FF_Q\$tie)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_resets.u_proc.meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_resets.u_ctrl.rst_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_resets.u_ctrl.meta_TRELLIS_FF_Q\$tie)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_resets.u_ctrl.meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_resets.u_ctrl.arst_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_link.u_rx.word_stb_TRELLIS_FF_Q_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_link.u_rx.word_stb_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_link.u_rx.word_stb_TRELLIS_FF_DI_Q_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "ECLKSYNCB")
    (INSTANCE u_link.u_rx.u_eclksync)
    )
  (CELL
    (CELLTYPE "CLKDIVF")
    (INSTANCE u_link.u_rx.u_clkdiv)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_link.u_rx.room_TRELLIS_FF_DI_Q_LUT4_Z_1_A_LUT4_B_Z_LUT4_D_Z_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_ECLKBUF")
    (INSTANCE u_link.u_rx.link_eclk\$eclk6_0\$buffer)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_ctrl.u_spi.u_pins.meta_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_ctrl.u_spi.u_pins.meta_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_ctrl.u_spi.u_pins.meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_ctrl.u_spi.request_wdata_TRELLIS_FF_Q_8)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_ctrl.u_spi.request_wdata_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE u_clocks.u_pll_b)
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE u_clocks.u_pll_a)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE spi_sck\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE spi_mosi\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spi_miso_TRELLIS_FF_Q_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE spi_miso_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE spi_miso\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE spi_cs_n\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rst_n\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE link_frame\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA3 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA2 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE link_frame\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE link_data\[3\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA3 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA2 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE link_data\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE link_data\[2\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA3 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA2 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE link_data\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE link_data\[1\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA3 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA2 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE link_data\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE link_data\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA3 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA2 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge SLIP) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE link_data\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE link_clk\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE led\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE led\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE irq_n\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE eth_txd\[3\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_txd\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE eth_txd\[2\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_txd\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE eth_txd\[1\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_txd\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE eth_txd\[0\]\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_txd\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE eth_txc\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_txc\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE eth_tx_ctl\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_tx_ctl\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE eth_rxd\[3\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_rxd\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE eth_rxd\[2\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_rxd\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE eth_rxd\[1\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_rxd\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE eth_rxd\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_rxd\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_rxc\$tr_io)
    )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE eth_rx_ctl\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_rx_ctl\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_rst_n\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE eth_mdc_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_ctrl.u_mdio.eth_mdio_out_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_ctrl.u_mdio.eth_mdio_oe_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_ctrl.u_mdio.mdio_sample_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE eth_mdio\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_mdio\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE eth_mdc\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk_ref\$tr_io)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$tx_clk90)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$tx_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$proc_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$link_sclk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$eth_rxc\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$ctrl_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
)
