# Bad case of scripts/pin_list.py: the pad ring of the routed layout (pad cells, bond pads, corners, ports
# and the nets of the bond pads, routing left out), with these defects; every check of the pin list fails:
#   1 pb_data[3] and pb_data[4] swapped on the north edge (pad cells, bond pads and port pins)
#   2 the bond pad of jtag_tdi has a master that no LEF holds
#   3 the port pa_data[1] is 10 um off its bond pad
#   4 pd_valid, an output, stands on an input pad cell
#   5 pd_sob stands on an analog pad cell, which has no pad-to-core and no core-to-pad pin
#   6 the bond pad of io_rst_n stands between two pad cells
#   7 a second bond pad, on no net, stands in front of core_rst_n
#   8 the bond pad of the west VDD pad is on VSS
#   9 the net of pc_valid does not reach the pad pin of its pad cell
#  10 the net of pc_par has no port
#  11 scan_en is named scan_enable, a signal without a role
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dvt_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4205000 1666100 ) ;
COMPONENTS 185 ;
    - IO_BOND_u_pad_core_clk bondpad_70x70 + FIXED ( 1851000 70000 ) N ;
    - IO_BOND_u_pad_core_rst_n bondpad_70x70 + FIXED ( 70000 371000 ) FW ;
    - IO_BOND_u_pad_io_clk bondpad_70x70 + FIXED ( 1959000 70000 ) N ;
    - IO_BOND_u_pad_io_rst_n bondpad_70x70 + FIXED ( 70000 640000 ) FW ;
    - IO_BOND_u_pad_iovdd_n0 bondpad_70x70 + FIXED ( 415000 1526000 ) FS ;
    - IO_BOND_u_pad_iovdd_n1 bondpad_70x70 + FIXED ( 2110000 1526000 ) FS ;
    - IO_BOND_u_pad_iovdd_n2 bondpad_70x70 + FIXED ( 3720000 1526000 ) FS ;
    - IO_BOND_u_pad_iovdd_s0 bondpad_70x70 + FIXED ( 1743000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_w0 bondpad_70x70 + FIXED ( 70000 1055000 ) FW ;
    - IO_BOND_u_pad_iovss_n0 bondpad_70x70 + FIXED ( 330000 1526000 ) FS ;
    - IO_BOND_u_pad_iovss_n1 bondpad_70x70 + FIXED ( 2025000 1526000 ) FS ;
    - IO_BOND_u_pad_iovss_n2 bondpad_70x70 + FIXED ( 3805000 1526000 ) FS ;
    - IO_BOND_u_pad_iovss_s0 bondpad_70x70 + FIXED ( 1635000 70000 ) N ;
    - IO_BOND_u_pad_iovss_w0 bondpad_70x70 + FIXED ( 70000 1226000 ) FW ;
    - IO_BOND_u_pad_jtag_tck bondpad_70x70 + FIXED ( 4065000 358000 ) W ;
    - IO_BOND_u_pad_jtag_tdi bondpad_60x60 + FIXED ( 4065000 945000 ) W ;
    - IO_BOND_u_pad_jtag_tdo bondpad_70x70 + FIXED ( 4065000 1091000 ) W ;
    - IO_BOND_u_pad_jtag_tms bondpad_70x70 + FIXED ( 4065000 505000 ) W ;
    - IO_BOND_u_pad_jtag_trst_n bondpad_70x70 + FIXED ( 4065000 1238000 ) W ;
    - IO_BOND_u_pad_pa_data_0 bondpad_70x70 + FIXED ( 555000 70000 ) N ;
    - IO_BOND_u_pad_pa_data_1 bondpad_70x70 + FIXED ( 663000 70000 ) N ;
    - IO_BOND_u_pad_pa_data_2 bondpad_70x70 + FIXED ( 771000 70000 ) N ;
    - IO_BOND_u_pad_pa_data_3 bondpad_70x70 + FIXED ( 879000 70000 ) N ;
    - IO_BOND_u_pad_pa_data_4 bondpad_70x70 + FIXED ( 987000 70000 ) N ;
    - IO_BOND_u_pad_pa_data_5 bondpad_70x70 + FIXED ( 1095000 70000 ) N ;
    - IO_BOND_u_pad_pa_data_6 bondpad_70x70 + FIXED ( 1203000 70000 ) N ;
    - IO_BOND_u_pad_pa_data_7 bondpad_70x70 + FIXED ( 1311000 70000 ) N ;
    - IO_BOND_u_pad_pa_ready bondpad_70x70 + FIXED ( 1527000 70000 ) N ;
    - IO_BOND_u_pad_pa_valid bondpad_70x70 + FIXED ( 1419000 70000 ) N ;
    - IO_BOND_u_pad_pb_data_0 bondpad_70x70 + FIXED ( 740000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_1 bondpad_70x70 + FIXED ( 820000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_10 bondpad_70x70 + FIXED ( 1540000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_11 bondpad_70x70 + FIXED ( 1620000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_12 bondpad_70x70 + FIXED ( 1700000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_13 bondpad_70x70 + FIXED ( 1780000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_14 bondpad_70x70 + FIXED ( 1860000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_15 bondpad_70x70 + FIXED ( 1940000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_2 bondpad_70x70 + FIXED ( 900000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_3 bondpad_70x70 + FIXED ( 1060000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_4 bondpad_70x70 + FIXED ( 980000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_5 bondpad_70x70 + FIXED ( 1140000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_6 bondpad_70x70 + FIXED ( 1220000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_7 bondpad_70x70 + FIXED ( 1300000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_8 bondpad_70x70 + FIXED ( 1380000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_data_9 bondpad_70x70 + FIXED ( 1460000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_par bondpad_70x70 + FIXED ( 660000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_ready bondpad_70x70 + FIXED ( 500000 1526000 ) FS ;
    - IO_BOND_u_pad_pb_valid bondpad_70x70 + FIXED ( 580000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_0 bondpad_70x70 + FIXED ( 3395000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_1 bondpad_70x70 + FIXED ( 3315000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_10 bondpad_70x70 + FIXED ( 2595000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_11 bondpad_70x70 + FIXED ( 2515000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_12 bondpad_70x70 + FIXED ( 2435000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_13 bondpad_70x70 + FIXED ( 2355000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_14 bondpad_70x70 + FIXED ( 2275000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_15 bondpad_70x70 + FIXED ( 2195000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_2 bondpad_70x70 + FIXED ( 3235000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_3 bondpad_70x70 + FIXED ( 3155000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_4 bondpad_70x70 + FIXED ( 3075000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_5 bondpad_70x70 + FIXED ( 2995000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_6 bondpad_70x70 + FIXED ( 2915000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_7 bondpad_70x70 + FIXED ( 2835000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_8 bondpad_70x70 + FIXED ( 2755000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_data_9 bondpad_70x70 + FIXED ( 2675000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_par bondpad_70x70 + FIXED ( 3475000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_ready bondpad_70x70 + FIXED ( 3635000 1526000 ) FS ;
    - IO_BOND_u_pad_pc_valid bondpad_70x70 + FIXED ( 3555000 1526000 ) FS ;
    - IO_BOND_u_pad_pd_data_0 bondpad_70x70 + FIXED ( 2500000 70000 ) N ;
    - IO_BOND_u_pad_pd_data_1 bondpad_70x70 + FIXED ( 2608000 70000 ) N ;
    - IO_BOND_u_pad_pd_data_2 bondpad_70x70 + FIXED ( 2716000 70000 ) N ;
    - IO_BOND_u_pad_pd_data_3 bondpad_70x70 + FIXED ( 2824000 70000 ) N ;
    - IO_BOND_u_pad_pd_data_4 bondpad_70x70 + FIXED ( 2932000 70000 ) N ;
    - IO_BOND_u_pad_pd_data_5 bondpad_70x70 + FIXED ( 3040000 70000 ) N ;
    - IO_BOND_u_pad_pd_data_6 bondpad_70x70 + FIXED ( 3148000 70000 ) N ;
    - IO_BOND_u_pad_pd_data_7 bondpad_70x70 + FIXED ( 3256000 70000 ) N ;
    - IO_BOND_u_pad_pd_ready bondpad_70x70 + FIXED ( 3580000 70000 ) N ;
    - IO_BOND_u_pad_pd_sob bondpad_70x70 + FIXED ( 3472000 70000 ) N ;
    - IO_BOND_u_pad_pd_valid bondpad_70x70 + FIXED ( 3364000 70000 ) N ;
    - IO_BOND_u_pad_scan_en bondpad_70x70 + FIXED ( 2392000 70000 ) N ;
    - IO_BOND_u_pad_test_mode bondpad_70x70 + FIXED ( 2284000 70000 ) N ;
    - IO_BOND_u_pad_vdd_e0 bondpad_70x70 + FIXED ( 4065000 651000 ) W ;
    - IO_BOND_u_pad_vdd_s0 bondpad_70x70 + FIXED ( 447000 70000 ) N ;
    - IO_BOND_u_pad_vdd_s1 bondpad_70x70 + FIXED ( 2068000 70000 ) N ;
    - IO_BOND_u_pad_vdd_s2 bondpad_70x70 + FIXED ( 3688000 70000 ) N ;
    - IO_BOND_u_pad_vdd_w0 bondpad_70x70 + FIXED ( 70000 713000 ) FW ;
    - IO_BOND_u_pad_vss_e0 bondpad_70x70 + FIXED ( 4065000 798000 ) W ;
    - IO_BOND_u_pad_vss_s0 bondpad_70x70 + FIXED ( 339000 70000 ) N ;
    - IO_BOND_u_pad_vss_s1 bondpad_70x70 + FIXED ( 2176000 70000 ) N ;
    - IO_BOND_u_pad_vss_s2 bondpad_70x70 + FIXED ( 3796000 70000 ) N ;
    - IO_BOND_u_pad_vss_w0 bondpad_70x70 + FIXED ( 70000 884000 ) FW ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 3885000 1346000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 1346000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 3885000 140000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 1846000 140000 ) N ;
    - u_pad_core_rst_n sg13g2_IOPadIn + FIXED ( 140000 366000 ) FW ;
    - u_pad_io_clk sg13g2_IOPadIn + FIXED ( 1954000 140000 ) N ;
    - u_pad_io_rst_n sg13g2_IOPadIn + FIXED ( 140000 537000 ) FW ;
    - u_pad_iovdd_n0 sg13g2_IOPadIOVdd + FIXED ( 410000 1346000 ) FS ;
    - u_pad_iovdd_n1 sg13g2_IOPadIOVdd + FIXED ( 2105000 1346000 ) FS ;
    - u_pad_iovdd_n2 sg13g2_IOPadIOVdd + FIXED ( 3715000 1346000 ) FS ;
    - u_pad_iovdd_s0 sg13g2_IOPadIOVdd + FIXED ( 1738000 140000 ) N ;
    - u_pad_iovdd_w0 sg13g2_IOPadIOVdd + FIXED ( 140000 1050000 ) FW ;
    - u_pad_iovss_n0 sg13g2_IOPadIOVss + FIXED ( 325000 1346000 ) FS ;
    - u_pad_iovss_n1 sg13g2_IOPadIOVss + FIXED ( 2020000 1346000 ) FS ;
    - u_pad_iovss_n2 sg13g2_IOPadIOVss + FIXED ( 3800000 1346000 ) FS ;
    - u_pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 1630000 140000 ) N ;
    - u_pad_iovss_w0 sg13g2_IOPadIOVss + FIXED ( 140000 1221000 ) FW ;
    - u_pad_jtag_tck sg13g2_IOPadIn + FIXED ( 3885000 353000 ) W ;
    - u_pad_jtag_tdi sg13g2_IOPadIn + FIXED ( 3885000 940000 ) W ;
    - u_pad_jtag_tdo sg13g2_IOPadOut30mA + FIXED ( 3885000 1086000 ) W ;
    - u_pad_jtag_tms sg13g2_IOPadIn + FIXED ( 3885000 500000 ) W ;
    - u_pad_jtag_trst_n sg13g2_IOPadIn + FIXED ( 3885000 1233000 ) W ;
    - u_pad_pa_data_0 sg13g2_IOPadIn + FIXED ( 550000 140000 ) N ;
    - u_pad_pa_data_1 sg13g2_IOPadIn + FIXED ( 658000 140000 ) N ;
    - u_pad_pa_data_2 sg13g2_IOPadIn + FIXED ( 766000 140000 ) N ;
    - u_pad_pa_data_3 sg13g2_IOPadIn + FIXED ( 874000 140000 ) N ;
    - u_pad_pa_data_4 sg13g2_IOPadIn + FIXED ( 982000 140000 ) N ;
    - u_pad_pa_data_5 sg13g2_IOPadIn + FIXED ( 1090000 140000 ) N ;
    - u_pad_pa_data_6 sg13g2_IOPadIn + FIXED ( 1198000 140000 ) N ;
    - u_pad_pa_data_7 sg13g2_IOPadIn + FIXED ( 1306000 140000 ) N ;
    - u_pad_pa_ready sg13g2_IOPadOut30mA + FIXED ( 1522000 140000 ) N ;
    - u_pad_pa_valid sg13g2_IOPadIn + FIXED ( 1414000 140000 ) N ;
    - u_pad_pb_data_0 sg13g2_IOPadOut30mA + FIXED ( 735000 1346000 ) FS ;
    - u_pad_pb_data_1 sg13g2_IOPadOut30mA + FIXED ( 815000 1346000 ) FS ;
    - u_pad_pb_data_10 sg13g2_IOPadOut30mA + FIXED ( 1535000 1346000 ) FS ;
    - u_pad_pb_data_11 sg13g2_IOPadOut30mA + FIXED ( 1615000 1346000 ) FS ;
    - u_pad_pb_data_12 sg13g2_IOPadOut30mA + FIXED ( 1695000 1346000 ) FS ;
    - u_pad_pb_data_13 sg13g2_IOPadOut30mA + FIXED ( 1775000 1346000 ) FS ;
    - u_pad_pb_data_14 sg13g2_IOPadOut30mA + FIXED ( 1855000 1346000 ) FS ;
    - u_pad_pb_data_15 sg13g2_IOPadOut30mA + FIXED ( 1935000 1346000 ) FS ;
    - u_pad_pb_data_2 sg13g2_IOPadOut30mA + FIXED ( 895000 1346000 ) FS ;
    - u_pad_pb_data_3 sg13g2_IOPadOut30mA + FIXED ( 1055000 1346000 ) FS ;
    - u_pad_pb_data_4 sg13g2_IOPadOut30mA + FIXED ( 975000 1346000 ) FS ;
    - u_pad_pb_data_5 sg13g2_IOPadOut30mA + FIXED ( 1135000 1346000 ) FS ;
    - u_pad_pb_data_6 sg13g2_IOPadOut30mA + FIXED ( 1215000 1346000 ) FS ;
    - u_pad_pb_data_7 sg13g2_IOPadOut30mA + FIXED ( 1295000 1346000 ) FS ;
    - u_pad_pb_data_8 sg13g2_IOPadOut30mA + FIXED ( 1375000 1346000 ) FS ;
    - u_pad_pb_data_9 sg13g2_IOPadOut30mA + FIXED ( 1455000 1346000 ) FS ;
    - u_pad_pb_par sg13g2_IOPadOut30mA + FIXED ( 655000 1346000 ) FS ;
    - u_pad_pb_ready sg13g2_IOPadIn + FIXED ( 495000 1346000 ) FS ;
    - u_pad_pb_valid sg13g2_IOPadOut30mA + FIXED ( 575000 1346000 ) FS ;
    - u_pad_pc_data_0 sg13g2_IOPadIn + FIXED ( 3390000 1346000 ) FS ;
    - u_pad_pc_data_1 sg13g2_IOPadIn + FIXED ( 3310000 1346000 ) FS ;
    - u_pad_pc_data_10 sg13g2_IOPadIn + FIXED ( 2590000 1346000 ) FS ;
    - u_pad_pc_data_11 sg13g2_IOPadIn + FIXED ( 2510000 1346000 ) FS ;
    - u_pad_pc_data_12 sg13g2_IOPadIn + FIXED ( 2430000 1346000 ) FS ;
    - u_pad_pc_data_13 sg13g2_IOPadIn + FIXED ( 2350000 1346000 ) FS ;
    - u_pad_pc_data_14 sg13g2_IOPadIn + FIXED ( 2270000 1346000 ) FS ;
    - u_pad_pc_data_15 sg13g2_IOPadIn + FIXED ( 2190000 1346000 ) FS ;
    - u_pad_pc_data_2 sg13g2_IOPadIn + FIXED ( 3230000 1346000 ) FS ;
    - u_pad_pc_data_3 sg13g2_IOPadIn + FIXED ( 3150000 1346000 ) FS ;
    - u_pad_pc_data_4 sg13g2_IOPadIn + FIXED ( 3070000 1346000 ) FS ;
    - u_pad_pc_data_5 sg13g2_IOPadIn + FIXED ( 2990000 1346000 ) FS ;
    - u_pad_pc_data_6 sg13g2_IOPadIn + FIXED ( 2910000 1346000 ) FS ;
    - u_pad_pc_data_7 sg13g2_IOPadIn + FIXED ( 2830000 1346000 ) FS ;
    - u_pad_pc_data_8 sg13g2_IOPadIn + FIXED ( 2750000 1346000 ) FS ;
    - u_pad_pc_data_9 sg13g2_IOPadIn + FIXED ( 2670000 1346000 ) FS ;
    - u_pad_pc_par sg13g2_IOPadIn + FIXED ( 3470000 1346000 ) FS ;
    - u_pad_pc_ready sg13g2_IOPadOut30mA + FIXED ( 3630000 1346000 ) FS ;
    - u_pad_pc_valid sg13g2_IOPadIn + FIXED ( 3550000 1346000 ) FS ;
    - u_pad_pd_data_0 sg13g2_IOPadOut30mA + FIXED ( 2495000 140000 ) N ;
    - u_pad_pd_data_1 sg13g2_IOPadOut30mA + FIXED ( 2603000 140000 ) N ;
    - u_pad_pd_data_2 sg13g2_IOPadOut30mA + FIXED ( 2711000 140000 ) N ;
    - u_pad_pd_data_3 sg13g2_IOPadOut30mA + FIXED ( 2819000 140000 ) N ;
    - u_pad_pd_data_4 sg13g2_IOPadOut30mA + FIXED ( 2927000 140000 ) N ;
    - u_pad_pd_data_5 sg13g2_IOPadOut30mA + FIXED ( 3035000 140000 ) N ;
    - u_pad_pd_data_6 sg13g2_IOPadOut30mA + FIXED ( 3143000 140000 ) N ;
    - u_pad_pd_data_7 sg13g2_IOPadOut30mA + FIXED ( 3251000 140000 ) N ;
    - u_pad_pd_ready sg13g2_IOPadIn + FIXED ( 3575000 140000 ) N ;
    - u_pad_pd_sob sg13g2_IOPadAnalog + FIXED ( 3467000 140000 ) N ;
    - u_pad_pd_valid sg13g2_IOPadIn + FIXED ( 3359000 140000 ) N ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 2387000 140000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 2279000 140000 ) N ;
    - u_pad_vdd_e0 sg13g2_IOPadVdd + FIXED ( 3885000 646000 ) W ;
    - u_pad_vdd_s0 sg13g2_IOPadVdd + FIXED ( 442000 140000 ) N ;
    - u_pad_vdd_s1 sg13g2_IOPadVdd + FIXED ( 2063000 140000 ) N ;
    - u_pad_vdd_s2 sg13g2_IOPadVdd + FIXED ( 3683000 140000 ) N ;
    - u_pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 140000 708000 ) FW ;
    - u_pad_vss_e0 sg13g2_IOPadVss + FIXED ( 3885000 793000 ) W ;
    - u_pad_vss_s0 sg13g2_IOPadVss + FIXED ( 334000 140000 ) N ;
    - u_pad_vss_s1 sg13g2_IOPadVss + FIXED ( 2171000 140000 ) N ;
    - u_pad_vss_s2 sg13g2_IOPadVss + FIXED ( 3791000 140000 ) N ;
    - u_pad_vss_w0 sg13g2_IOPadVss + FIXED ( 140000 879000 ) FW ;
    - IO_BOND_extra bondpad_70x70 + FIXED ( 70000 371000 ) FW ;
END COMPONENTS
PINS 74 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1090000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1778000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3755000 1561000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2145000 1561000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 450000 1561000 ) N ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1261000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1670000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3840000 1561000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2060000 1561000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 365000 1561000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 748000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 4100000 686000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3723000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2103000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 482000 105000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 919000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 4100000 833000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3831000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2211000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 374000 105000 ) N ;
    - core_clk + NET core_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1886000 105000 ) N ;
    - core_rst_n + NET core_rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 406000 ) N ;
    - io_clk + NET io_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1994000 105000 ) N ;
    - io_rst_n + NET io_rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 577000 ) N ;
    - jtag_tck + NET jtag_tck + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 4100000 393000 ) N ;
    - jtag_tdi + NET jtag_tdi + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 4100000 980000 ) N ;
    - jtag_tdo + NET jtag_tdo + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 4100000 1126000 ) N ;
    - jtag_tms + NET jtag_tms + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 4100000 540000 ) N ;
    - jtag_trst_n + NET jtag_trst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 4100000 1273000 ) N ;
    - pa_data[0] + NET pa_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 590000 105000 ) N ;
    - pa_data[1] + NET pa_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 708000 105000 ) N ;
    - pa_data[2] + NET pa_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 806000 105000 ) N ;
    - pa_data[3] + NET pa_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 914000 105000 ) N ;
    - pa_data[4] + NET pa_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1022000 105000 ) N ;
    - pa_data[5] + NET pa_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1130000 105000 ) N ;
    - pa_data[6] + NET pa_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1238000 105000 ) N ;
    - pa_data[7] + NET pa_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1346000 105000 ) N ;
    - pa_ready + NET pa_ready + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1562000 105000 ) N ;
    - pa_valid + NET pa_valid + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1454000 105000 ) N ;
    - pb_data[0] + NET pb_data[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 775000 1561000 ) N ;
    - pb_data[10] + NET pb_data[10] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1575000 1561000 ) N ;
    - pb_data[11] + NET pb_data[11] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1655000 1561000 ) N ;
    - pb_data[12] + NET pb_data[12] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1735000 1561000 ) N ;
    - pb_data[13] + NET pb_data[13] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1815000 1561000 ) N ;
    - pb_data[14] + NET pb_data[14] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1895000 1561000 ) N ;
    - pb_data[15] + NET pb_data[15] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1975000 1561000 ) N ;
    - pb_data[1] + NET pb_data[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 855000 1561000 ) N ;
    - pb_data[2] + NET pb_data[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 935000 1561000 ) N ;
    - pb_data[3] + NET pb_data[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1095000 1561000 ) N ;
    - pb_data[4] + NET pb_data[4] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1015000 1561000 ) N ;
    - pb_data[5] + NET pb_data[5] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1175000 1561000 ) N ;
    - pb_data[6] + NET pb_data[6] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1255000 1561000 ) N ;
    - pb_data[7] + NET pb_data[7] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1335000 1561000 ) N ;
    - pb_data[8] + NET pb_data[8] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1415000 1561000 ) N ;
    - pb_data[9] + NET pb_data[9] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1495000 1561000 ) N ;
    - pb_par + NET pb_par + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 695000 1561000 ) N ;
    - pb_ready + NET pb_ready + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 535000 1561000 ) N ;
    - pb_valid + NET pb_valid + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 615000 1561000 ) N ;
    - pc_data[0] + NET pc_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3430000 1561000 ) N ;
    - pc_data[10] + NET pc_data[10] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2630000 1561000 ) N ;
    - pc_data[11] + NET pc_data[11] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2550000 1561000 ) N ;
    - pc_data[12] + NET pc_data[12] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2470000 1561000 ) N ;
    - pc_data[13] + NET pc_data[13] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2390000 1561000 ) N ;
    - pc_data[14] + NET pc_data[14] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2310000 1561000 ) N ;
    - pc_data[15] + NET pc_data[15] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2230000 1561000 ) N ;
    - pc_data[1] + NET pc_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3350000 1561000 ) N ;
    - pc_data[2] + NET pc_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3270000 1561000 ) N ;
    - pc_data[3] + NET pc_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3190000 1561000 ) N ;
    - pc_data[4] + NET pc_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3110000 1561000 ) N ;
    - pc_data[5] + NET pc_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3030000 1561000 ) N ;
    - pc_data[6] + NET pc_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2950000 1561000 ) N ;
    - pc_data[7] + NET pc_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2870000 1561000 ) N ;
    - pc_data[8] + NET pc_data[8] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2790000 1561000 ) N ;
    - pc_data[9] + NET pc_data[9] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2710000 1561000 ) N ;
    - pc_par + NET pc_par + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3510000 1561000 ) N ;
    - pc_ready + NET pc_ready + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3670000 1561000 ) N ;
    - pc_valid + NET pc_valid + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3590000 1561000 ) N ;
    - pd_data[0] + NET pd_data[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2535000 105000 ) N ;
    - pd_data[1] + NET pd_data[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2643000 105000 ) N ;
    - pd_data[2] + NET pd_data[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2751000 105000 ) N ;
    - pd_data[3] + NET pd_data[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2859000 105000 ) N ;
    - pd_data[4] + NET pd_data[4] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2967000 105000 ) N ;
    - pd_data[5] + NET pd_data[5] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3075000 105000 ) N ;
    - pd_data[6] + NET pd_data[6] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3183000 105000 ) N ;
    - pd_data[7] + NET pd_data[7] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3291000 105000 ) N ;
    - pd_ready + NET pd_ready + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3615000 105000 ) N ;
    - pd_sob + NET pd_sob + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3507000 105000 ) N ;
    - pd_valid + NET pd_valid + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3399000 105000 ) N ;
    - scan_enable + NET scan_enable + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2427000 105000 ) N ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2319000 105000 ) N ;
END PINS
SPECIALNETS 74 ;
    - IOVDD ( PIN IOVDD ) ( * iovdd ) ( IO_BOND_u_pad_iovdd_n0 pad ) ( IO_BOND_u_pad_iovdd_n1 pad ) ( IO_BOND_u_pad_iovdd_n2 pad ) ( IO_BOND_u_pad_iovdd_s0 pad ) ( IO_BOND_u_pad_iovdd_w0 pad ) + USE POWER ;
    - IOVSS ( PIN IOVSS ) ( * iovss ) ( IO_BOND_u_pad_iovss_n0 pad ) ( IO_BOND_u_pad_iovss_n1 pad ) ( IO_BOND_u_pad_iovss_n2 pad ) ( IO_BOND_u_pad_iovss_s0 pad ) ( IO_BOND_u_pad_iovss_w0 pad ) + USE GROUND ;
    - VDD ( PIN VDD ) ( * vdd ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) ( IO_BOND_u_pad_vdd_s0 pad ) ( IO_BOND_u_pad_vdd_s1 pad ) ( IO_BOND_u_pad_vdd_s2 pad ) ( IO_BOND_u_pad_vdd_e0 pad ) + USE POWER ;
    - VSS ( PIN VSS ) ( * vss ) ( * VSS ) ( * VSS! ) ( IO_BOND_u_pad_vss_s0 pad ) ( IO_BOND_u_pad_vss_s1 pad ) ( IO_BOND_u_pad_vss_s2 pad ) ( IO_BOND_u_pad_vss_e0 pad ) ( IO_BOND_u_pad_vss_w0 pad ) ( IO_BOND_u_pad_vdd_w0 pad ) + USE GROUND ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk pad ) ( IO_BOND_u_pad_core_clk pad ) + USE CLOCK ;
    - core_rst_n ( PIN core_rst_n ) ( u_pad_core_rst_n pad ) ( IO_BOND_u_pad_core_rst_n pad ) + USE SIGNAL ;
    - io_clk ( PIN io_clk ) ( u_pad_io_clk pad ) ( IO_BOND_u_pad_io_clk pad ) + USE CLOCK ;
    - io_rst_n ( PIN io_rst_n ) ( u_pad_io_rst_n pad ) ( IO_BOND_u_pad_io_rst_n pad ) + USE SIGNAL ;
    - jtag_tck ( PIN jtag_tck ) ( u_pad_jtag_tck pad ) ( IO_BOND_u_pad_jtag_tck pad ) + USE CLOCK ;
    - jtag_tdi ( PIN jtag_tdi ) ( u_pad_jtag_tdi pad ) ( IO_BOND_u_pad_jtag_tdi pad ) + USE SIGNAL ;
    - jtag_tdo ( PIN jtag_tdo ) ( u_pad_jtag_tdo pad ) ( IO_BOND_u_pad_jtag_tdo pad ) + USE SIGNAL ;
    - jtag_tms ( PIN jtag_tms ) ( u_pad_jtag_tms pad ) ( IO_BOND_u_pad_jtag_tms pad ) + USE SIGNAL ;
    - jtag_trst_n ( PIN jtag_trst_n ) ( u_pad_jtag_trst_n pad ) ( IO_BOND_u_pad_jtag_trst_n pad ) + USE SIGNAL ;
    - pa_data[0] ( PIN pa_data[0] ) ( u_pad_pa_data_0 pad ) ( IO_BOND_u_pad_pa_data_0 pad ) + USE SIGNAL ;
    - pa_data[1] ( PIN pa_data[1] ) ( u_pad_pa_data_1 pad ) ( IO_BOND_u_pad_pa_data_1 pad ) + USE SIGNAL ;
    - pa_data[2] ( PIN pa_data[2] ) ( u_pad_pa_data_2 pad ) ( IO_BOND_u_pad_pa_data_2 pad ) + USE SIGNAL ;
    - pa_data[3] ( PIN pa_data[3] ) ( u_pad_pa_data_3 pad ) ( IO_BOND_u_pad_pa_data_3 pad ) + USE SIGNAL ;
    - pa_data[4] ( PIN pa_data[4] ) ( u_pad_pa_data_4 pad ) ( IO_BOND_u_pad_pa_data_4 pad ) + USE SIGNAL ;
    - pa_data[5] ( PIN pa_data[5] ) ( u_pad_pa_data_5 pad ) ( IO_BOND_u_pad_pa_data_5 pad ) + USE SIGNAL ;
    - pa_data[6] ( PIN pa_data[6] ) ( u_pad_pa_data_6 pad ) ( IO_BOND_u_pad_pa_data_6 pad ) + USE SIGNAL ;
    - pa_data[7] ( PIN pa_data[7] ) ( u_pad_pa_data_7 pad ) ( IO_BOND_u_pad_pa_data_7 pad ) + USE SIGNAL ;
    - pa_ready ( PIN pa_ready ) ( u_pad_pa_ready pad ) ( IO_BOND_u_pad_pa_ready pad ) + USE SIGNAL ;
    - pa_valid ( PIN pa_valid ) ( u_pad_pa_valid pad ) ( IO_BOND_u_pad_pa_valid pad ) + USE SIGNAL ;
    - pb_data[0] ( PIN pb_data[0] ) ( u_pad_pb_data_0 pad ) ( IO_BOND_u_pad_pb_data_0 pad ) + USE SIGNAL ;
    - pb_data[10] ( PIN pb_data[10] ) ( u_pad_pb_data_10 pad ) ( IO_BOND_u_pad_pb_data_10 pad ) + USE SIGNAL ;
    - pb_data[11] ( PIN pb_data[11] ) ( u_pad_pb_data_11 pad ) ( IO_BOND_u_pad_pb_data_11 pad ) + USE SIGNAL ;
    - pb_data[12] ( PIN pb_data[12] ) ( u_pad_pb_data_12 pad ) ( IO_BOND_u_pad_pb_data_12 pad ) + USE SIGNAL ;
    - pb_data[13] ( PIN pb_data[13] ) ( u_pad_pb_data_13 pad ) ( IO_BOND_u_pad_pb_data_13 pad ) + USE SIGNAL ;
    - pb_data[14] ( PIN pb_data[14] ) ( u_pad_pb_data_14 pad ) ( IO_BOND_u_pad_pb_data_14 pad ) + USE SIGNAL ;
    - pb_data[15] ( PIN pb_data[15] ) ( u_pad_pb_data_15 pad ) ( IO_BOND_u_pad_pb_data_15 pad ) + USE SIGNAL ;
    - pb_data[1] ( PIN pb_data[1] ) ( u_pad_pb_data_1 pad ) ( IO_BOND_u_pad_pb_data_1 pad ) + USE SIGNAL ;
    - pb_data[2] ( PIN pb_data[2] ) ( u_pad_pb_data_2 pad ) ( IO_BOND_u_pad_pb_data_2 pad ) + USE SIGNAL ;
    - pb_data[3] ( PIN pb_data[3] ) ( u_pad_pb_data_3 pad ) ( IO_BOND_u_pad_pb_data_3 pad ) + USE SIGNAL ;
    - pb_data[4] ( PIN pb_data[4] ) ( u_pad_pb_data_4 pad ) ( IO_BOND_u_pad_pb_data_4 pad ) + USE SIGNAL ;
    - pb_data[5] ( PIN pb_data[5] ) ( u_pad_pb_data_5 pad ) ( IO_BOND_u_pad_pb_data_5 pad ) + USE SIGNAL ;
    - pb_data[6] ( PIN pb_data[6] ) ( u_pad_pb_data_6 pad ) ( IO_BOND_u_pad_pb_data_6 pad ) + USE SIGNAL ;
    - pb_data[7] ( PIN pb_data[7] ) ( u_pad_pb_data_7 pad ) ( IO_BOND_u_pad_pb_data_7 pad ) + USE SIGNAL ;
    - pb_data[8] ( PIN pb_data[8] ) ( u_pad_pb_data_8 pad ) ( IO_BOND_u_pad_pb_data_8 pad ) + USE SIGNAL ;
    - pb_data[9] ( PIN pb_data[9] ) ( u_pad_pb_data_9 pad ) ( IO_BOND_u_pad_pb_data_9 pad ) + USE SIGNAL ;
    - pb_par ( PIN pb_par ) ( u_pad_pb_par pad ) ( IO_BOND_u_pad_pb_par pad ) + USE SIGNAL ;
    - pb_ready ( PIN pb_ready ) ( u_pad_pb_ready pad ) ( IO_BOND_u_pad_pb_ready pad ) + USE SIGNAL ;
    - pb_valid ( PIN pb_valid ) ( u_pad_pb_valid pad ) ( IO_BOND_u_pad_pb_valid pad ) + USE SIGNAL ;
    - pc_data[0] ( PIN pc_data[0] ) ( u_pad_pc_data_0 pad ) ( IO_BOND_u_pad_pc_data_0 pad ) + USE SIGNAL ;
    - pc_data[10] ( PIN pc_data[10] ) ( u_pad_pc_data_10 pad ) ( IO_BOND_u_pad_pc_data_10 pad ) + USE SIGNAL ;
    - pc_data[11] ( PIN pc_data[11] ) ( u_pad_pc_data_11 pad ) ( IO_BOND_u_pad_pc_data_11 pad ) + USE SIGNAL ;
    - pc_data[12] ( PIN pc_data[12] ) ( u_pad_pc_data_12 pad ) ( IO_BOND_u_pad_pc_data_12 pad ) + USE SIGNAL ;
    - pc_data[13] ( PIN pc_data[13] ) ( u_pad_pc_data_13 pad ) ( IO_BOND_u_pad_pc_data_13 pad ) + USE SIGNAL ;
    - pc_data[14] ( PIN pc_data[14] ) ( u_pad_pc_data_14 pad ) ( IO_BOND_u_pad_pc_data_14 pad ) + USE SIGNAL ;
    - pc_data[15] ( PIN pc_data[15] ) ( u_pad_pc_data_15 pad ) ( IO_BOND_u_pad_pc_data_15 pad ) + USE SIGNAL ;
    - pc_data[1] ( PIN pc_data[1] ) ( u_pad_pc_data_1 pad ) ( IO_BOND_u_pad_pc_data_1 pad ) + USE SIGNAL ;
    - pc_data[2] ( PIN pc_data[2] ) ( u_pad_pc_data_2 pad ) ( IO_BOND_u_pad_pc_data_2 pad ) + USE SIGNAL ;
    - pc_data[3] ( PIN pc_data[3] ) ( u_pad_pc_data_3 pad ) ( IO_BOND_u_pad_pc_data_3 pad ) + USE SIGNAL ;
    - pc_data[4] ( PIN pc_data[4] ) ( u_pad_pc_data_4 pad ) ( IO_BOND_u_pad_pc_data_4 pad ) + USE SIGNAL ;
    - pc_data[5] ( PIN pc_data[5] ) ( u_pad_pc_data_5 pad ) ( IO_BOND_u_pad_pc_data_5 pad ) + USE SIGNAL ;
    - pc_data[6] ( PIN pc_data[6] ) ( u_pad_pc_data_6 pad ) ( IO_BOND_u_pad_pc_data_6 pad ) + USE SIGNAL ;
    - pc_data[7] ( PIN pc_data[7] ) ( u_pad_pc_data_7 pad ) ( IO_BOND_u_pad_pc_data_7 pad ) + USE SIGNAL ;
    - pc_data[8] ( PIN pc_data[8] ) ( u_pad_pc_data_8 pad ) ( IO_BOND_u_pad_pc_data_8 pad ) + USE SIGNAL ;
    - pc_data[9] ( PIN pc_data[9] ) ( u_pad_pc_data_9 pad ) ( IO_BOND_u_pad_pc_data_9 pad ) + USE SIGNAL ;
    - pc_par ( u_pad_pc_par pad ) ( IO_BOND_u_pad_pc_par pad ) + USE SIGNAL ;
    - pc_ready ( PIN pc_ready ) ( u_pad_pc_ready pad ) ( IO_BOND_u_pad_pc_ready pad ) + USE SIGNAL ;
    - pc_valid ( PIN pc_valid ) ( IO_BOND_u_pad_pc_valid pad ) + USE SIGNAL ;
    - pd_data[0] ( PIN pd_data[0] ) ( u_pad_pd_data_0 pad ) ( IO_BOND_u_pad_pd_data_0 pad ) + USE SIGNAL ;
    - pd_data[1] ( PIN pd_data[1] ) ( u_pad_pd_data_1 pad ) ( IO_BOND_u_pad_pd_data_1 pad ) + USE SIGNAL ;
    - pd_data[2] ( PIN pd_data[2] ) ( u_pad_pd_data_2 pad ) ( IO_BOND_u_pad_pd_data_2 pad ) + USE SIGNAL ;
    - pd_data[3] ( PIN pd_data[3] ) ( u_pad_pd_data_3 pad ) ( IO_BOND_u_pad_pd_data_3 pad ) + USE SIGNAL ;
    - pd_data[4] ( PIN pd_data[4] ) ( u_pad_pd_data_4 pad ) ( IO_BOND_u_pad_pd_data_4 pad ) + USE SIGNAL ;
    - pd_data[5] ( PIN pd_data[5] ) ( u_pad_pd_data_5 pad ) ( IO_BOND_u_pad_pd_data_5 pad ) + USE SIGNAL ;
    - pd_data[6] ( PIN pd_data[6] ) ( u_pad_pd_data_6 pad ) ( IO_BOND_u_pad_pd_data_6 pad ) + USE SIGNAL ;
    - pd_data[7] ( PIN pd_data[7] ) ( u_pad_pd_data_7 pad ) ( IO_BOND_u_pad_pd_data_7 pad ) + USE SIGNAL ;
    - pd_ready ( PIN pd_ready ) ( u_pad_pd_ready pad ) ( IO_BOND_u_pad_pd_ready pad ) + USE SIGNAL ;
    - pd_sob ( PIN pd_sob ) ( u_pad_pd_sob pad ) ( IO_BOND_u_pad_pd_sob pad ) + USE SIGNAL ;
    - pd_valid ( PIN pd_valid ) ( u_pad_pd_valid pad ) ( IO_BOND_u_pad_pd_valid pad ) + USE SIGNAL ;
    - scan_enable ( PIN scan_enable ) ( u_pad_scan_en pad ) ( IO_BOND_u_pad_scan_en pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) ( IO_BOND_u_pad_test_mode pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
