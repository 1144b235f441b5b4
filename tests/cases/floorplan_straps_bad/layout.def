# A made-up layout for the strap check of the floorplan check (make check-floorplan-bad): six core supply pads
# on the south, east and west edges of a small die, a VDD and a VSS core ring, and a strap from the ring to each
# pad as the power grid lays them, but for the south VDD pad, whose TopMetal2 strap over the VSS rail is taken
# out. That pad must fail and the other five must pass. No macro, cell, chain or signal port is in it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dvt_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1300000 1000000 ) ;
ROW ROW_0 CoreSite 370080 370440 N DO 1200 BY 1 STEP 480 0 ;
VIAS 4 ;
    - ring_corner + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060
      + ENCLOSURE 1170 1170 1170 1170 + ROWCOL 7 7 ;
    - south_ring + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060
      + ENCLOSURE 830 1170 830 1170 + ROWCOL 7 15 ;
    - side_ring + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060
      + ENCLOSURE 1170 830 1170 830 + ROWCOL 15 7 ;
    - side_pin + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060
      + ENCLOSURE 710 830 710 830 + ROWCOL 15 9 ;
END VIAS
COMPONENTS 6 ;
    - u_pad_vss_s0 sg13g2_IOPadVss + FIXED ( 500000 140000 ) N ;
    - u_pad_vdd_s0 sg13g2_IOPadVdd + FIXED ( 620000 140000 ) N ;
    - u_pad_vdd_e0 sg13g2_IOPadVdd + FIXED ( 980000 420000 ) W ;
    - u_pad_vss_e0 sg13g2_IOPadVss + FIXED ( 980000 520000 ) W ;
    - u_pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 140000 420000 ) FW ;
    - u_pad_vss_w0 sg13g2_IOPadVss + FIXED ( 140000 520000 ) FW ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( u_pad_vss_s0 vdd ) ( u_pad_vdd_s0 vdd ) ( u_pad_vdd_e0 vdd ) ( u_pad_vss_e0 vdd ) ( u_pad_vdd_w0 vdd )
      ( u_pad_vss_w0 vdd ) + USE POWER
      + ROUTED TopMetal2 15000 + SHAPE RING ( 331000 338500 ) ( 969000 338500 )
      NEW TopMetal2 15000 + SHAPE RING ( 331000 661500 ) ( 969000 661500 )
      NEW TopMetal1 15000 + SHAPE RING ( 338500 331000 ) ( 338500 669000 )
      NEW TopMetal1 15000 + SHAPE RING ( 961500 331000 ) ( 961500 669000 )
      NEW TopMetal1 0 + SHAPE RING ( 338500 338500 ) ring_corner
      NEW TopMetal1 0 + SHAPE RING ( 961500 338500 ) ring_corner
      NEW TopMetal1 0 + SHAPE RING ( 338500 661500 ) ring_corner
      NEW TopMetal1 0 + SHAPE RING ( 961500 661500 ) ring_corner
      NEW TopMetal2 30000 + SHAPE STRIPE ( 954000 460000 ) ( 1018500 460000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 961500 460000 ) side_ring
      NEW TopMetal2 30000 + SHAPE STRIPE ( 281500 460000 ) ( 346000 460000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 338500 460000 ) side_ring ;
    - VSS ( u_pad_vss_s0 vss ) ( u_pad_vdd_s0 vss ) ( u_pad_vdd_e0 vss ) ( u_pad_vss_e0 vss ) ( u_pad_vdd_w0 vss )
      ( u_pad_vss_w0 vss ) + USE GROUND
      + ROUTED TopMetal2 15000 + SHAPE RING ( 351000 358500 ) ( 949000 358500 )
      NEW TopMetal2 15000 + SHAPE RING ( 351000 641500 ) ( 949000 641500 )
      NEW TopMetal1 15000 + SHAPE RING ( 358500 351000 ) ( 358500 649000 )
      NEW TopMetal1 15000 + SHAPE RING ( 941500 351000 ) ( 941500 649000 )
      NEW TopMetal1 0 + SHAPE RING ( 358500 358500 ) ring_corner
      NEW TopMetal1 0 + SHAPE RING ( 941500 358500 ) ring_corner
      NEW TopMetal1 0 + SHAPE RING ( 358500 641500 ) ring_corner
      NEW TopMetal1 0 + SHAPE RING ( 941500 641500 ) ring_corner
      NEW TopMetal1 30000 + SHAPE STRIPE ( 540000 300000 ) ( 540000 366000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 540000 358500 ) south_ring
      NEW TopMetal2 30000 + SHAPE STRIPE ( 934000 560000 ) ( 1000000 560000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 941500 560000 ) side_ring
      NEW TopMetal1 0 + SHAPE STRIPE ( 991000 560000 ) side_pin
      NEW TopMetal2 30000 + SHAPE STRIPE ( 300000 560000 ) ( 366000 560000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 358500 560000 ) side_ring
      NEW TopMetal1 0 + SHAPE STRIPE ( 309000 560000 ) side_pin ;
END SPECIALNETS
END DESIGN
