dvt_chip
========

``dvt_chip`` converts 625/50 DV video segments (4:2:0) into DVCPRO25 video segments (4:1:1) in the
compressed domain, at six times real time, for dubbing in multi-format decks. The decode half sends the
run/level words of each segment to the deck's format processor, which shuffles them and returns them to
the encode half for chroma conversion, requantization and repacking. The chip is one flat level in IHP
SG13G2 with a 118 MHz core clock, seven SRAM macros and a ring of 90 pads.

.. toctree::
   :maxdepth: 2

   spec
   dv_format
   interface
   clocking
   architecture
   floorplan
   test
   tap
   integration
   design_review
