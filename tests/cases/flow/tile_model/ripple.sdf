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
        (INTERCONNECT b\$tr_io/O q_LUT4_Z/C (551:674:797) (551:674:797))
        (INTERCONNECT first_TRELLIS_FF_Q/Q second_TRELLIS_FF_Q/M (263:288:313) (263:288:313))
        (INTERCONNECT a\$tr_io/O first_TRELLIS_FF_Q/M (721:775:829) (721:775:829))
        (INTERCONNECT q_LUT4_Z/F q\$tr_io/I (703:807:911) (703:807:911))
        (INTERCONNECT divided_TRELLIS_FF_Q/Q divided_TRELLIS_FF_Q_DI_LUT4_Z/D (121:147:173) (121:147:173))
        (INTERCONNECT divided_TRELLIS_FF_Q/Q first_TRELLIS_FF_Q/CLK (477:501:525) (477:501:525))
        (INTERCONNECT divided_TRELLIS_FF_Q/Q second_TRELLIS_FF_Q/CLK (477:501:525) (477:501:525))
        (INTERCONNECT second_TRELLIS_FF_Q/Q q_LUT4_Z/D (272:316:361) (272:316:361))
        (INTERCONNECT divided_TRELLIS_FF_Q_DI_LUT4_Z/F divided_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT clk\$tr_io/O divided_TRELLIS_FF_Q/CLK (657:706:755) (657:706:755))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE q_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE q\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE first_TRELLIS_FF_Q)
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
    (INSTANCE a\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE second_TRELLIS_FF_Q)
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
    (INSTANCE b\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE divided_TRELLIS_FF_Q_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE divided_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
)
