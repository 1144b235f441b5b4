# A made-up layout for the failing case of the floorplan check (make check-floorplan-bad): a core of a few rows
# with one macro in the wrong strip and orientation and a cell in its halo, six macros missing, no pad ring but
# seven scan entry pads, no scan enable, no supply grid, a scan flop in the TAP, and a signal wire on TopMetal1.
# Seven chains enter from their pads. Chains 0 to 3 change clock tree: chain 0 without a lockup latch, chain 1
# with its latch gated through an inverter, chain 2 with a latch open while its gate is high, chain 3 with its
# latch gated by the capturing flop's clock. Chain 4 leaves its first flop's scan input open, chain 5 its
# latch's data input, and chain 6 ends on a flop that reaches no exit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dvt_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4205000 1400000 ) ;
ROW ROW_0 CoreSite 360000 362880 N DO 7260 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 360000 366660 FS DO 7260 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 360000 1032000 N DO 7260 BY 1 STEP 480 0 ;
COMPONENTS 27 ;
    - u_core.u_fifo_b.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 400000 380000 ) FS ;
    - u_core.first sg13g2_sdfrbp_1 + PLACED ( 830000 366660 ) FS ;
    - u_core.second sg13g2_sdfrbp_1 + PLACED ( 2000000 362880 ) N ;
    - u_core.ninth sg13g2_sdfrbp_1 + PLACED ( 2040000 362880 ) N ;
    - u_core.third sg13g2_sdfrbp_1 + PLACED ( 2100000 362880 ) N ;
    - scan_lockup_1_0 sg13g2_dllrq_1 + PLACED ( 2130000 362880 ) N ;
    - scan_lockup_1_0_gate sg13g2_inv_1 + PLACED ( 2140000 362880 ) N ;
    - u_core.fourth sg13g2_sdfrbp_1 + PLACED ( 2160000 362880 ) N ;
    - u_core.fifth sg13g2_sdfrbp_1 + PLACED ( 2300000 362880 ) N ;
    - scan_lockup_2_0 sg13g2_dlhq_1 + PLACED ( 2330000 362880 ) N ;
    - u_core.sixth sg13g2_sdfrbp_1 + PLACED ( 2360000 362880 ) N ;
    - u_core.seventh sg13g2_sdfrbp_1 + PLACED ( 2500000 362880 ) N ;
    - scan_lockup_3_0 sg13g2_dllrq_1 + PLACED ( 2530000 362880 ) N ;
    - u_core.eighth sg13g2_sdfrbp_1 + PLACED ( 2560000 362880 ) N ;
    - u_core.u_tap.state sg13g2_sdfrbp_1 + PLACED ( 2200000 362880 ) N ;
    - scan_tie sg13g2_tiehi + PLACED ( 2600000 362880 ) N ;
    - u_pad_pc0 sg13g2_IOPadIn + PLACED ( 3000000 1220000 ) N ;
    - u_pad_pc1 sg13g2_IOPadIn + PLACED ( 3080000 1220000 ) N ;
    - u_pad_pc2 sg13g2_IOPadIn + PLACED ( 3160000 1220000 ) N ;
    - u_pad_pc3 sg13g2_IOPadIn + PLACED ( 3240000 1220000 ) N ;
    - u_pad_pc4 sg13g2_IOPadIn + PLACED ( 3320000 1220000 ) N ;
    - u_pad_pc5 sg13g2_IOPadIn + PLACED ( 3400000 1220000 ) N ;
    - u_pad_pc6 sg13g2_IOPadIn + PLACED ( 3480000 1220000 ) N ;
    - u_core.tenth sg13g2_sdfrbp_1 + PLACED ( 2700000 362880 ) N ;
    - u_core.eleventh sg13g2_sdfrbp_1 + PLACED ( 2800000 362880 ) N ;
    - scan_lockup_5_0 sg13g2_dllrq_1 + PLACED ( 2830000 362880 ) N ;
    - u_core.twelfth sg13g2_sdfrbp_1 + PLACED ( 2900000 362880 ) N ;
END COMPONENTS
PINS 9 ;
    - pc_data[0] + NET pc_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -200 0 ) ( 200 400 ) + PLACED ( 3040000 1399600 ) S ;
    - pc_data[1] + NET pc_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -200 0 ) ( 200 400 ) + PLACED ( 3120000 1399600 ) S ;
    - pc_data[2] + NET pc_data[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -200 0 ) ( 200 400 ) + PLACED ( 3200000 1399600 ) S ;
    - pc_data[3] + NET pc_data[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -200 0 ) ( 200 400 ) + PLACED ( 3280000 1399600 ) S ;
    - pc_data[4] + NET pc_data[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -200 0 ) ( 200 400 ) + PLACED ( 3360000 1399600 ) S ;
    - pc_data[5] + NET pc_data[5] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -200 0 ) ( 200 400 ) + PLACED ( 3440000 1399600 ) S ;
    - pc_data[6] + NET pc_data[6] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -200 0 ) ( 200 400 ) + PLACED ( 3520000 1399600 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -200 0 ) ( 200 400 ) + PLACED ( 2000000 0 ) N ;
    - io_clk + NET io_clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -200 0 ) ( 200 400 ) + PLACED ( 2100000 0 ) N ;
END PINS
NETS 28 ;
    - pc_data[0] ( PIN pc_data[0] ) ( u_pad_pc0 pad ) ;
    - pc_data[1] ( PIN pc_data[1] ) ( u_pad_pc1 pad ) ;
    - pc_data[2] ( PIN pc_data[2] ) ( u_pad_pc2 pad ) ;
    - pc_data[3] ( PIN pc_data[3] ) ( u_pad_pc3 pad ) ;
    - pc_data[4] ( PIN pc_data[4] ) ( u_pad_pc4 pad ) ;
    - pc_data[5] ( PIN pc_data[5] ) ( u_pad_pc5 pad ) ;
    - pc_data[6] ( PIN pc_data[6] ) ( u_pad_pc6 pad ) ;
    - core_clk ( PIN core_clk ) ( u_core.first CLK ) ( u_core.third CLK ) ( scan_lockup_1_0_gate A ) ( u_core.fifth CLK )
      ( scan_lockup_2_0 GATE ) ( u_core.seventh CLK ) ( u_core.u_tap.state CLK ) ( u_core.tenth CLK )
      ( u_core.eleventh CLK ) ( scan_lockup_5_0 GATE_N ) ( u_core.twelfth CLK ) ;
    - io_clk ( PIN io_clk ) ( u_core.second CLK ) ( u_core.ninth CLK ) ( u_core.fourth CLK ) ( u_core.sixth CLK )
      ( u_core.eighth CLK ) ( scan_lockup_3_0 GATE_N ) ;
    - scan_high ( scan_tie L_HI ) ( scan_lockup_1_0 RESET_B ) ( scan_lockup_3_0 RESET_B ) ( scan_lockup_5_0 RESET_B ) ;
    - scan_in_0 ( u_pad_pc0 p2c ) ( u_core.first SCD ) ;
    - first_q ( u_core.first Q ) ( u_core.second SCD ) ;
    - second_q ( u_core.second Q ) ( u_core.ninth SCD ) + ROUTED TopMetal1 ( 2000000 700000 ) ( 2200000 700000 ) ;
    - scan_in_1 ( u_pad_pc1 p2c ) ( u_core.third SCD ) ;
    - third_q ( u_core.third Q ) ( scan_lockup_1_0 D ) ;
    - scan_lockup_1_0_clock ( scan_lockup_1_0_gate Y ) ( scan_lockup_1_0 GATE_N ) ;
    - scan_lockup_1_0_q ( scan_lockup_1_0 Q ) ( u_core.fourth SCD ) ;
    - scan_in_2 ( u_pad_pc2 p2c ) ( u_core.fifth SCD ) ;
    - fifth_q ( u_core.fifth Q ) ( scan_lockup_2_0 D ) ;
    - scan_lockup_2_0_q ( scan_lockup_2_0 Q ) ( u_core.sixth SCD ) ;
    - scan_in_3 ( u_pad_pc3 p2c ) ( u_core.seventh SCD ) ;
    - seventh_q ( u_core.seventh Q ) ( scan_lockup_3_0 D ) ;
    - scan_lockup_3_0_q ( scan_lockup_3_0 Q ) ( u_core.eighth SCD ) ;
    - ninth_q ( u_core.ninth Q ) ;
    - scan_in_4 ( u_pad_pc4 p2c ) ;
    - scan_in_5 ( u_pad_pc5 p2c ) ( u_core.eleventh SCD ) ;
    - eleventh_q ( u_core.eleventh Q ) ;
    - scan_in_6 ( u_pad_pc6 p2c ) ( u_core.twelfth SCD ) ;
END NETS
END DESIGN
