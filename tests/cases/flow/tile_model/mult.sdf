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
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO parity_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO shift_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO shift_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO shift_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO shift_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO u_mult/CLK0 (0:0:0) (0:0:0))
        (INTERCONNECT \$PACKER_VCC/F u_mult/CE0 (126:131:137) (126:131:137))
        (INTERCONNECT shift_TRELLIS_FF_Q_2/Q shift_TRELLIS_FF_Q_3/M (263:287:311) (263:287:311))
        (INTERCONNECT shift_TRELLIS_FF_Q_2/Q u_mult/A0 (729:831:933) (729:831:933))
        (INTERCONNECT \$PACKER_GND/F u_mult/SOURCEB (799:844:889) (799:844:889))
        (INTERCONNECT \$PACKER_GND/F u_mult/SOURCEA (799:844:889) (799:844:889))
        (INTERCONNECT \$PACKER_GND/F u_mult/SIGNEDB (630:669:709) (630:669:709))
        (INTERCONNECT \$PACKER_GND/F u_mult/SIGNEDA (519:566:613) (519:566:613))
        (INTERCONNECT \$PACKER_GND/F u_mult/RST0 (454:481:509) (454:481:509))
        (INTERCONNECT a\$tr_io/O shift_TRELLIS_FF_Q_2/M (843:929:1016) (843:929:1016))
        (INTERCONNECT shift_TRELLIS_FF_Q_1/Q u_mult/A3 (817:911:1006) (817:911:1006))
        (INTERCONNECT shift_TRELLIS_FF_Q_1/Q u_mult/B0 (564:643:723) (564:643:723))
        (INTERCONNECT shift_TRELLIS_FF_Q/Q shift_TRELLIS_FF_Q_1/M (261:285:310) (261:285:310))
        (INTERCONNECT shift_TRELLIS_FF_Q/Q u_mult/A2 (825:925:1026) (825:925:1026))
        (INTERCONNECT shift_TRELLIS_FF_Q/Q u_mult/B1 (576:661:747) (576:661:747))
        (INTERCONNECT shift_TRELLIS_FF_Q_3/Q shift_TRELLIS_FF_Q/M (612:670:729) (612:670:729))
        (INTERCONNECT shift_TRELLIS_FF_Q_3/Q u_mult/A1 (677:759:841) (677:759:841))
        (INTERCONNECT shift_TRELLIS_FF_Q_3/Q u_mult/B2 (562:641:721) (562:641:721))
        (INTERCONNECT u_mult/P0 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_SD_LUT4_Z/D (581:697:813) (581:697:813))
        (INTERCONNECT u_mult/P1 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_SD_LUT4_Z/C (496:557:619) (496:557:619))
        (INTERCONNECT parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/F parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/F1 (0:0:0) (0:0:0))
        (INTERCONNECT parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/F parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/F1 (0:0:0) (0:0:0))
        (INTERCONNECT parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/OFX parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/FXB (0:0:0) (0:0:0))
        (INTERCONNECT parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/OFX parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/FXA (0:0:0) (0:0:0))
        (INTERCONNECT parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/F parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/F1 (0:0:0) (0:0:0))
        (INTERCONNECT u_mult/P4 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/D (554:612:670) (554:612:670))
        (INTERCONNECT u_mult/P4 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/D (440:560:681) (440:560:681))
        (INTERCONNECT u_mult/P4 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/D (554:612:670) (554:612:670))
        (INTERCONNECT u_mult/P4 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/D (554:612:670) (554:612:670))
        (INTERCONNECT u_mult/P4 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/D (777:878:979) (777:878:979))
        (INTERCONNECT u_mult/P4 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/D (401:452:503) (401:452:503))
        (INTERCONNECT u_mult/P4 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/D (584:709:835) (584:709:835))
        (INTERCONNECT u_mult/P4 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/D (584:709:835) (584:709:835))
        (INTERCONNECT u_mult/P5 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/C (640:750:860) (640:750:860))
        (INTERCONNECT u_mult/P5 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/C (640:750:860) (640:750:860))
        (INTERCONNECT u_mult/P5 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/C (640:750:860) (640:750:860))
        (INTERCONNECT u_mult/P5 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/C (640:750:860) (640:750:860))
        (INTERCONNECT u_mult/P5 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/C (606:744:882) (606:744:882))
        (INTERCONNECT u_mult/P5 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/C (786:896:1006) (786:896:1006))
        (INTERCONNECT u_mult/P5 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/C (786:896:1006) (786:896:1006))
        (INTERCONNECT u_mult/P5 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/C (669:769:869) (669:769:869))
        (INTERCONNECT u_mult/P6 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/B (460:592:725) (460:592:725))
        (INTERCONNECT u_mult/P6 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/B (557:619:681) (557:619:681))
        (INTERCONNECT u_mult/P6 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/B (460:592:725) (460:592:725))
        (INTERCONNECT u_mult/P6 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/B (460:592:725) (460:592:725))
        (INTERCONNECT u_mult/P6 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/B (415:476:537) (415:476:537))
        (INTERCONNECT u_mult/P6 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/B (589:717:846) (589:717:846))
        (INTERCONNECT u_mult/P6 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/B (415:476:537) (415:476:537))
        (INTERCONNECT u_mult/P6 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/B (415:476:537) (415:476:537))
        (INTERCONNECT u_mult/P7 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/A (794:884:975) (794:884:975))
        (INTERCONNECT u_mult/P7 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/A (794:884:975) (794:884:975))
        (INTERCONNECT u_mult/P7 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/A (794:884:975) (794:884:975))
        (INTERCONNECT u_mult/P7 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/A (794:884:975) (794:884:975))
        (INTERCONNECT u_mult/P7 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/A (647:733:819) (647:733:819))
        (INTERCONNECT u_mult/P7 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/A (647:733:819) (647:733:819))
        (INTERCONNECT u_mult/P7 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/A (647:733:819) (647:733:819))
        (INTERCONNECT u_mult/P7 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/A (774:874:975) (774:874:975))
        (INTERCONNECT u_mult/P3 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/M (672:733:795) (672:733:795))
        (INTERCONNECT u_mult/P3 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/M (672:733:795) (672:733:795))
        (INTERCONNECT u_mult/P3 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/M (672:733:795) (672:733:795))
        (INTERCONNECT u_mult/P3 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/M (672:733:795) (672:733:795))
        (INTERCONNECT parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/F parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/F1 (0:0:0) (0:0:0))
        (INTERCONNECT u_mult/P2 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/M (707:754:802) (707:754:802))
        (INTERCONNECT u_mult/P2 parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/M (707:754:802) (707:754:802))
        (INTERCONNECT parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z/OFX parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/FXB (0:0:0) (0:0:0))
        (INTERCONNECT parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z/OFX parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/FXA (0:0:0) (0:0:0))
        (INTERCONNECT parity_TRELLIS_FF_Q_DI_L6MUX21_Z_SD_LUT4_Z/F parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/M (428:469:510) (428:469:510))
        (INTERCONNECT parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/OFX parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/FXB (0:0:0) (0:0:0))
        (INTERCONNECT parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z/OFX parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/FXA (0:0:0) (0:0:0))
        (INTERCONNECT parity_TRELLIS_FF_Q/Q q\$tr_io/I (796:894:992) (796:894:992))
        (INTERCONNECT b\$tr_io/O u_mult/B3 (1225:1349:1473) (1225:1349:1473))
        (INTERCONNECT parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z/OFX parity_TRELLIS_FF_Q/M (427:467:508) (427:467:508))
        (INTERCONNECT clk\$tr_io/O \$gbuf\$clk\$TRELLIS_IO_IN/CLKI (2809:3040:3272) (2809:3040:3272))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shift_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "MULT18X18D")
    (INSTANCE u_mult)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK0 P7 (483:530:578) (483:530:578))
        (IOPATH CLK0 P6 (483:530:578) (483:530:578))
        (IOPATH CLK0 P5 (483:530:578) (483:530:578))
        (IOPATH CLK0 P4 (483:530:578) (483:530:578))
        (IOPATH CLK0 P3 (483:530:578) (483:530:578))
        (IOPATH CLK0 P2 (483:530:578) (483:530:578))
        (IOPATH CLK0 P1 (483:530:578) (483:530:578))
        (IOPATH CLK0 P0 (483:530:578) (483:530:578))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge SIGNEDB) (posedge CLK0) (0:0:0) (126:136:147))
      (SETUPHOLD (negedge SIGNEDB) (posedge CLK0) (0:0:0) (126:136:147))
      (SETUPHOLD (posedge SIGNEDA) (posedge CLK0) (0:0:0) (126:136:147))
      (SETUPHOLD (negedge SIGNEDA) (posedge CLK0) (0:0:0) (126:136:147))
      (SETUPHOLD (posedge RST0) (posedge CLK0) (84:100:116) (42:52:63))
      (SETUPHOLD (negedge RST0) (posedge CLK0) (84:100:116) (42:52:63))
      (SETUPHOLD (posedge CE0) (posedge CLK0) (147:178:210) (0:10:21))
      (SETUPHOLD (negedge CE0) (posedge CLK0) (147:178:210) (0:10:21))
      (SETUPHOLD (posedge B3) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (negedge B3) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (posedge B2) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (negedge B2) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (posedge B1) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (negedge B1) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (posedge B0) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (negedge B0) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (posedge A3) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (negedge A3) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (posedge A2) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (negedge A2) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (posedge A1) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (negedge A1) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (posedge A0) (posedge CLK0) (21:31:42) (0:16:32))
      (SETUPHOLD (negedge A0) (posedge CLK0) (21:31:42) (0:16:32))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE parity_TRELLIS_FF_Q_DI_L6MUX21_Z_SD_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH M OFX (145:169:193) (145:169:193))
        (IOPATH F1 OFX (47:86:126) (47:86:126))
        (IOPATH D OFX (200:253:306) (200:253:306))
        (IOPATH C OFX (200:253:306) (200:253:306))
        (IOPATH B OFX (200:253:306) (200:253:306))
        (IOPATH A OFX (200:253:306) (200:253:306))
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH M OFX (145:169:193) (145:169:193))
        (IOPATH FXB OFX (142:161:180) (142:161:180))
        (IOPATH FXA OFX (142:160:179) (142:160:179))
        (IOPATH D OFX (200:253:306) (200:253:306))
        (IOPATH C OFX (200:253:306) (200:253:306))
        (IOPATH B OFX (200:253:306) (200:253:306))
        (IOPATH A OFX (200:253:306) (200:253:306))
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shift_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH M OFX (145:169:193) (145:169:193))
        (IOPATH F1 OFX (47:86:126) (47:86:126))
        (IOPATH D OFX (200:253:306) (200:253:306))
        (IOPATH C OFX (200:253:306) (200:253:306))
        (IOPATH B OFX (200:253:306) (200:253:306))
        (IOPATH A OFX (200:253:306) (200:253:306))
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH M OFX (145:169:193) (145:169:193))
        (IOPATH FXB OFX (142:161:180) (142:161:180))
        (IOPATH FXA OFX (142:160:179) (142:160:179))
        (IOPATH D OFX (200:253:306) (200:253:306))
        (IOPATH C OFX (200:253:306) (200:253:306))
        (IOPATH B OFX (200:253:306) (200:253:306))
        (IOPATH A OFX (200:253:306) (200:253:306))
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE q\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shift_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH M OFX (145:169:193) (145:169:193))
        (IOPATH F1 OFX (47:86:126) (47:86:126))
        (IOPATH D OFX (200:253:306) (200:253:306))
        (IOPATH C OFX (200:253:306) (200:253:306))
        (IOPATH B OFX (200:253:306) (200:253:306))
        (IOPATH A OFX (200:253:306) (200:253:306))
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH M OFX (145:169:193) (145:169:193))
        (IOPATH FXB OFX (142:161:180) (142:161:180))
        (IOPATH FXA OFX (142:160:179) (142:160:179))
        (IOPATH D OFX (200:253:306) (200:253:306))
        (IOPATH C OFX (200:253:306) (200:253:306))
        (IOPATH B OFX (200:253:306) (200:253:306))
        (IOPATH A OFX (200:253:306) (200:253:306))
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_BLUT_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH M OFX (145:169:193) (145:169:193))
        (IOPATH F1 OFX (47:86:126) (47:86:126))
        (IOPATH D OFX (200:253:306) (200:253:306))
        (IOPATH C OFX (200:253:306) (200:253:306))
        (IOPATH B OFX (200:253:306) (200:253:306))
        (IOPATH A OFX (200:253:306) (200:253:306))
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE parity_TRELLIS_FF_Q_DI_L6MUX21_Z_D0_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z)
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_VCC)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE a\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE b\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shift_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE parity_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
)
