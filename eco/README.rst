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
``make ci`` and ``make signoff`` run the release 1.1 tree. ``make eco-bench-base`` applies only the bench
patch and runs the bench on the release 1.0 RTL, where the runs that hold the changed rules must fail.

A patch is remade from a working copy of the tree with ``git diff`` against release 1.0.
