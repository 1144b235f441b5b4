Release 1.1 change
==================

Release 1.1 is a functional change on the frozen release 1.0 design. The release 1.0 RTL, benches and
scripts stay as they are, so the top folder still builds release 1.0. The change is held here as two
patches for ``patch -p1``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - The memory clock muxes, the BIST command handshake, the BIST hold of the datapath resets, the BIST
       stop, and six copies of the coefficient store's bank select (Interface, section Where requests meet,
       Test access port and BIST).
   * - ``bench.patch``
     - The chip bench's new runs and probes, the unit benches of the changed modules, and the gate-level
       BIST's ``io_rst_n`` case.

``make eco-tree`` copies the tracked files into ``build/eco/tree`` and applies both patches. Any target runs
there as ``make eco-TARGET`` (``make eco-gds``, ``make eco-function``), builds into ``build/eco/build`` with
the same flow scripts and floorplan, and is signed off with ``signoff/dvt_chip_eco.toml``, whose
``[frozen]`` table holds the outline, ports, pins and pin order to the release 1.0 placed layout.
``make ci-1.1`` and ``make signoff-1.1`` run the release 1.1 tree (release 1.2 took over ``make ci`` and ``make signoff``). ``make eco-bench-base`` applies only the bench
patch and runs the bench on the release 1.0 RTL, where the runs that hold the changed rules must fail.

A patch is remade from a working copy of the tree with ``git diff`` against release 1.0.

Release 1.2 change
------------------

Release 1.2 changes release 1.1 the same way, with two more patches in ``eco/1.2/`` that go on after release
1.1's own:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``1.2/rtl.patch``
     - The decoder's scan position table and its pool cursor after pass 3, the input slots' kept release flag
       with its reset synchronizer on core_clk, and the BIST stop on the start edge (Interface, section Where
       requests meet; DV bitstream format, section Three-pass distribution; Test, section Memory BIST).
   * - ``1.2/bench.patch``
     - The corrupt segments of the errors run, the chip bench's new checks and runs, the unit benches' sweeps
       and expectation checks, and the mutant patches moved to the new line numbers.

``make eco12-tree`` builds the tree in ``build/eco12/tree``. Unlike release 1.1, release 1.2 is not laid out
again: ``make eco12-route`` takes release 1.1's routed database from ``build/eco/build/route`` and applies the
change to it with ``scripts/eco_patch.py``, ``scripts/eco_apply.py`` and ``flow/eco.tcl``. Any other target runs
in the tree as ``make eco12-TARGET``, with the routed database kept as the ECO left it. The tree is signed off
with ``signoff/dvt_chip_eco12.toml``, whose ``[frozen]`` table (``signoff/dvt_chip_eco12_frozen.toml``) holds
the outline, ports, pins, pin order and placement to release 1.1's routed layout.
