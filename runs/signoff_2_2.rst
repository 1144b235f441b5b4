Release 2.2 closing run
=======================

Release 2.2's closing run did not finish, and release 2.2 is not declared.

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit cbcaef4 with the layout pinned to seven
cores (``ROUTE_CPUS=0-6``, eight threads as always), signoff 1.6d. It built every stage from synthesis to the
final DEF with the fill (41,135 synthesized cells) and ran the project's own checks, which exited 0: the chain
flush on the routed netlist (eight chains of 765 and 766), the gate-level BIST (0x0006 on good models, each
corrupted model and both stuck mask bits flagged, 0x0022 and 0x1002), the layout metrics (utilization 55.1%,
396 hold cells, 0.51%, chains within 0.13%), the floorplan checks, the fill timing, the TAP sequences, the pin
lists and the views. Its sign-off passed 21 checks, crossings 23 of 23 among them, and was then killed by the
kernel for want of memory (exit 137) while a trial run and a CI rehearsal built simulators beside it.

Those runs were stopped and the recipe was run again in the same clone, where make found every layout stage up
to date. That invocation was started as ``make -n signoff``; its recipe line calls make, so sign-off ran for
real, while its sub-makes only printed their commands. Sign-off was killed for want of memory again in its
faults check, whose fifteen simulator builds ran side by side with nothing else on the machine, so it wrote no
report and no figures. ``make signoff`` now passes ``-j 8`` to sign-off (``SIGNOFF_JOBS``).

Trial run
---------

``make signoff`` in a clean clone of 7c7d39d, whose RTL is that of cbcaef4, built the same layout: the timing
models of its views have the same sha256 as those of the closing run. Its sign-off passed every check up to
faults but one, with DRC clean with the main, extra and density rules (7,656 s beside other runs), LVS 27 of
27, bench 17 of 17, slack 105 of 105 and ``routing`` open on ``top_layer`` (the same 70 bond-pad ports).
Crossings failed: the output slot hand-over, now of the redo kind, sends its kept commit flags
(``done_kept``) in place of ``done``. Commit c3838da lists them, and ``signoff run --only crossings`` on that
layout then passed 23 of 23. The run was stopped in its faults check to free memory.

At global route the placed design read +0.815 ns of setup slack at the slow corner and +0.092 ns of hold at
the fast corner, against +0.723 ns in release 2.1's route estimate.

Tried again
-----------

``parasitics:fill``: the three SPEFs of the closing run's parasitics check equal, but for their date lines,
those of ``signoff run --only parasitics`` on the same final DEF with its FILLS section (595,670 rectangles)
cut out. The row stands.

Not run
-------

The closing run's fill margin, worst paths and views checks, the record and ``signoff run --release``.
