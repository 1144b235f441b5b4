Release 1.1 change
==================

Release 1.1 changes five outcomes that the interface chapter of release 1.0 recorded from its RTL, and cuts
the worst setup path at its cause. The change is a patch on the frozen tree (``eco/rtl.patch`` and
``eco/bench.patch``), built and signed off in ``build/eco`` on the release 1.0 floorplan. Each rule got its
test first, which was run on the release 1.0 RTL and failed there, and then the fix. The changed plan was
reviewed before the RTL's second round (Design review, section Review of the release 1.1 change).

Causes and fixes
----------------

Two clocks on a macro clock pin. ``io_rst_n`` set ``io_enable`` of each memory clock mux asynchronously,
so during BIST the io_clk gate opened while the core_clk gate was open. Now ``io_enable`` leaves reset low,
the io half's synchronizers leave reset as if core_clk were on, and each half opens its gate only after it
has seen the other half's gate off. ``test_mode`` enters the same handshake.

A command taken twice. ``core_rst_n`` cleared ``cmd_ack`` while the TAP still held ``cmd_req``. The
request synchronizer and ``cmd_ack`` now leave reset high, so a request raised before or during the reset is
acknowledged without being acted on.

BIST and the data ports. Closing the ports alone left slots and committed segments behind (review case
EC-1). BIST now holds both datapath resets from the start to the end of a run, the io datapath for a cycle
before the muxes leave io_clk, and the run ends through the crossing-reset handshake as after both pad
resets. No reset is needed after a run.

A stop that was dropped. The BIST controller took no stop in ``ENABLE`` and marked none after the march.
A stop in any state now ends the run within 8 core_clk cycles with done and pass clear.

The worst setup path. ``refit_bank_q2`` drove all 64 read multiplexers of the coefficient store's read word
to the six trial lanes. The second select stage is now six registers of about eleven bits each.

Tests on release 1.0
--------------------

``make eco-bench-base`` applies the bench patch alone and runs the twelve runs on the release 1.0 RTL.
Lines from the run of the bench at commit 2c93525 (ten runs passed, the two that must fail failed; the same lines in the run of ``.ci/run`` on a clean clone
of 5f1fcbe)::

  eco_base_bench: test=bist fails on the release 1.0 RTL, as it must: BENCH FAIL bist: pa_ready 1 pc_ready 1
    pb_valid 0 pd_valid 0 at 107323142 during the BIST hold
  eco_base_bench: test=bist_rules fails on the release 1.0 RTL, as it must: BENCH FAIL bist_rules: BIST status
    busy 1 done 0 pass 0 fail 000 after core_rst_n 1 cycles into a start's handshake, expected no run
  eco_base_bench: 2 runs must fail, 10 must pass, 0 failed

The bench stops at its first failure. A copy of the bench that goes on past failures (in the build folder
only, not committed) gave these further lines on release 1.0, one of each kind::

  clock mux seg_in: io_clk and core_clk gates both open
  busy still high 40 core_clk cycles after a stop 7 cycles after busy rose
  bist: BIST status ... after a run with io_rst_n pulses, expected done and pass
  enable of u_fifo_b: MEN 1 at the first io_clk pulse at 268404142, 0 at the last core_clk pulse before it

The gate-level BIST's new io_reset case on the release 1.0 routed netlist (58 FAIL lines, four muxes)::

  FAIL u_clk_mux_seg_in: io_clk and core_clk gates both pass their clock at 26375.325 ns
  FAIL seg_in A: macro clock pulse of 0.657 ns at 26383.799 ns
  FAIL good: BIST_STATUS 0x014a, expected 0x0006
  gls_bist: io_reset failed in 4 s

On the release 1.1 RTL the twelve runs pass with and without the probes, sign-off's bench passes 17 of 17,
and the gate-level io_reset case passes on the routed netlist (``gls_bist: io_reset passed in 4 s``, four
switches a mux, 0 failures).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (closing run)
     - Release 1.1 (sign-off run from a clean checkout of 5f1fcbe)
   * - Cells synthesized
     - 48,194
     - 48,294
   * - Setup slack, slow corner (func, mbist, jtag)
     - +0.221 ns, from ``refit_bank_q2``
     - +0.323 ns, inside the decoder (``u_vld``)
   * - Hold slack, fast corner
     - +0.059 ns
     - +0.053 ns
   * - Mutants caught
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20; the slot-order mutant planted as a fault and caught
   * - Output segment rate, sustained workload
     - 2,078 cycles
     - 2,078 cycles

Unchecked or weak
-----------------

The chip bench does not drive ``test_mode``; the mux unit bench holds the test_mode cases. The 8-cycle
stop bound is held by the probes only, which run on the RTL (``make bench-probes``). A stop in the edge at
which busy rises is accepted either way. The bench's drivers restart their streams at the end of a hold, as
after a pad reset; a stream cut by the hold and resumed mid-block is outside the specification, and one such
case was seen to change a held port D byte (not diagnosed further).
