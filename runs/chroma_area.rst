Chroma converter: cells by kind and function, release 2.0
==========================================================

``chroma_conv`` was synthesized alone, with ``mac_unit`` kept as a module, at the slow corner with the
project's libraries and technology LEF (no wire load model), the cells that ``tools/synth.tcl`` excludes
excluded, registers kept one to one, and a clock of 8.474 ns with 0.25 ns uncertainty and 2 ns of delay on
every port. The script was a copy outside the repository, so these figures do not come from a committed
build and have no row in the table of runs. The trial netlist record's 14,162 cells came from the flow's
own synthesis of the unit; the same unit gives 14,018 here.

Each logic cell was given to the registers its output reaches before the next register, and a cell that
reaches several register groups was counted apart. The kinds follow from those groups: the multiplier
feeds the product register, the accumulate adder and its base select feed the accumulator, the merge
chain and the held sums, and so on.

Before (commit eafbdc3)
-----------------------

14,018 cells, 2,803 of them flops, 21 clock gates. Seven units of about 1,720 cells and 1,988 cells around
them.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Registers or function served
   * - Flops
     - 2,803
     - Merge chain 1,624 (7 x 8 x 29), accumulator 203, product 203, operands 217, held vertical result 112,
       sum and difference of the sources 238, output word 64, pipeline and control 142
   * - Multipliers
     - 6,353
     - Seven 17 x 14 products
   * - Adders and subtractors
     - 2,179
     - Accumulate adder with its base select (chain or vertical sum) 1,280, sum and difference of the two
       sources 899
   * - Multiplexers and comparators
     - 1,845
     - Output word select of the 56 chain values at one index, with the class compare, 1,000; merge operand
       select 422; saturation and select at the chain input 423
   * - Other
     - 838
     - Coefficient tables 353, scan position of each source read 166, clock gates 21, sequencer and emission
       control 298

After (this release)
--------------------

11,278 cells, 1,263 of them flops, 42 clock gates. Eight units of about 1,150 cells and 2,025 cells around
them.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Registers or function served
   * - Flops
     - 1,263
     - Product 232, accumulator 232, held sum 136, held pair 224, coefficients 102, shared operands 34,
       output word 64 and its low half 32, merge output 17, pipeline and control 190
   * - Multipliers
     - 6,823
     - Eight products: 17 x 14 for units 0 and 1, whose rows hold coefficients of 4,096 and more, and
       17 x 13 for the others
   * - Adders and subtractors
     - 1,435
     - Accumulate adder with the rounding half 1,237, sum and difference of the sources read back 198
   * - Multiplexers and comparators
     - 339
     - Merge output path (select of the eight held sums, saturation, class compare) 168, output word
       assembly (lanes of row 4 to zero, DC rounding and limit) 171
   * - Other
     - 1,418
     - Coefficient tables 652, scan positions of source reads and merge output writes 210, clock gates 42,
       store word select, sequencer and output word control 514

The merge chain (1,624 flops) and the output select (1,000 cells) are gone: the column sums wait in the
spare words of the fill bank and the merge outputs in the pair slot. The eighth multiplier adds about 850
cells. Multipliers are 60% of the unit, and the plan's 5,000 cells are not reachable with eight of them.
A copy that took the half 1 matrices as the half 0 matrices with the operand negated by row parity gave
11,351 cells, more than the two tables, and was not kept.

Cycles
------

The front bench's workload run (24 segments, no store waits, port C at full rate) measured per output
block 112 cycles of vertical passes, 2 cycles before the merge, 60 cycles of merge (56 steps and the 4
writes of the last column) and 13 cycles until the last merge row is written, and 35 cycles of Cb output
words a pair: 409 cycles a pair, 2,045 a segment. It reported ``FIGURE core_cycles_per_segment 2281``,
against 2,028 for the release 1.2 converter in the same bench and 2,357 for this converter with the store
taking turns between its two writers, which is why the converter now goes first. The Cr output words were
read on port A with 32 reads a block and about 15 more after reads that met a write of ``rl_expand``.

``coef_store`` synthesized alone the same way went from 540 to 702 cells, for the converter's read select
of the fill bank (64 bits) and the address and enable terms of its reads.
