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
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO address_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO address_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO address_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO address_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO read_q_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO u_ram/CLKA (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO u_ram/CLKB (0:0:0) (0:0:0))
        (INTERCONNECT b\$tr_io/O u_ram/DIA1 (1413:1546:1680) (1413:1546:1680))
        (INTERCONNECT address_TRELLIS_FF_Q_DI_LUT4_Z/F address_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT clk\$tr_io/O \$gbuf\$clk\$TRELLIS_IO_IN/CLKI (2809:3040:3272) (2809:3040:3272))
        (INTERCONNECT a_LUT4_A_Z_PFUMX_ALUT_Z_LUT4_Z_1/F address_TRELLIS_FF_Q_1/DI (98:108:118) (98:108:118))
        (INTERCONNECT u_ram/DOB0 u_ram/DIA0 (50:50:50) (50:50:50))
        (INTERCONNECT a_LUT4_A_Z_PFUMX_ALUT_Z_LUT4_Z/F address_TRELLIS_FF_Q_2/DI (98:108:118) (98:108:118))
        (INTERCONNECT read_q_TRELLIS_FF_Q/Q q\$tr_io/I (1548:1694:1840) (1548:1694:1840))
        (INTERCONNECT u_ram/DOB1 read_q_TRELLIS_FF_Q/M (483:518:553) (483:518:553))
        (INTERCONNECT a_LUT4_A_Z_PFUMX_ALUT_BLUT_LUT4_Z/OFX address_TRELLIS_FF_Q_3/M (280:316:352) (280:316:352))
        (INTERCONNECT address_TRELLIS_FF_Q/Q a_LUT4_A_Z_PFUMX_ALUT_BLUT_LUT4_Z/M (442:484:527) (442:484:527))
        (INTERCONNECT address_TRELLIS_FF_Q/Q a_LUT4_A_Z_PFUMX_ALUT_Z_LUT4_Z/D (671:751:832) (671:751:832))
        (INTERCONNECT address_TRELLIS_FF_Q/Q a_LUT4_A_Z_PFUMX_ALUT_Z_LUT4_Z_1/D (695:774:854) (695:774:854))
        (INTERCONNECT address_TRELLIS_FF_Q/Q address_TRELLIS_FF_Q_DI_LUT4_Z/D (121:147:173) (121:147:173))
        (INTERCONNECT address_TRELLIS_FF_Q/Q u_ram/ADA3 (1074:1211:1348) (1074:1211:1348))
        (INTERCONNECT address_TRELLIS_FF_Q/Q u_ram/ADB6 (1063:1194:1326) (1063:1194:1326))
        (INTERCONNECT a_LUT4_A/F a_LUT4_A_Z_PFUMX_ALUT_BLUT_LUT4_Z/F1 (0:0:0) (0:0:0))
        (INTERCONNECT address_TRELLIS_FF_Q_1/Q a_LUT4_A/D (495:580:665) (495:580:665))
        (INTERCONNECT address_TRELLIS_FF_Q_1/Q a_LUT4_A_Z_PFUMX_ALUT_Z_LUT4_Z/C (292:395:498) (292:395:498))
        (INTERCONNECT address_TRELLIS_FF_Q_1/Q a_LUT4_A_Z_PFUMX_ALUT_Z_LUT4_Z_1/C (292:395:498) (292:395:498))
        (INTERCONNECT address_TRELLIS_FF_Q_1/Q u_ram/ADA4 (1119:1248:1377) (1119:1248:1377))
        (INTERCONNECT address_TRELLIS_FF_Q_1/Q u_ram/ADB5 (983:1113:1243) (983:1113:1243))
        (INTERCONNECT address_TRELLIS_FF_Q_2/Q a_LUT4_A/C (293:339:385) (293:339:385))
        (INTERCONNECT address_TRELLIS_FF_Q_2/Q a_LUT4_A_Z_PFUMX_ALUT_Z_LUT4_Z/B (121:147:173) (121:147:173))
        (INTERCONNECT address_TRELLIS_FF_Q_2/Q u_ram/ADA5 (1125:1257:1389) (1125:1257:1389))
        (INTERCONNECT address_TRELLIS_FF_Q_2/Q u_ram/ADB4 (986:1115:1245) (986:1115:1245))
        (INTERCONNECT address_TRELLIS_FF_Q_3/Q a_LUT4_A/B (286:385:485) (286:385:485))
        (INTERCONNECT address_TRELLIS_FF_Q_3/Q a_LUT4_A_Z_PFUMX_ALUT_BLUT_LUT4_Z/D (253:285:318) (253:285:318))
        (INTERCONNECT address_TRELLIS_FF_Q_3/Q u_ram/ADA6 (1069:1198:1328) (1069:1198:1328))
        (INTERCONNECT address_TRELLIS_FF_Q_3/Q u_ram/ADB3 (1079:1213:1347) (1079:1213:1347))
        (INTERCONNECT a\$tr_io/O a_LUT4_A/A (1148:1276:1405) (1148:1276:1405))
        (INTERCONNECT a\$tr_io/O a_LUT4_A_Z_PFUMX_ALUT_Z_LUT4_Z/A (1093:1217:1341) (1093:1217:1341))
        (INTERCONNECT a\$tr_io/O a_LUT4_A_Z_PFUMX_ALUT_Z_LUT4_Z_1/B (969:1081:1193) (969:1081:1193))
        (INTERCONNECT a\$tr_io/O address_TRELLIS_FF_Q_DI_LUT4_Z/C (1151:1279:1407) (1151:1279:1407))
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
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE address_TRELLIS_FF_Q_3)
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
    (CELLTYPE "DP16KD")
    (INSTANCE u_ram)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKB DOB1 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB0 (4246:4254:4263) (4246:4254:4263))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DIA1) (posedge CLKA) (179:179:179) (30:30:30))
      (SETUPHOLD (negedge DIA1) (posedge CLKA) (179:179:179) (30:30:30))
      (SETUPHOLD (posedge DIA0) (posedge CLKA) (179:179:179) (30:30:30))
      (SETUPHOLD (negedge DIA0) (posedge CLKA) (179:179:179) (30:30:30))
      (SETUPHOLD (posedge ADB6) (posedge CLKB) (174:174:174) (86:86:86))
      (SETUPHOLD (negedge ADB6) (posedge CLKB) (174:174:174) (86:86:86))
      (SETUPHOLD (posedge ADB5) (posedge CLKB) (174:174:174) (86:86:86))
      (SETUPHOLD (negedge ADB5) (posedge CLKB) (174:174:174) (86:86:86))
      (SETUPHOLD (posedge ADB4) (posedge CLKB) (174:174:174) (86:86:86))
      (SETUPHOLD (negedge ADB4) (posedge CLKB) (174:174:174) (86:86:86))
      (SETUPHOLD (posedge ADB3) (posedge CLKB) (174:174:174) (86:86:86))
      (SETUPHOLD (negedge ADB3) (posedge CLKB) (174:174:174) (86:86:86))
      (SETUPHOLD (posedge ADA6) (posedge CLKA) (202:202:202) (5:5:5))
      (SETUPHOLD (negedge ADA6) (posedge CLKA) (202:202:202) (5:5:5))
      (SETUPHOLD (posedge ADA5) (posedge CLKA) (202:202:202) (5:5:5))
      (SETUPHOLD (negedge ADA5) (posedge CLKA) (202:202:202) (5:5:5))
      (SETUPHOLD (posedge ADA4) (posedge CLKA) (202:202:202) (5:5:5))
      (SETUPHOLD (negedge ADA4) (posedge CLKA) (202:202:202) (5:5:5))
      (SETUPHOLD (posedge ADA3) (posedge CLKA) (202:202:202) (5:5:5))
      (SETUPHOLD (negedge ADA3) (posedge CLKA) (202:202:202) (5:5:5))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE address_TRELLIS_FF_Q_2)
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
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE address_TRELLIS_FF_Q_1)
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
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE read_q_TRELLIS_FF_Q)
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
    (INSTANCE address_TRELLIS_FF_Q)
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
    (INSTANCE q\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE a_LUT4_A_Z_PFUMX_ALUT_Z_LUT4_Z_1)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE a_LUT4_A_Z_PFUMX_ALUT_Z_LUT4_Z)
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
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE a\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE address_TRELLIS_FF_Q_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE b\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE a_LUT4_A_Z_PFUMX_ALUT_BLUT_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH M OFX (145:169:193) (145:169:193))
        (IOPATH F1 OFX (47:86:126) (47:86:126))
        (IOPATH D OFX (200:253:306) (200:253:306))
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_VCC)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE a_LUT4_A)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
)
