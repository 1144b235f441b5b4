Revision 2 integration: the io reset run
========================================

Each of the four redesigned units (converter, encoder, decoder, trial lanes) passed the chip bench's twelve
runs on its own. With all four the run ``test=io_reset`` failed:

.. code-block:: text

   BENCH FAIL port B: segment 3 item 0 at 252003142: expected 0000b518, got 0001b520

Runs of the bench with two units at a time (Verilator, the bench's own build command, one core each) gave:

.. list-table::
   :header-rows: 1

   * - Units beside release 1.2's
     - ``test=io_reset``
     - Port A position at the first io reset
   * - converter, encoder
     - pass
     - 1840 (0 into block 23)
   * - converter, decoder
     - fail
     - 1842 (2 into block 23)
   * - converter, trial lanes
     - fail
     - 1842
   * - all four
     - fail
     - 1844
   * - all four, converter's merge reads before its last column's writes
     - pass
     - 1826 (66 into block 22)

Cause
-----

A probe outside the repository printed the port A stream position at each ``io_rst_n`` and the input slot
hand-over around the first one. The bench starts that reset from port D's progress, which follows the encode
chain, while port A's position follows the decode chain, since the deck stalls while both input slots are
full. The reset cuts the DIF block that port A is sending, and the deck resumes at the next block. Block 22
(stream bytes 1760 to 1839) is an audio block, whose loss costs nothing. Block 23 is a video block of the
segment being received, and cutting it loses that segment, which the specification allows (Interface, io
reset rows). The bench's scoreboard allows one lost segment at that reset and counts it at the segment that
the decoder holds, so it fails on the second. The decoder's redesign frees its input slot two io_clk cycles
earlier, and the shared lane close moves port D later by six core cycles a segment, so each moves the reset
out of block 22.

Fix
---

The converter's merge reads now go to the store before the four writes of its last column, which take the
empty merge steps, so the first merge row of a block no longer waits 4 cycles. It is a real speed-up of the
encode chain's slowest unit (workload run 2,280 to 2,240 cycles a segment), bit-exact, and it moves the
first reset 18 positions back into block 22. The chip bench then passed 12 of 12 runs. No delay was added
anywhere.

The run still depends on where port D's progress meets port A's stream. The reset now lands 14 positions
from the end of the audio block, about 0.28 us, and 65 from its start. A later change that moves either chain
by more than that will fail the run again on an outcome that the specification allows. This is listed as a
weakness of the bench in the open items.
