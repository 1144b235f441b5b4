Revision 2.1 layout and the coefficient store's read path
=========================================================

Revision 2.1 is laid out from a new synthesis of the current RTL on revision 2's frozen outline: die
4,205.00 x 1,541.36 um, ``CORE_HEIGHT = 797.59``, the same pads, pin order and macro strips. Synthesis
gave 40,334 cells (40,307 in release 2.0). Every run below used eight threads pinned to cores 0 to 7
(``ROUTE_CPUS=0-7``, with the make include's layout program prefixed by the same ``taskset``).

The path
--------

Release 2.0's worst setup path starts at ``u_core.u_coef1.a_rdata[49]``, the pin register of bit 49 of
the second coefficient store, and ends in the first stage of a lane (``g_lane[1].u_lane.s1_partial[5]``)
after 36 stages. The release 2.0 scripts on the new netlist (commit 6f2f676) give the same path with the
same figures in the flow's routed timing, +0.460 ns as in release 2.0's sign-off. The register is an
``sg13g2_sdfrbp_1`` that takes 1.060 ns from clock to Q into 172 fF at a slew of 1.090 ns, and the gate
after it another 0.479 ns (lines of sign-off's report of release 2.0):

.. code-block:: text

     5  172.4538  1.0906  1.0597  3.8791 ^ u_core.u_coef1.a_rdata[49]$_DFF_P_/Q (sg13g2_sdfrbp_1)
     2   10.3136  0.3220  0.4792  4.3584 v _34610_/Y (sg13g2_a22oi_1)

The load is a wire, not a fan-out. The register sits at its macro pin (``A_DOUT[49]`` at x = 2,738 um) and
has five loads: the convert and refit bank muxes that choose between the two stores (x = 1,953 and
2,039 um), two gates of the BIST compare (x = 2,042 and 2,054 um) and the scan input of the next flop.
The muxes stand beside the first store's bit 49 (x = 1,914 um), because the two stores' pins of one bit are
824 um apart, and so the second store's far bits (32 to 63) each drive up to 790 um of wire. The lanes'
fan-out comes only after the mux.

The size 1 comes from the flow, not from the RTL. Synthesis maps plain flops (scan flops and
``sg13g2_dfrbp_2`` are not used), the scan swap makes each of them an ``sg13g2_sdfrbp_1``, and placement
keeps every register under ``dont_touch``, so no repair can resize them. The 172 fF are also under the
size 1's limit of 300 fF, so buffer repair sees nothing to mend.

The register cannot move towards its loads. The macro takes 6.8 to 7.0 ns from clock to ``A_DOUT`` at
the slow corner, so the read path into the pin register has only 1.1 to 1.6 ns to spare at placement,
with the tree's 0.5 ns macro clock lead, and the 790 um would then load the macro's output.

Duplicating the read register by lane group would not shorten the path, because the register's five
loads lie in one place and none of them is in a lane. The RTL was not changed.

Repair before the tree
----------------------

The placed worst slack was set by another path. Under ideal clocks the read paths from the second store
into its pin registers (``A_DOUT[63]`` to ``a_rdata[63]``, +0.566 ns) read 0.5 ns worse than after the
tree, which clocks the macros 0.5 ns early (Clocking, Macro clock lead). Setup repair in the placement
stage sizes all cells together for slack and area, and it sized the rest of the design down to that
level: the second store's read register paths ended at +0.573 ns, as did its macro read paths.

Upsizing the read registers alone therefore gained nothing. On release 2.0's placed database it took the
path from +0.726 to +1.108 ns, but in the flow the repair still aimed at the macro read paths and gave
the slack away: placed slack fell to +0.521 ns and the global route estimate from +0.548 to +0.351 ns
(``u_coef_store.refit_bank_q2[1]`` into a lane, through inverters of size 1), and routed setup from
+0.460 to +0.376 ns.

Fix
---

Two changes, in this order:

- eb0cbef: placement, the global route estimate and the placed report of each mode give the macro clock
  pins the tree's 0.5 ns lead as an ideal latency, so the read paths into the pin registers stop setting
  the placed worst slack.
- d13a774: after buffer repair, placement makes every scan flop with more than 80 fF on Q an
  ``sg13g2_sdfrbp_2``. From the slow Liberty tables the size 2 is ahead from about 35 fF and 0.1 ns
  faster from 80 fF. On this netlist 205 flops qualify, the second store's far read registers among them.
  The floorplan check, the scan-enable count of the placement stage and the chain flush take both sizes.

Both are made by query, so they carry to any netlist. Area grows by 2,226 um2 at placement (0.15%).

Results
-------

Placed slack is core_clk's at the slow corner (``place_detail``, and ``make report-modes``, which reads
the same figures for func, mbist and jtag). The global route estimate is ``make route-estimate``, and
overflow counts gcell edges over their real capacity. Routed figures are the flow's timing on sign-off's
extraction (``make route-stages``), func mode.

.. list-table:: One netlist, four flows
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Figure
     - 6f2f676 (release 2.0's scripts)
     - Upsizing alone
     - Lead alone (eb0cbef)
     - Both (d13a774)
   * - Placed core_clk setup (ns)
     - +0.573
     - +0.521
     - +0.780
     - +0.842
   * - Global route estimate, core_clk setup (ns)
     - +0.548
     - +0.351
     - not run
     - +0.706
   * - Overflow; edges over the adjusted capacity
     - 0; 106 by 116 tracks
     - 0; 101 by 113 tracks
     - not run
     - 0; 79 by 88 tracks
   * - Placed utilization (``make check-floorplan``)
     - 52.9%
     - not run
     - not run
     - 53.0%
   * - Routed setup, slow (ns)
     - +0.460
     - +0.376
     - +0.538
     - +0.558
   * - Routed hold, slow and fast (ns)
     - +0.096, +0.033
     - +0.117, +0.052
     - +0.207, +0.040
     - +0.093, +0.056
   * - Worst path from ``u_coef1.a_rdata[49]`` (ns)
     - +0.460, 36 stages
     - not read
     - +0.735
     - +0.729 to ``g_lane[5].s1_partial[4]``, 28 stages; +0.869 to ``g_lane[1].s1_partial[5]``,
       33 stages

On d13a774 the placed slack lies 0.284 ns (3.4% of the 8.474 ns period) and the global route estimate
0.148 ns (1.7%) above the routed figure. Before, the estimate read 0.088 ns above it. The register now
takes 0.703 ns into 150 fF at a slew of 0.484 ns, and the mux after it 0.360 ns:

.. code-block:: text

     5    0.150    0.484    0.703    3.527 ^ u_core.u_coef1.a_rdata[49]$_DFF_P_/Q (sg13g2_sdfrbp_2)
     2    0.011    0.228    0.360    3.887 v _34610_/Y (sg13g2_a22oi_1)

The crowded gcells of the estimate lie over the channel between the two stores and the rows above it
(x = 940 to 2,603 um, median 1,948 um, y = 601 to 1,105 um), where the read nets meet the bank
muxes. Most are crowded across north-south wires (67 of 71 against 78 of 93 before). The placed picture
shows the lanes above the stores, and the routed picture shows nothing out of place.

Each mode on d13a774
--------------------

Placed slack with ideal clocks and the macro lead (``make report-modes``):

.. list-table::
   :header-rows: 1

   * - Mode
     - core_clk setup, hold (ns)
     - io_clk setup, hold (ns)
   * - func, jtag
     - +0.842, +0.002
     - +5.240, +0.161
   * - mbist
     - +0.842, +0.002
     - +5.240, +0.418
   * - shift, capture
     - +18.373, +0.002
     - +18.038, +0.161

The same report on 6f2f676's placement reads +0.573 ns in func, mbist and jtag.

After ``make gds``, ``signoff run signoff/dvt_chip.toml --only slack,electrical --out
build/signoff/slack`` passed both checks (105 of 105 and 46 of 46 items, ``setup_slack_ns=0.55856
hold_slack_ns=0.055423``). The flow's routed timing agrees with it within 1 ps in every mode:

.. list-table:: Worst slack (ns), flow's routed timing against sign-off
   :header-rows: 1

   * - Mode, corner
     - Flow setup, hold
     - Sign-off setup, hold
   * - func and jtag, slow
     - +0.558, +0.093
     - +0.559, +0.093
   * - func and jtag, fast
     - +4.737, +0.056
     - +4.736, +0.055
   * - mbist, slow
     - +0.558, +0.093
     - +0.559, +0.093
   * - mbist, fast
     - +2.142, +0.056
     - +2.142, +0.055
   * - shift and capture, slow
     - +15.914, +0.093
     - +15.915, +0.093
   * - shift and capture, fast
     - +17.293, +0.056
     - +17.293, +0.055

Sign-off's worst setup path now starts at the first store's read register ``u_coef0.a_rdata[10]``
(size 1, 54 fF, +0.559 ns) and the next at ``u_coef1.a_rdata[47]`` (+0.561 ns), whose 73 fF on the routed
wires were under 80 fF in the placement estimate. They are clocked at 2.70 and 2.59 ns, and the lane
register at the end of the worst path at 2.36 ns, so the stores' read registers sit late on the tree.

On the same layout ``make layout-metrics`` passed (54.8% utilization, 489 hold cells, 0.68% of the cell
area, chains of 757 to 758), as did ``make check-floorplan-routed``, ``check-floorplan-bad``,
``check-logs``, ``early``, ``equiv-placed``, ``scan-flush``, ``scan-flush-bad``, ``scan-flush-routed``,
``xcheck-placed``, ``xcheck-routed`` and ``gls-bist`` (9 of 9 cases on the routed netlist). The router
reported 0 violations and 0 antenna violations, and the GDS fill passed its density checks.

Not run
-------

- The whole sign-off (DRC, LVS, IR drop, power, the record) on d13a774's layout: only the slack and
  electrical checks ran.
- ``make views``, the fill timing and the other ``-bad`` targets.
- The global route estimate, the placed utilization and the routed path probes of the two partial flows
  where the table says so, and other placer seeds.
- The ECO stage (``flow/eco.tcl``), which keeps its own margin and does not time the macro lead before
  the tree.
