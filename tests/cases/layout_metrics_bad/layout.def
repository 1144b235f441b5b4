# A made-up layout for the failing case of the layout metrics check (make layout-metrics-bad): hold cells
# above 8% of the standard-cell area, a core of about three times the area of its cells and macro, a clock
# without a tree (jtag_tck), a macro clock pin six buffers behind the registers of its clock (core_clk), and on
# the other port (io_clk) one clock pin three buffers behind the registers and one on the clock's root, ahead of
# the eight delay cells in front of the registers.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dvt_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 500000 ) ;
ROW ROW_0 CoreSite 50000 50000 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 50000 53780 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 50000 57560 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 50000 61340 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 50000 344840 N DO 1250 BY 1 STEP 480 0 ;
COMPONENTS 43 ;
    - u_core.u_coef0.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 100000 150000 ) N ;
    - u_core.f0 sg13g2_sdfrbp_1 + PLACED ( 60000 50000 ) N ;
    - u_core.f1 sg13g2_sdfrbp_1 + PLACED ( 80000 50000 ) N ;
    - u_core.f2 sg13g2_sdfrbp_1 + PLACED ( 100000 50000 ) N ;
    - u_core.f3 sg13g2_sdfrbp_1 + PLACED ( 120000 50000 ) N ;
    - u_core.f4 sg13g2_sdfrbp_1 + PLACED ( 140000 50000 ) N ;
    - u_core.f5 sg13g2_sdfrbp_1 + PLACED ( 160000 50000 ) N ;
    - u_core.f6 sg13g2_sdfrbp_1 + PLACED ( 180000 50000 ) N ;
    - u_core.f7 sg13g2_sdfrbp_1 + PLACED ( 200000 50000 ) N ;
    - u_core.f8 sg13g2_sdfrbp_1 + PLACED ( 220000 50000 ) N ;
    - u_core.f9 sg13g2_sdfrbp_1 + PLACED ( 240000 50000 ) N ;
    - u_core.f10 sg13g2_sdfrbp_1 + PLACED ( 260000 50000 ) N ;
    - u_core.f11 sg13g2_sdfrbp_1 + PLACED ( 280000 50000 ) N ;
    - u_core.f12 sg13g2_sdfrbp_1 + PLACED ( 300000 50000 ) N ;
    - u_core.f13 sg13g2_sdfrbp_1 + PLACED ( 320000 50000 ) N ;
    - u_core.f14 sg13g2_sdfrbp_1 + PLACED ( 340000 50000 ) N ;
    - clkbuf_core sg13g2_buf_4 + PLACED ( 60000 53780 ) FS ;
    - clkbuf_io sg13g2_buf_4 + PLACED ( 68000 53780 ) FS ;
    - macro_clock_buffer_0 sg13g2_buf_1 + PLACED ( 76000 53780 ) FS ;
    - macro_clock_buffer_1 sg13g2_buf_1 + PLACED ( 84000 53780 ) FS ;
    - macro_clock_buffer_2 sg13g2_buf_1 + PLACED ( 92000 53780 ) FS ;
    - macro_clock_buffer_3 sg13g2_buf_1 + PLACED ( 100000 53780 ) FS ;
    - macro_clock_buffer_4 sg13g2_buf_1 + PLACED ( 108000 53780 ) FS ;
    - macro_clock_buffer_5 sg13g2_buf_1 + PLACED ( 116000 53780 ) FS ;
    - io_macro_clock_buffer_0 sg13g2_buf_1 + PLACED ( 188000 53780 ) FS ;
    - io_macro_clock_buffer_1 sg13g2_buf_1 + PLACED ( 196000 53780 ) FS ;
    - io_macro_clock_buffer_2 sg13g2_buf_1 + PLACED ( 204000 53780 ) FS ;
    - io_tree_delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 212000 53780 ) FS ;
    - io_tree_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 220000 53780 ) FS ;
    - io_tree_delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 228000 53780 ) FS ;
    - io_tree_delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 236000 53780 ) FS ;
    - io_tree_delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 244000 53780 ) FS ;
    - io_tree_delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 252000 53780 ) FS ;
    - io_tree_delay_6 sg13g2_dlygate4sd3_1 + PLACED ( 260000 53780 ) FS ;
    - io_tree_delay_7 sg13g2_dlygate4sd3_1 + PLACED ( 268000 53780 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 124000 53780 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 132000 53780 ) FS ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 140000 53780 ) FS ;
    - hold4 sg13g2_dlygate4sd3_1 + PLACED ( 148000 53780 ) FS ;
    - hold5 sg13g2_dlygate4sd3_1 + PLACED ( 156000 53780 ) FS ;
    - hold6 sg13g2_dlygate4sd3_1 + PLACED ( 164000 53780 ) FS ;
    - hold7 sg13g2_dlygate4sd3_1 + PLACED ( 172000 53780 ) FS ;
    - hold8 sg13g2_dlygate4sd3_1 + PLACED ( 180000 53780 ) FS ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -200 0 ) ( 200 400 )
      + PLACED ( 200000 0 ) N ;
    - io_clk + NET io_clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -200 0 ) ( 200 400 )
      + PLACED ( 300000 0 ) N ;
    - jtag_tck + NET jtag_tck + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -200 0 ) ( 200 400 )
      + PLACED ( 400000 0 ) N ;
END PINS
NETS 21 ;
    - core_clk ( PIN core_clk ) ( clkbuf_core A ) ;
    - core_clk_tree ( clkbuf_core X ) ( u_core.f0 CLK ) ( u_core.f1 CLK ) ( u_core.f2 CLK ) ( u_core.f3 CLK ) ( u_core.f4 CLK ) ( u_core.f5 CLK ) ( u_core.f6 CLK ) ( u_core.f7 CLK ) ( u_core.f8 CLK ) ( u_core.f9 CLK ) ( u_core.f10 CLK ) ( macro_clock_buffer_0 A ) ;
    - macro_clock_0 ( macro_clock_buffer_0 X ) ( macro_clock_buffer_1 A ) ;
    - macro_clock_1 ( macro_clock_buffer_1 X ) ( macro_clock_buffer_2 A ) ;
    - macro_clock_2 ( macro_clock_buffer_2 X ) ( macro_clock_buffer_3 A ) ;
    - macro_clock_3 ( macro_clock_buffer_3 X ) ( macro_clock_buffer_4 A ) ;
    - macro_clock_4 ( macro_clock_buffer_4 X ) ( macro_clock_buffer_5 A ) ;
    - macro_clock_5 ( macro_clock_buffer_5 X ) ( u_core.u_coef0.u_macro A_CLK ) ;
    - io_clk ( PIN io_clk ) ( io_tree_delay_0 A ) ( u_core.u_coef0.u_macro B_BIST_CLK ) ;
    - io_clk_delay_0 ( io_tree_delay_0 X ) ( io_tree_delay_1 A ) ;
    - io_clk_delay_1 ( io_tree_delay_1 X ) ( io_tree_delay_2 A ) ;
    - io_clk_delay_2 ( io_tree_delay_2 X ) ( io_tree_delay_3 A ) ;
    - io_clk_delay_3 ( io_tree_delay_3 X ) ( io_tree_delay_4 A ) ;
    - io_clk_delay_4 ( io_tree_delay_4 X ) ( io_tree_delay_5 A ) ;
    - io_clk_delay_5 ( io_tree_delay_5 X ) ( io_tree_delay_6 A ) ;
    - io_clk_delay_6 ( io_tree_delay_6 X ) ( io_tree_delay_7 A ) ;
    - io_clk_delay_7 ( io_tree_delay_7 X ) ( clkbuf_io A ) ;
    - io_clk_tree ( clkbuf_io X ) ( u_core.f11 CLK ) ( u_core.f12 CLK ) ( io_macro_clock_buffer_0 A ) ;
    - io_macro_clock_0 ( io_macro_clock_buffer_0 X ) ( io_macro_clock_buffer_1 A ) ;
    - io_macro_clock_1 ( io_macro_clock_buffer_1 X ) ( io_macro_clock_buffer_2 A ) ;
    - io_macro_clock_2 ( io_macro_clock_buffer_2 X ) ( u_core.u_coef0.u_macro B_CLK ) ;
    - jtag_tck ( PIN jtag_tck ) ( u_core.f13 CLK ) ( u_core.f14 CLK ) ;
END NETS
END DESIGN
