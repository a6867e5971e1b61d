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
        (INTERCONNECT a\$tr_io/O u_near/M (970:1036:1102) (970:1036:1102))
        (INTERCONNECT b\$tr_io/O u_far/M (1033:1121:1210) (1033:1121:1210))
        (INTERCONNECT clk\$tr_io/O u_far/CLK (756:811:866) (756:811:866))
        (INTERCONNECT clk\$tr_io/O u_near/CLK (930:997:1065) (930:997:1065))
        (INTERCONNECT clk\$tr_io/O u_sink/CLK (930:997:1065) (930:997:1065))
        (INTERCONNECT u_both/F u_sink/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_sink/Q q\$tr_io/I (991:1111:1231) (991:1111:1231))
        (INTERCONNECT u_far/Q u_both/B (279:321:364) (279:321:364))
        (INTERCONNECT u_near/Q u_both/A (284:382:481) (284:382:481))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_VCC)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE q\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_near)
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
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE b\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_far)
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
    (INSTANCE u_sink)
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
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE u_both)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
)
