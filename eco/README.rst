ECO stage
=========

A functional change on a routed release is made as an ECO on that release's routed database, so that
everything the change leaves alone keeps its placement and wiring. The release's own commit rebuilds the
start. Its routed database (``route.odb`` and ``route.v``), its synthesized netlist (``dvt_chip.v``), its
routed DEF and its scan chain list (``scan_chains.txt``) are copied into ``build/eco/start``. The changed RTL
is then synthesized as usual (``make synth``), and ``make eco-route`` runs the stage:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Result
   * - Changed pins
     - ``scripts/eco_patch.py``
     - the register, macro and pad pins whose input cones differ between the start's netlist and the new one,
       found by SAT sweeping of both cones, and the new registers
   * - Netlist and chain edits
     - ``scripts/eco_apply.py``
     - the old cones of the changed pins removed, the new cones and registers added, the new scan flops
       stitched into the chains next to their neighbours
   * - Layout
     - ``flow/eco.tcl``
     - the edits on a copy of the routed database, placement of the new cells with every start cell held,
       new leaf buffers for the new flops, timing and hold repair, incremental global and detailed routing,
       antenna repair and fillers, into ``build/eco/route``
   * - Frozen table
     - ``scripts/eco_frozen.py`` (``make eco-frozen``)
     - the ``[frozen]`` table of the ECO's sign-off configuration, which holds outline, ports, pins, pin order
       and placement to the start

An ECO keeps its RTL and bench changes as patches in this folder, applied to a copy of the tree by
``scripts/eco_tree.sh``, and has a sign-off configuration of its own with the same limits and the
``[frozen]`` table. ``make eco-patch-check`` runs the patch scripts on a known change and on a netlist that
they cannot read, and is part of ``make ci``.

Release 1.2 was made this way on release 1.1's routed database (run record ``runs/eco_1_2.rst``). Release 1.1
kept its changes as patches too, but was laid out again on release 1.0's floorplan (``runs/eco_1_1.rst``).
Revision 2 is a new layout, and its tree holds release 1.2's RTL and bench changes as ordinary files.

Release 2.2 is laid out again from synthesis and needs none of this stage, which stays in the tree outside
make and CI. Its make include is ``eco/eco.mk``. It runs at commit ffa0110, whose Makefile reads that include
from ``mk/`` and whose ``make ci`` runs ``make eco-patch-check``.
