Reset and configuration bench
=============================

The chip bench's runs ``test=io_reset``, ``test=core_reset`` and ``test=config`` and the probes run
``test=core_reset_points`` hold the reset rules of one domain alone and the atomic configuration update
(Interface, sections Configuration and Where requests meet). This record gives how they judge a reset, the
points at which they apply one, and what they gave on the merged RTL (the reset and configuration branches
at commits 8c8d7fd and d886d0f) and on each fault of sign-off's list.

Judging a reset from the pins
-----------------------------

At each reset the bench reads the pins and their recent history and grants the scoreboard of port B or D
a loss window: a range of segments and how many of them may be missing. Every segment outside the windows
must arrive exactly, in order and whole, and a cut segment must be marked (port B's abort word, port D's
next byte 0 with ``pd_sob``). A loss is charged to the first window that holds it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Segments that it may lose
   * - ``io_rst_n``
     - On port B the segment open on the pins, or, with none open, the next one, whose header may sit in the
       port's two-word buffer; the segment whose last byte port A took in the three io_clk cycles before the
       reset (its commit). On port D the segment open on the pins, or the next one if ``pd_valid`` was high or
       a slot may have been taken without an offer yet; no commit can be near while the only segment that
       port D has not started left port C less than 800 ns ago. The output segment whose last word was taken
       in the last three cycles, or while ``pc_ready`` was low since, may be the one cut on port C.
   * - ``core_rst_n``
     - Nothing on port B: an abort word may follow the part of the segment that the decoder wrote, which must
       then come again in full, or the whole segment at a hand-over, which may then come once more. On port D
       any two of the segments whose headers port C took and that had not started, except the next one when
       port D has been stalled for 40 us in a segment (the encoder has committed it by then).
   * - Both together
     - Every segment inside the chip.

The deck sends again the input segment that port A was receiving at an io reset, and the format processor
the output segment open on port C, as Integration notes, section After a reset, asks. After a core reset
port C goes on in step.

Points of each run
------------------

Each reset is followed by an access on every port in the first io_clk cycle after it ends. The points, as
the bench logs them (``+segments``):

.. list-table:: ``test=io_reset``
   :header-rows: 1
   :widths: 8 12 80

   * - Reset
     - Length
     - Point
   * - 1
     - 30 us
     - Port D offering segment 0 with segment 1 committed; the encoder commits segment 2 into the freed
       slot, and port D must send 1, 2, 3
   * - 2
     - 300 ns
     - Byte 42 of DIF block 9, the third video block of input segment 0
   * - 3
     - 40 ns
     - Byte 42 of an audio block between two segments, port B inside segment 4
   * - 4
     - 4 ns
     - Port D at byte 151 of a segment, stalled for 30 us with its other slot committed
   * - 5
     - 40 ns
     - Both input slots held (port B held until ``pa_ready`` was low for 100 cycles)
   * - 6
     - 40 ns
     - Port B at word 101 of a segment, FIFO B full behind it
   * - 7
     - 30 us
     - Over the commit of output segment 14, alone in the core; port D offered it 13 io_clk cycles after the
       reset
   * - 8, 9, 10
     - 20 ns each
     - Two io pulses one io_clk cycle apart, then a core pulse one cycle after the second
   * - 11
     - 2 us
     - A segment in the decoder, with a 10 ns ``core_rst_n`` 1 us into the reset
   * - 12
     - 50 ns
     - Port C at word 64 of a segment, the rest of which the format processor then sends

.. list-table:: ``test=core_reset``
   :header-rows: 1
   :widths: 8 12 80

   * - Reset
     - Length
     - Point
   * - 1
     - 250 ns
     - Port D stalled 40 us at byte 100, its other slot committed, ``pc_ready`` low for 100 cycles
   * - 2
     - 3 ns
     - Inside segments on ports B, C and D
   * - 3
     - 20 ns
     - Port B's first word of a segment, FIFO B empty before it (port A paused at a segment end)
   * - 4, 5, 6
     - 20 ns each
     - Two core pulses one io_clk cycle apart, then an io pulse one cycle after the second
   * - 7
     - 50 ns
     - Port C inside a segment, the rest sent after the reset
   * - 8
     - 250 ns
     - The decoder holding a segment committed before a packet that turns decoding off; that segment comes
       in full, the next one not at all

``test=core_reset_points`` (probes bench) applies a 9 ns ``core_rst_n`` just after the core_clk edge of
each point below. The pins show none of them.

.. list-table:: ``test=core_reset_points``
   :header-rows: 1
   :widths: 36 64

   * - Point
     - Port B after the reset
   * - Decoder pass 1, pass 2, pass 3
     - No abort word, no repeat (required)
   * - 20 core_clk cycles after a header is written into FIFO B
     - One abort word and one cut segment, then the segment in full (required)
   * - FIFO B hand-over (the decoder's release state)
     - One abort word and one repeat of the whole segment (required)
   * - Encoder placing spill words
     - No abort word; port D within the core reset's window

``test=config`` sends packets at each phase of an input segment S: none, before its first video block,
between its second and third, just after its last byte, two back to back (a register written twice and an
unknown address), encoding off from a packet before its last video block with another just after its last
byte, a packet that no segment follows, an ``io_rst_n`` at byte 42 of a packet while that last packet
waits (both are lost, and the next segment takes the reset values), and a BIST run started with port A
paused at byte 40 of a packet while another packet waits (the cut packet changes nothing, the waiting one
applies to the next segment). Each phase's output segment header is taken on port C exactly
8 io_clk cycles after the later of S's last byte and the last port B word before S, and the next phase
waits until port D has sent that segment. All eleven headers were taken at 8 cycles.

Results
-------

Commands, from the merged tree with the simulator pinned to one core: ``make bench-probes``, ``make
bench-probes-bad``, ``make bench-rules``, ``make bench-rules-bad`` (``BENCH_PROBES_CPUS=14
BENCH_RULES_CPUS=14``), and ``signoff run signoff/dvt_chip.toml --only design,bench`` for the runs in
Verilator.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make bench-probes``
     - 15 of 15 pass (the twelve, ``release_reset``, ``bist_cut``, ``core_reset_points``)
   * - ``make bench-probes-bad``, ``make bench-rules``, ``make bench-rules-bad``
     - Pass; every bad input, the 13 new entries included, fails with its own message
   * - Sign-off's twelve runs (Verilator)
     - The bench check passes, 17 of 17 items. Each run took at most 2.6 s of wall time, ``io_reset``
       1.1 s, ``core_reset`` 0.9 s and ``config`` 1.0 s, 11.0 s for all twelve

The bench showed three faults of the reset RTL on the way, each mended on the reset branch before the
results above. An io reset alone asserted the crossing reset on io_clk, since its hold was the io
datapath's copy of the BIST hold, and FIFO C's write pointer went back to zero (the expansion read 252 of a
segment's 374 words, then the header that port C sent again); mended in 987d593. The abort word that port
C's side writes into FIFO C after an io reset was written while the io_clk gate of ``u_fifo_c``'s clock mux
was closed by that reset, so the macro did not store it, and ERR_COUNT read 00000101 after the resumed port C
segment where 00000001 is due; FIFO B's read side likewise lost a word (mended in 15645b0 and c3717fd). The
train of short io pulses that began ``test=io_reset`` no longer reaches two committed output slots, since
an io reset alone lets port D take a slot between pulses, so the run begins with one long reset instead.

Faults
------

Each patch of sign-off's fault list was applied to a copy of the merged tree and the twelve runs and
``test=core_reset_points`` were run on it. ``slot_order_older`` did not apply to the merged hand-over and
was rebased, with the same deliberate bug.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Fault
     - Runs that fail on it
   * - ``io_enable_reset``
     - ``bist``
   * - ``cmd_ack_reset``
     - ``iface``, ``bist_rules``
   * - ``slot_order_older``
     - ``io_reset`` (reset 1, port D segment 1 item 0)
   * - ``decoder_overrun_1_1``
     - ``errors``
   * - ``config_pairwise``
     - ``config`` (phase 8, whose output segment takes the packet that no segment follows),
       ``core_reset`` (reset 8)
   * - ``fifo_b_core_reset``
     - ``core_reset``, ``core_reset_points`` (a header without an abort word), ``io_reset`` (a lost
       segment)
   * - ``seg_out_core_reset``
     - ``core_reset`` (reset 1, the committed slot lost)
   * - ``seg_in_io_reset``
     - ``io_reset`` (reset 5, the committed input slot lost)
   * - ``fifo_c_abort_io_reset``
     - ``io_reset`` (reset 12, ERR_COUNT 00000101 after the resumed port C segment)
   * - ``coef_banks_core_reset``
     - ``core_reset``, ``core_reset_points``

Not checked
-----------

The runs were made with seed 1 only. Gate-level runs, coverage and sign-off's mutant draw were not run on
the new bench. Which two output segments a core reset loses is not seen at the pins, so the bench holds the
pin-level bound of two and not the ones named in the Interface rows.
