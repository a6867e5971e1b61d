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
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO fall_q_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO rise_q_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO a\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$PACKER_GND/F a\$tr_io\$IOL/LSR (470:493:516) (470:493:516))
        (INTERCONNECT a\$tr_io/O a\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT a\$tr_io\$IOL/RXDATA0 rise_q_TRELLIS_FF_Q/M (578:640:702) (578:640:702))
        (INTERCONNECT q_LUT4_Z/F q\$tr_io/I (596:676:757) (596:676:757))
        (INTERCONNECT rise_q_TRELLIS_FF_Q/Q q_LUT4_Z/C (511:587:663) (511:587:663))
        (INTERCONNECT b\$tr_io/O q_LUT4_Z/B (626:688:751) (626:688:751))
        (INTERCONNECT fall_q_TRELLIS_FF_Q/Q q_LUT4_Z/D (306:419:532) (306:419:532))
        (INTERCONNECT a\$tr_io\$IOL/RXDATA1 fall_q_TRELLIS_FF_Q/M (578:640:702) (578:640:702))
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE a\$tr_io\$IOL)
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
    (INSTANCE a\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE b\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE rise_q_TRELLIS_FF_Q)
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
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE q_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE q\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fall_q_TRELLIS_FF_Q)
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
