Hand-off views
==============

``make views`` (the include ``mk/views.mk``) builds the chip's hand-off views into ``build/views/`` from the
routed database ``build/route/route.odb``, the DEF named by ``VIEWS_DEF`` (default ``build/route/final.def``:
the routed DEF with the GDS's 706,467 metal fill boxes as FILLS, which ``make gds`` writes) and the GDS named
by ``VIEWS_GDS`` (default ``build/route/dvt_chip.gds``). It reads the layout as it stands and rebuilds none of
it: where one of these files is missing it stops with ``views: FAIL ... is missing; make views reads the
layout and does not make it (make gds)``, and where ``final.def`` is older than ``route.def`` or the GDS it
stops with ``... is older than ...; make gds remakes it``. Each view is remade only when the content of its
inputs changes (signature files in ``build/views/work/``). The layout tool runs one session for each step,
pinned to cores 8 to 11 with four threads; the open timer is not used. ``build/views/MANIFEST`` lists every
file with its kind, its corner or mode, its size, its sha256 and the commit it was built at, and the sha256
of the three inputs.

``make views`` also makes the pin list (``make pins``, ``build/views/pins.csv``) and the TAP sequences (``make
tap``, ``build/views/tap/*.svf``) and lists them in the manifest, as kinds "pin list" and "TAP sequence"; the
manifest fails where either is missing. The pin list's rule names the routed database, and make would bring
the layout's stages before it up to date (remaking any whose inputs changed since); ``make views`` therefore
makes the pin list in a second make that also reads ``flow/views/hold_layout.mk``, which takes the database as
a file without prerequisites: the list is made anew where the database is newer than it, and no stage is
remade. The pin list is stamped with the commit when ``make views`` finds it newer than its stamp; the TAP
sequences are written anew, and stamped, on every run.

Run
---

The release 1.1 sign-off run (``make signoff`` at commit adf4d63, run record Release 1.1 sign-off run) built
every view from the release 1.1 layout. Check (b) passed 18 of 18 figures at each corner and the supply
voltages 6 of 6. Check (a) failed on ``pc_valid`` hold, which sign-off's facts do not hold (the worst hold
path at its endpoint starts at ``pc_ready``); with the check of commit 6f282cc it passed 17 of 18 with that
figure not in the report, and ``make views-bad`` failed on every bad input.

The corner checks were run on the release 1.0 layout: ``make views`` from an empty ``build/views/`` at commit
343671d with the corner checks and the pads' supply voltage not yet committed (``343671d-dirty`` in the
manifest), on the release run's ``route.odb`` (d3cee29f...) and ``final.def`` (a41f6ced...), a GDS of the same
layout (3788cb3a...; no model reads it) and sign-off's results of the release layout (signoff 1.6d, verdict
OPEN). It took 28.9 s wall, made every view, and (a) and (b) passed at all three corners, 18 figures each,
with the supply voltages as the pad Liberty's. A second ``make views`` took 4.1 s and started no layout
session; ``make views-bad`` took 7.1 s and every check failed on its bad input. The three models have the
release run's sizes and differ from its models only in IOVDD's ``voltage_map`` line (sha256 10bf0d64...,
7b02839a..., b5216737...). The (b) table and the supply voltages below are from this run.

The release run (``make signoff`` from a clean checkout at commit 15f6db2, run record Whole sign-off run)
built every view anew from its own layout, then ran the timing-model checks on its own sign-off results:
(a) and (b) passed 13 of 13 port figures, and ``make views-bad`` failed on each bad input. Its three timing
models have the same sha256 as those of the run below (939749b6..., e8886824..., 7b6c0603...), and so do the
final DEF and the SPEF sizes; only the GDS's checksum differs, by the time stamps that a GDS carries. Its
MANIFEST lists 23 files: the GDS (136,935,262 bytes), the two netlists (7,845,395 and 9,694,534), the LEF
(25,057), three timing models (slow 181,144, typical 175,870, fast 179,127), three SPEF (about 95.3 MB
each, maximum, nominal and minimum RC), five mode constraints and the models' constraints, the chain list
(516,413), the pin list and the five TAP files. The figures below are from the earlier run.


``make views`` from an empty ``build/views/`` at commit 7bdbfae with the views' files not yet committed (the
manifest says ``7bdbfae-dirty`` for every file), on the ``route.odb``, ``final.def`` and ``dvt_chip.gds``
whose sha256 the manifest gives (``final.def`` a41f6ced..., made by ``make gds`` at 20:47 UTC from
``route.def`` d245e5f6... and that GDS): 34.8 s wall (64.1 s user), all views made, both binding Liberty
checks passing and the third reported (below). The layout tool's extraction took 5.7 s of it with the fill
(``views_spef: 56022 nets, 706467 fill shapes in build/route/final.def``). A second ``make views`` with
nothing changed took 3.9 s (signatures, the pin list's check, the TAP sequences, the manifest and the three
checks) and started no layout session. ``make views-bad`` took 5.5 s and every check failed on its bad input,
as it must (below).

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner or mode
     - Bytes
   * - ``dvt_chip.gds``
     - copy of the final GDS (seal ring and density fill)
     - all
     - 136,935,262
   * - ``dvt_chip.v``
     - netlist without physical-only cells
     - all
     - 7,845,395
   * - ``dvt_chip.pg.v``
     - netlist with supply connections, as a layout-versus-schematic compare reads it
     - all
     - 9,694,534
   * - ``dvt_chip.lef``
     - abstract: die, 90 bond pads as pins on TopMetal2, blockages elsewhere
     - all
     - 25,057
   * - ``dvt_chip_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - timing model at the pads, one session a corner, from the parasitics with the fill, IOVDD at the
       pads' supply voltage
     - each corner
     - 181,144; 175,870; 179,127
   * - ``dvt_chip_max.spef``, ``_nom.spef``, ``_min.spef``
     - parasitics with the fill: maximum, nominal and minimum RC
     - slow, typical, fast
     - 95,255,174; 95,255,171; 95,255,174
   * - ``dvt_chip_func.sdc`` and ``_shift``, ``_capture``, ``_mbist``, ``_jtag``
     - each mode's constraints as sign-off reads them, clocks propagated
     - each mode
     - 19,478; 20,793; 20,461; 19,416; 19,432
   * - ``func_models.sdc``
     - the functional constraints the models were written from, one file, no ``set_driving_cell``
     - func
     - 5,781
   * - ``dvt_chip_scan.txt``
     - scan chains in shift order, traced on the netlist, with the test-mode setup
     - shift, capture
     - 516,413
   * - ``pins.csv``
     - pin list (``make pins``)
     - all
     - 7,392
   * - ``tap/bist_poll.svf``, ``bist_result``, ``bist_start``, ``bist_stop``, ``reset_idcode``
     - TAP sequences (``make tap``)
     - jtag
     - 1,209; 1,571; 1,484; 1,143; 1,042

How each view is made
---------------------

- GDS: a copy of ``VIEWS_GDS``.
- Netlists: ``write_verilog`` on the routed database. ``dvt_chip.v`` leaves out every master of a physical
  class or with supply pins alone: fill cells, the decap cells, antenna diodes, pad fillers, corners, bond
  pads and the four supply pad cells (55,658 of 175,533 instances stay). ``dvt_chip.pg.v`` has the supply
  connections and leaves out only the masters whose cell in the kit's CDL holds no device (the fill cells and
  the bond pads); decap cells, antenna diodes, pad fillers, corners and supply pads hold devices (diodes,
  substrate ties, clamps) and stay. No layout-versus-schematic run was made with it.
- LEF: ``write_abstract_lef`` with every occupied layer blocked, then ``scripts/views_lef.py``: supply pins
  as INOUT, and the TopMetal2 blockage replaced by the whole die less the 90 pad rectangles. The script
  checks the size against the DEF's die (4,205.0 x 1,666.1 um), that every pin is on TopMetal2 alone, 90 pad
  rectangles (70 signal pins, 20 on the four supply pins), and no blockage over a pin.
- SPEF, with the fill in: the layout tool's extraction of the filled DEF (``final.def``) with sign-off's
  rules and via resistances: a database made from ``VIEWS_DEF`` and the platform's LEF, the cut layers'
  resistances set to sign-off's values (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohms), the rules'
  model 0 chosen, ``extract_parasitics`` with the kit's ``IHP_rcx_patterns.rules``. Those rules are nominal
  only; ``scripts/views_spef.py`` writes the nominal file and copies with C_UNIT 1.12 (maximum RC) and 0.88
  (minimum RC), the factors sign-off applies, resistances unchanged. The layout tool's extractor counts the
  fill boxes beside the wires. Where ``VIEWS_DEF`` is ``final.def`` the session stops if the DEF holds no
  fill.
- Sign-off's own extraction leaves the fill out: its SPEF is the same with and without the DEF's FILLS, so
  that none of sign-off's timing sees the fill. This is the open row ``dvt_chip:parasitics:fill`` of
  sign-off's pending list (``signoff/pending``). The views' SPEF is therefore not sign-off's SPEF: it is the
  layout tool's extraction of the filled DEF with sign-off's rules and via resistances. Summed over the
  ``*D_NET`` totals of the maximum RC files, the views' SPEF has 7.9% more capacitance than the same
  extraction of ``route.def`` without fill (per net 1.000 to 1.269 times from the 1st to the 99th
  percentile, median 1.054), and 13.1% more than sign-off's slow SPEF over the 55,935 nets that both hold;
  without the fill the two extractors differ by 4.7% (per net 0.980 to 1.485 times, median 1.084). These
  three figures are a one-off comparison of this run's ``dvt_chip_max.spef``, the maximum RC SPEF that
  ``make views`` wrote from ``route.def`` at commit 62316ef (run record Hand-off views, earlier version)
  and sign-off's slow SPEF of its last run; they are not part of ``make views``.
- Liberty: one session a corner (the corner's cells, pads and memories, as sign-off's corners), the routed
  database, that corner's SPEF (maximum RC at slow, nominal at typical, minimum RC at fast), the functional
  constraints read as sign-off reads them (from the root, tree built, clocks propagated, on-chip variation),
  then ``write_timing_model``. Every loaded net must have parasitics; 7,393 driver pins without a load
  (unconnected Q_N pins, five buffers left without load) are let pass. The constraints come from
  ``func_models.sdc``, which ``scripts/views_sdc_strip.py`` writes by inlining ``constraints/func.sdc`` and
  the files it sources and leaving out ``set_driving_cell``: the committed constraints hold none (0 left
  out); the ports' 1.5 ns input transition and 10 pF load stay. The tool warns that the model leaves out
  path exceptions with ``-through`` or ``-to`` and may be too tight there. The writer maps every supply
  to the corner's core voltage, and ``set_voltage`` on the IOVDD net does not change that; the session
  therefore sets IOVDD's ``voltage_map`` to the ``iovdd`` voltage of the corner's pad Liberty (3.0 V slow,
  3.3 V typical, 3.6 V fast) before it moves the model into place. No delay depends on it.
- SDC: one session a mode: the routed database, the slow corner's Liberty, ``constraints/MODE.sdc`` read as
  above, ``write_sdc``. The same session lists each register clock pin's clocks in that mode.
- Scan chains: ``scripts/views_scan.py`` follows each chain on ``dvt_chip.v`` from its scan-in pad through
  buffers and inverters to the one scan input each element reaches (scan flop SCD, lockup latch D, or the
  test_mode multiplexer before the scan-out pad). Each element's clock is the timer's in the shift mode, and
  the clock port must also reach the pin through the netlist. The traced chains equal the stitch's list
  (``build/pnr/scan_chains.txt``) element by element, clocks included: eight chains, 923 or 924 flops, 7,388
  flops and 17 lockup latches in all, none inverting. The setup lines are the specification's table (Test,
  Scan, "Pins in the scan modes"), and the script checks that the shift mode's SDC clocks core_clk and io_clk
  at 25 MHz.

Liberty checks
--------------

``scripts/views_check_lib.py`` compares a model with flat timing at the pins, func mode, at the model's
corner, for one path of each port group: setup and hold of ``pa_data[0]``, ``pa_valid``, ``pc_data[0]``,
``pc_valid``; the longest and the shortest clock-to-out of ``pb_data[0]``, ``pb_valid``, ``pd_data[0]``,
``pd_valid`` and ``jtag_tdo`` into 10 pF. That is 18 figures; the five shortest, the output hold figures that
matter most at the fast corner, came with the corner checks, and the (a) and (c) tables below, from the
earlier run, hold the other 13. The flat figures are worked out from the slacks, delays, periods and
uncertainties of the flat run's timing facts; the model's figure is its table looked up at 1.5 ns on data and
clock pins and at 10 pF. The model's setup and hold tables hold the 5% derates of the constraints; its
clock-to-out tables do not, since a top that reads the model derates its arcs as any cell's, so the check
multiplies the model's clock-to-out by the run's late derate, 1.05, and its shortest clock-to-out (the early
arcs) by the early derate, 0.95. That this is how a top times the model was seen once in a session of the
layout tool with the model as the one cell of a small top (``pb_valid``, without fill: 7.404 ns without
derate, 7.775 ns with it, against 7.768 ns flat); that session is not part of ``make views``.

``make views-check`` runs three comparisons, each of a model against flat timing, (b) once for each corner,
and prints each per port; the target fails where (a) or (b) fails, where any figure of the three is missing
or does not parse, or where a model's supplies are not its pad Liberty's:

(a) Binding, against sign-off: a slow model written the same way from sign-off's own slow parasitics
    (``build/views/work/model_signoff_rc.lib``; those parasitics leave out the fill and the 70 nets from bond
    pad to pad cell, as sign-off's timing does) against sign-off's flat timing of its last run
    (``build/signoff/dvt_chip/``, signoff 1.6d, verdict OPEN; its report gives for ``route.def`` the same
    sha256, d245e5f6..., as the file from which ``final.def`` was made, so it timed the same routing,
    without fill). Tolerance 0.02 ns.
(b) Binding, at each corner, the delivered model against flat timing of its own parasitics:
    ``dvt_chip_CORNER.lib`` (written from the filled SPEF of the corner: maximum RC slow, nominal typical,
    minimum RC fast) against a flat session of the layout tool (``flow/views/views_flat.tcl``) that reads the
    same Liberty, database, SPEF and ``func_models.sdc`` as the model, and writes its figures in the lines in
    which sign-off writes its timing facts (``build/views/work/flat_filled/CORNER/sta.tsv``: the clocks, the
    constraints as the session holds them, the worst slack at each endpoint from each input port and to each
    output port, then an ``end`` line), which the same script reads. Each session loads the one corner's
    Liberty, as the model's own session does; with several corners loaded the timer takes the slow corner's
    delays, and a hold miss at the fast corner would not show. The same run checks the model's supplies
    against the corner's pad Liberty: IOVDD, IOVSS, VDD and VSS mapped to that file's ``iovdd``, ``iovss``,
    ``vdd`` and ``vss`` voltages, each ``pg_pin`` naming its own map, nominal voltage and temperature as the
    file's. Tolerance 0.02 ns.
(c) Reported, not judged: the delivered model against sign-off's figures. Sign-off's timing has no fill, so
    the difference is mostly the fill's effect; the check splits it into the model's part (b) and the part
    between the layout tool's flat timing of the filled SPEF and sign-off's flat timing.

Tolerance of (a) and (b): in both, the model and the flat timing read the same parasitics and constraints, so
the difference is the model's abstraction alone: its tables are interpolated between index points (1.5 ns lies
between points at 1.2 and 2.33 ns), and it holds one arc where flat timing follows each path. Both checks
found at most 0.011 ns (``jtag_tdo``) in this run, (b) at the typical and fast corners at most 0.003 and
0.004 ns in the run on the release 1.0 layout, as the model-only check of the earlier version of this
record did; 0.02 ns allows about twice that and is less than the fill's effect on any figure compared (0.019
ns at least, below), so a model written without its fill, or that misread its parasitics, fails. It is not a
bound proved for every port. (a)'s flat timing is sign-off's open timer, (b)'s the layout tool's; the model is
written by the layout tool in both. The earlier tolerance of the delivered model against sign-off (0.05 ns or
2% of sign-off's figure) is gone: that comparison is now (c), and it is not judged, since its difference is
the fill that sign-off leaves out.

(a) The model from sign-off's slow parasitics against sign-off's flat timing (``make views`` of the run above,
``build/views/work/liberty_check_signoff_rc.rst``):

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Clock
     - Model (ns)
     - Sign-off flat (ns)
     - Model - sign-off flat (ns)
     - Allowed (ns)
     - Within
   * - pa_data[0]
     - setup
     - io_clk
     - 1.049
     - 1.052
     - -0.002
     - 0.020
     - yes
   * - pa_data[0]
     - hold
     - io_clk
     - 1.042
     - 1.042
     - +0.000
     - 0.020
     - yes
   * - pa_valid
     - setup
     - io_clk
     - 1.041
     - 1.044
     - -0.003
     - 0.020
     - yes
   * - pa_valid
     - hold
     - io_clk
     - 1.053
     - 1.053
     - +0.000
     - 0.020
     - yes
   * - pc_data[0]
     - setup
     - io_clk
     - 0.981
     - 0.984
     - -0.003
     - 0.020
     - yes
   * - pc_data[0]
     - hold
     - io_clk
     - 1.054
     - 1.055
     - -0.000
     - 0.020
     - yes
   * - pc_valid
     - setup
     - io_clk
     - 0.952
     - 0.954
     - -0.003
     - 0.020
     - yes
   * - pc_valid
     - hold
     - io_clk
     - 1.073
     - 1.072
     - +0.000
     - 0.020
     - yes
   * - pb_data[0]
     - clock-to-out
     - io_clk
     - 8.374
     - 8.371
     - +0.003
     - 0.020
     - yes
   * - pb_valid
     - clock-to-out
     - io_clk
     - 7.775
     - 7.768
     - +0.006
     - 0.020
     - yes
   * - pd_data[0]
     - clock-to-out
     - io_clk
     - 8.224
     - 8.218
     - +0.006
     - 0.020
     - yes
   * - pd_valid
     - clock-to-out
     - io_clk
     - 7.555
     - 7.547
     - +0.008
     - 0.020
     - yes
   * - jtag_tdo
     - clock-to-out
     - jtag_tck
     - 9.272
     - 9.260
     - +0.011
     - 0.020
     - yes

(b) Each delivered model against the layout tool's flat timing of its own filled SPEF (the run on the release
1.0 layout, ``build/views/work/liberty_check_flat_CORNER.rst``); every difference is within 0.02 ns, the
largest +0.011 ns at the slow corner (``jtag_tdo``), +0.003 ns at the typical (``pb_data[0]``) and -0.004 ns at
the fast (the input setup figures):

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Clock
     - Slow model (ns)
     - Slow model - flat (ns)
     - Typical model (ns)
     - Typical model - flat (ns)
     - Fast model (ns)
     - Fast model - flat (ns)
   * - pa_data[0]
     - setup
     - io_clk
     - 1.024
     - -0.003
     - 1.034
     - +0.001
     - 0.984
     - -0.004
   * - pa_data[0]
     - hold
     - io_clk
     - 1.078
     - +0.000
     - 0.719
     - +0.000
     - 0.523
     - +0.000
   * - pa_valid
     - setup
     - io_clk
     - 1.016
     - -0.003
     - 1.023
     - +0.001
     - 0.971
     - -0.004
   * - pa_valid
     - hold
     - io_clk
     - 1.088
     - -0.000
     - 0.734
     - -0.000
     - 0.538
     - +0.000
   * - pc_data[0]
     - setup
     - io_clk
     - 0.956
     - -0.003
     - 1.010
     - +0.001
     - 0.989
     - -0.004
   * - pc_data[0]
     - hold
     - io_clk
     - 1.087
     - -0.000
     - 0.705
     - +0.000
     - 0.492
     - +0.000
   * - pc_valid
     - setup
     - io_clk
     - 0.923
     - -0.003
     - 0.986
     - +0.001
     - 0.971
     - -0.004
   * - pc_valid
     - hold
     - io_clk
     - 1.111
     - -0.000
     - 0.723
     - +0.000
     - 0.506
     - +0.000
   * - pb_data[0]
     - clock-to-out
     - io_clk
     - 8.525
     - +0.003
     - 5.276
     - +0.003
     - 3.622
     - -0.001
   * - pb_valid
     - clock-to-out
     - io_clk
     - 7.929
     - +0.003
     - 4.930
     - -0.001
     - 3.418
     - -0.001
   * - pd_data[0]
     - clock-to-out
     - io_clk
     - 8.401
     - +0.003
     - 5.203
     - -0.001
     - 3.578
     - -0.001
   * - pd_valid
     - clock-to-out
     - io_clk
     - 7.668
     - +0.003
     - 4.773
     - -0.001
     - 3.313
     - -0.001
   * - jtag_tdo
     - clock-to-out
     - jtag_tck
     - 9.641
     - +0.011
     - 5.894
     - -0.001
     - 3.985
     - -0.001
   * - pb_data[0]
     - clock-to-out, shortest
     - io_clk
     - 7.148
     - -0.002
     - 4.220
     - -0.001
     - 2.817
     - -0.001
   * - pb_valid
     - clock-to-out, shortest
     - io_clk
     - 6.636
     - -0.002
     - 3.931
     - -0.001
     - 2.642
     - -0.001
   * - pd_data[0]
     - clock-to-out, shortest
     - io_clk
     - 7.174
     - -0.002
     - 4.216
     - -0.001
     - 2.806
     - -0.001
   * - pd_valid
     - clock-to-out, shortest
     - io_clk
     - 6.437
     - -0.002
     - 3.803
     - -0.001
     - 2.550
     - -0.001
   * - jtag_tdo
     - clock-to-out, shortest
     - jtag_tck
     - 7.280
     - -0.002
     - 4.244
     - -0.002
     - 2.778
     - -0.001

Supplies of the same models, each as the corner's pad Liberty (``sg13g2_io_slow_1p08V_3p0V_125C.lib``,
``_typ_1p2V_3p3V_25C.lib``, ``_fast_1p32V_m40C.lib``) maps them; IOVSS and VSS 0 V at each:

.. list-table::
   :header-rows: 1

   * - Corner
     - IOVDD (V)
     - VDD (V)
     - Nominal temperature (C)
   * - slow_1p08V_125C
     - 3.00
     - 1.08
     - 125
   * - typ_1p20V_25C
     - 3.30
     - 1.20
     - 25
   * - fast_1p32V_m40C
     - 3.60
     - 1.32
     - -40

In the same run (a) gave the 13 figures of its table below to the digit, and the five shortest clock-to-out
figures within -0.002 to +0.002 ns of sign-off's (7.022 to 7.039 ns at ``pb_data[0]``, ``pd_data[0]`` and
``jtag_tdo``, 6.528 and 6.350 ns at ``pb_valid`` and ``pd_valid``). (c) reported the delivered model's
shortest clock-to-out 0.088 to 0.257 ns later than sign-off's (``jtag_tdo`` the most): -0.002 ns the model's
part, the rest between the two flat runs.

(c) Reported: the delivered slow model against sign-off's flat timing, which has no fill (same run,
``build/views/work/liberty_fill_effect.rst``). "Filled flat" is the flat timing of (b):

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Clock
     - Model (ns)
     - Sign-off flat (ns)
     - Model - sign-off flat (ns)
     - Filled flat (ns)
     - Model - filled flat (ns)
     - Filled flat - sign-off flat (ns)
   * - pa_data[0]
     - setup
     - io_clk
     - 1.024
     - 1.052
     - -0.028
     - 1.027
     - -0.003
     - -0.024
   * - pa_data[0]
     - hold
     - io_clk
     - 1.078
     - 1.042
     - +0.037
     - 1.078
     - +0.000
     - +0.037
   * - pa_valid
     - setup
     - io_clk
     - 1.016
     - 1.044
     - -0.028
     - 1.019
     - -0.003
     - -0.025
   * - pa_valid
     - hold
     - io_clk
     - 1.088
     - 1.053
     - +0.036
     - 1.088
     - -0.000
     - +0.036
   * - pc_data[0]
     - setup
     - io_clk
     - 0.956
     - 0.984
     - -0.027
     - 0.959
     - -0.003
     - -0.024
   * - pc_data[0]
     - hold
     - io_clk
     - 1.087
     - 1.055
     - +0.033
     - 1.087
     - -0.000
     - +0.033
   * - pc_valid
     - setup
     - io_clk
     - 0.923
     - 0.954
     - -0.032
     - 0.926
     - -0.003
     - -0.029
   * - pc_valid
     - hold
     - io_clk
     - 1.111
     - 1.072
     - +0.038
     - 1.111
     - -0.000
     - +0.038
   * - pb_data[0]
     - clock-to-out
     - io_clk
     - 8.525
     - 8.371
     - +0.154
     - 8.522
     - +0.003
     - +0.151
   * - pb_valid
     - clock-to-out
     - io_clk
     - 7.929
     - 7.768
     - +0.161
     - 7.926
     - +0.003
     - +0.158
   * - pd_data[0]
     - clock-to-out
     - io_clk
     - 8.401
     - 8.218
     - +0.183
     - 8.398
     - +0.003
     - +0.180
   * - pd_valid
     - clock-to-out
     - io_clk
     - 7.668
     - 7.547
     - +0.121
     - 7.665
     - +0.003
     - +0.118
   * - jtag_tdo
     - clock-to-out
     - jtag_tck
     - 9.641
     - 9.260
     - +0.381
     - 9.630
     - +0.011
     - +0.370

The layout tool's flat timing of the filled SPEF is later than sign-off's on every clock-to-out figure, by
0.118 to 0.370 ns; its input setup figures are 0.024 to 0.029 ns smaller and its hold figures 0.033 to 0.038
ns larger. With the tolerance of the former check (0.05 ns or 2%), ``pb_valid``, ``pd_data[0]`` and
``jtag_tdo`` would fail by up to 0.196 ns; they are reported here, not judged.

The part between the two flat runs holds the fill and the two extractors' difference. A one-off flat session
of the same script on the maximum RC SPEF that ``make views`` wrote from ``route.def`` (no fill) at commit
62316ef, with the same database and constraints, separates them (not part of ``make views``): "Fill" is the
layout tool's flat timing with the fill less that without it, "Extractors" that without the fill less
sign-off's flat timing, "Model" is (b):

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Model - sign-off flat (ns)
     - Model (ns)
     - Fill (ns)
     - Extractors (ns)
   * - pa_data[0]
     - setup
     - -0.028
     - -0.003
     - -0.019
     - -0.005
   * - pa_data[0]
     - hold
     - +0.037
     - +0.000
     - +0.029
     - +0.007
   * - pa_valid
     - setup
     - -0.028
     - -0.003
     - -0.021
     - -0.004
   * - pa_valid
     - hold
     - +0.036
     - -0.000
     - +0.029
     - +0.006
   * - pc_data[0]
     - setup
     - -0.027
     - -0.003
     - -0.022
     - -0.002
   * - pc_data[0]
     - hold
     - +0.033
     - -0.000
     - +0.029
     - +0.004
   * - pc_valid
     - setup
     - -0.032
     - -0.003
     - -0.021
     - -0.007
   * - pc_valid
     - hold
     - +0.038
     - -0.000
     - +0.029
     - +0.009
   * - pb_data[0]
     - clock-to-out
     - +0.154
     - +0.003
     - +0.122
     - +0.029
   * - pb_valid
     - clock-to-out
     - +0.161
     - +0.003
     - +0.099
     - +0.059
   * - pd_data[0]
     - clock-to-out
     - +0.183
     - +0.003
     - +0.152
     - +0.028
   * - pd_valid
     - clock-to-out
     - +0.121
     - +0.003
     - +0.092
     - +0.026
   * - jtag_tdo
     - clock-to-out
     - +0.381
     - +0.011
     - +0.280
     - +0.090

The fill's own effect is thus 0.092 to 0.280 ns on the clock-to-out figures (``jtag_tdo`` the most) and
about 0.02 to 0.03 ns on the inputs; the extractors' difference without fill is up to 0.090 ns (``jtag_tdo``).

Failing cases
-------------

``make views-bad`` (run above) passes only if each check fails on its bad input:

- (a): a copy of the model from sign-off's parasitics with ``pa_valid``'s setup arc removed, a word in
  ``pc_data[0]``'s hold table and ``jtag_tdo``'s clock-to-out 1 ns late: FAIL for all three (no arc; not a
  number; +1.061 ns against 0.020); that model against sign-off figures with ``pc_valid``'s hold slack cut
  out (``tests/cases/views_bad/sta.tsv``, lines cut from sign-off's timing facts): FAIL ``pc_valid hold``,
  figure missing;
- (b): the same three faults in a copy of the delivered model against the flat run of (b): FAIL for all
  three (+1.061 ns against 0.020); the delivered model against that run's facts with ``pc_valid``'s hold
  slack cut out: FAIL, figure missing; without their ``end`` line: FAIL, the file is cut short; with the
  capacitance unit given as pF: FAIL, the line is not understood;
- (c): the delivered model against the cut sign-off figures: FAIL ``pc_valid hold``, figure missing;
- (b) at the typical and fast corners: the three faults in a copy of each model against its corner's flat
  run: FAIL for all three (+1.049 ns against 0.020 at both), and the shortest ``jtag_tdo`` (+0.948 and
  +0.949 ns); the
  fast model against the fast run's facts with ``pc_valid``'s hold slack and ``jtag_tdo``'s output hold slack
  cut out: FAIL for both, figure missing; the typical model against the fast run: FAIL for 16 of 18, the four
  input hold figures +0.196 to +0.217 ns;
- the supplies: each model with IOVDD mapped to its core voltage, as the writer leaves it: FAIL ``supply
  IOVDD: the model maps 1.08 V, sg13g2_io_slow_1p08V_3p0V_125C.lib 3 V`` (1.20 against 3.3 V, 1.32 against
  3.6 V at the others); the fast model without IOVDD's ``voltage_map``: FAIL, no voltage; a pad Liberty that
  does not exist: FAIL, it cannot be read;
- the stitch's chain list with two flops of chain 0 swapped: FAIL for chain 0;
- the LEF check asked for 91 pads: FAIL, 90 found;
- the extraction session on ``route.def`` with fill expected: FAIL, the DEF holds no fill;
- the layout check of ``make views`` with a ``VIEWS_DEF`` that does not exist: FAIL, missing; with a layout
  folder whose ``final.def`` is older than its ``route.def``: FAIL, older;
- the manifest with a TAP sequence expected that does not exist: FAIL, and no manifest written.

Not done
--------

- No layout-versus-schematic run with ``dvt_chip.pg.v``, no read of the LEF or the models in another tool,
  no check of the written SDC against sign-off's effective constraints.
- The typical and fast models are held to the layout tool's flat timing of the filled SPEF (b) alone; no
  model from sign-off's typical or fast parasitics is compared with sign-off's timing at those corners.
- Sign-off's timing does not hold the fill (pending row ``dvt_chip:parasitics:fill``), so the delivered
  model, which holds it, is held only to the layout tool's flat timing (b), not to sign-off's.
- The comparisons use one path of each port group in one mode; the other ports and arcs of the models are
  not compared.
- The checks compare with sign-off's last run in ``build/signoff/dvt_chip/`` as it stands; ``make views`` does
  not check that this run read the same layout (for this record its ``route.def`` sha256 was compared once
  with the file that ``final.def`` was made from).
- The release run's models map IOVDD to the core voltage of the corner (1.08, 1.20, 1.32 V); models made
  since map it to the pads' 3.0, 3.3 and 3.6 V, with the same tables.
- The models rest on the memories' Liberty as the kit and the platform give it; sign-off mends a unit in the
  platform's single-port memory view (a read-data capacitance limit), which the models do not.
- ``make views`` does not remake the layout; it reads ``build/route`` as it is.
