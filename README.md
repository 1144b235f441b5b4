# dvt_chip

`dvt_chip` converts 625/50 DV video segments (4:2:0) into DVCPRO25 segments (4:1:1) in the compressed
domain at six times real time, for dubbing in multi-format professional decks. It is one flat level in
IHP SG13G2: a 118 MHz core, seven SRAM macros and a ring of 90 pads. Port A takes DIF blocks, port B sends
run/level words to the deck's format processor, port C brings back each output macroblock's words, and port
D sends the repacked 77-byte blocks. The specification is in `doc/` (start at `doc/index.rst`).

![routed layout](doc/layout.png)

The picture is the routed layout (`make picture`): pad ring, the two macro strips, the cells and the
signal wires, with the supply nets and the fill hidden. The layout has not changed since commit 8a7a6b7.

## Targets and measured results

Figures are from the release run, `make signoff` from a clean checkout at commit 15f6db2: every stage from
synthesis to the GDS, the project's own scripts and the hand-off views on the final layout, and the whole
sign-off with the kit's extra DRC rules (run record `runs/signoff.rst`), unless the row says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Output segment rate, sustained workload | at most 2,400 core cycles | 2,078 | sign-off bench |
| Dense output segment (port C bound) | reported only | 2,705 | sign-off bench |
| Setup, every mode, slow corner | met | +0.221 ns (func, mbist, jtag); +16.168 ns (shift, capture) | sign-off |
| Hold, every mode, fast corner | met | +0.059 ns; +0.171 ns at the slow corner | sign-off |
| Slack with the metal fill (grounded, layout tool's extraction) | met | sign-off's slack less the loss: setup +0.221 ns, hold +0.052 ns | make fill-timing, fill-margin |
| Port budgets at the pins (input 9 and 10 ns, output 8 ns into 10 pF, JTAG 40%) | met | met (sdc 49 of 49, slack in every mode); least margin at the pads in the timing models +0.83 ns (hold of ports A and C) | sign-off; make views |
| Cells | about 31,000 planned | **missed**: 48,194 synthesized; 57,490 placed after scan, tree and repair (fill aside). Cause by unit in `doc/architecture.rst` (Size): the chroma converter, the encoder and the decoder are each 2 to 3 times their plan | sign-off |
| Utilization (cells without fill and decap, and macros, over the core) | 52% | 51.89% | sign-off |
| Die | at most 7,005,951 um2 (locked goal) | 4,205.00 x 1,666.10 um, 7,005,950.5 um2; core 3,464.64 x 922.32 um of rows | sign-off (goals 2 of 2) |
| Hold buffers under 8% of cell area | 8% | 0.52% (443 cells) | make layout-metrics |
| Scan chains balanced within 1% | 1% | 923 to 924 flops, eight chains, 0.11% | make layout-metrics |
| Macro clock pins within their derived lead range (`doc/clocking.rst`) | core_clk -0.60 to 3.15 ns, io_clk -11.94 to 4.77 ns (slow) | core_clk 0.393 to 0.561 ns, io_clk 0.057 to 0.510 ns (slow); inside at the fast corner too | make layout-metrics |
| Router violations, global route overflow | none | 0, none | sign-off, make gds |
| Antenna | none | none | sign-off |
| Static IR drop | 1.6% at the workload's power | 0.431% (5.18 mV) | sign-off |
| Power, sustained workload | reported | 65.47 mW | sign-off |
| DRC (main, extra and density rules of the kit) | clean | clean: 0 markers counted (1,156 Pad.fR markers where a bond pad meets its I/O cell are not counted by sign-off) | sign-off, 4,696 s |
| LVS | clean | clean, 27 of 27 | sign-off |
| Coverage of the bench | 90% of lines and branches | 98.9% of lines, 97.1% of branches (no exclusion listed) | sign-off |
| Mutants caught | 85% and 70% | 93.3% (28 of 30), 100% (20 of 20); one survivor equivalent, one killed by `make slot-order` | sign-off |
| Multiply-accumulate units in the chroma converter | 8 | **departure**: 7; row 4 of every vertical matrix is zero, so its unit would only produce zeros | design |

## Release 1.0

Release 1.0 is commit 15f6db2. `make signoff` from a clean checkout at that commit gave
**SIGNOFF OPEN**: 29 checks passed, one item is open, on a 'tool:' row, and four checks had nothing to
judge: frozen, levels, faults, and lock, since the checkout lay outside the folder that holds the locked
limits (`signoff run --only lock` in the same checkout with them in reach passed 2 of 2). The chip is
not signed off while that row is open. `signoff run signoff/dvt_chip.toml --release` at the same commit
gave **SIGNOFF FAIL**: 30 checks passed, and `routing:top_layer` failed, since a release
takes no pending row (`runs/release.rst`). Later commits change documents and run records only.

Closed: the specification with the outcome of every place where requests meet, the reference model and
its vectors, the RTL (frozen at commit f36bbd6), the chip bench (twelve runs), constraints for the five
modes, synthesis, floorplan, power grid, scan, placement, clock trees, timing repair at both corners,
routing, antenna repair, fill cells, seal ring, density fill in the GDS and in the DEF that sign-off reads,
the merged GDS; the whole sign-off in every mode at every corner, with the kit's main, extra and density
DRC rules; the project's own scripts on the final netlist and layout, each with a case that must fail;
the hand-off views.

Open, in `signoff/pending`:
- `routing:top_layer` (tool): the check counts the 70 signal ports, whose pins are the bond pads on
  TopMetal2 as every bond pad's must be, as nets above Metal5. No signal wire is above Metal5
  (0 of 55,935 routed signal nets), which `make check-floorplan-routed` holds in its place; its failing
  case has a wire on TopMetal1 and fails.
- `parasitics:fill` (tool, a row under which nothing fails, so sign-off prints it as a note): sign-off's
  extraction leaves out the 706,467 metal fill boxes of the DEF it reads. `make fill-timing` times every
  mode at both corners with the fill grounded in the layout tool's extraction; the largest loss is
  0.089 ns of setup (4.7 ns of slack there) and 0.018 ns of hold, and `make fill-margin` holds sign-off's
  slack to it: the least left is 0.052 ns of hold at the fast corner (`runs/fill.rst`).

The hand-off views are built by `make views` (and by `make signoff`) into `build/views/`: the GDS, the
netlist without and with supplies, the LEF abstract, a timing model for each corner, the parasitics at
maximum, nominal and minimum RC with the fill, the constraints of each mode, the chain list, the pin list
and the TAP files, with a `MANIFEST` of sizes, checksums and commit (`runs/views.rst`). The pin list
`doc/pins.csv` and the TAP sequences `tap/*.svf` are committed with their generators and held equal to
the ones just built by sign-off's `rebuilt` check. Integration notes are in `doc/integration.rst`.

## Weaknesses

- The cell count misses the plan of about 31,000 by about 17,000 (Size in `doc/architecture.rst`), and
  the chroma converter has seven multiply-accumulate units, not eight (Departures from the requirements).
- Port B limits back-to-back dense input segments to about 2,530 core cycles a segment, a derived figure
  that no bench run measures. Port C with dense content runs at port C's rate (2,705 cycles measured).
- The interface chapter lists the places where the frozen RTL does what an interface would not choose
  (section Where requests meet, Known limitations): a core reset can lose input segments beyond the one
  it restarts; an io reset loses an output segment whose commit falls inside the crossing reset; BIST
  does not close the data ports; a stop in the two core_clk cycles in which BIST_EN switches on is
  ignored; io_rst_n during BIST (not simulated); core_rst_n inside a BIST command handshake can deliver
  the command twice. Rules stated from the RTL and not tested by the bench: the 12-TCK capture age, the
  32-cycle configuration lead, macro word ownership, test_mode at the ports, io_rst_n during BIST and the
  5 ns shortest reset pulse.
- The sign-off rtl check rests 181 of 24,164 compare points (the chroma multipliers) on random cycles,
  not a proof.
- Sign-off's extraction leaves the metal fill out; its effect is measured in the layout tool and held as
  margin (`runs/fill.rst`). The layout tool's and sign-off's extractions differ by 4.7% of capacitance.
- Every macro clock pin leads its registers by less than the lead for input hold without a hold cell, so
  the short paths into the macros carry hold cells.
- Sign-off's mutants check still counts the output slot-order mutant as a survivor: it is killed only by
  `make slot-order`, a bench of its own that sign-off does not run. The trial_lane survivor is
  equivalent (`runs/mutants.rst`).
- The SVF poll file waits a fixed 2,000 TCK cycles, since SVF has no loop; a core_clk below about
  104 MHz needs a longer wait. The stop file's compare holds only for a stop during a run.
- The typical and fast timing models are not checked against flat timing (estimates); the models give the
  pads' IOVDD the core voltage; the single-port memory Liberty is used as shipped.
- Synthesis warns that `vld` reads `space_failed[mb]` where the index can pass its five entries. In
  pass 2 the macroblock index stays at 0 to 4. In pass 3 it reaches 5 for one cycle, in which
  `failing_block` takes an undefined bit, but every way to the one state that reads `failing_block`
  passes through pass 3 with the index at 0 to 4, which writes it again (read from the RTL; no assertion
  holds it).
- The views' chain list is traced from the final netlist and compared element by element with the
  stitch's list, which the chain flush reads; the flush does not read the views' file itself.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-tests, the sign-off
command's function checks (`signoff run signoff/dvt_chip.toml --only lock,design,bench,coverage,mutants`),
synthesis, the layout stages through detailed placement, the floorplan and scan check, equivalence of the
placed netlist, `signoff run --early` on the placed DEF, the four-state reset check, the chain flush and
the gate-level memory BIST (playing `tap/*.svf`) on the placed netlist, the TAP file generator, the pin
list's checks, the interface rule checks and the slot order test, and the failing case of each.

`make signoff` rebuilds every stage from synthesis to the GDS and the final DEF with the fill, runs the
project's own scripts on the final netlist and layout (chain flush, four-state reset check, memory BIST,
layout metrics, floorplan check, fill timing, TAP files, pin list, views, and their failing cases), then
the whole sign-off, `signoff run signoff/dvt_chip.toml`, and then the checks that read sign-off's results
(fill margin, worst paths, the timing models against sign-off). From a clean checkout it took about 1 hour 35 minutes on 15 cores, 78 minutes of it the DRC with the
kit's extra rules.

Other targets: `make synth`, `make pnr` or one stage (`make place_global`), `make route-estimate`,
`make report-modes`, `make cts`, `make route`, `make gds`, `make views`, `make pins`, `make tap`,
`make fill-timing`, `make layout-metrics`, `make picture`. Results go to `build/`, which is never
committed.

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit at `$PDK_ROOT` and the
OpenROAD flow's platform files at `$FLOW_HOME`. The programs that run synthesis, layout, simulation and
equivalence, and which one runs each step, are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dv_tables_pkg.sv` is generated by `scripts/gen_tables.py` |
| `tb/` | chip testbench and its port drivers and monitors |
| `model/` | Python reference model and its self-tests |
| `tests/` | vectors (`tests/cases/`, written by `scripts/make_cases.py` and `scripts/make_tb_cases.py`), unit benches, the chain flush, the four-state check, the gate-level BIST and its SVF player, the slot order test, failing cases |
| `constraints/` | SDC by mode and interface |
| `flow/` | layout stages, GDS merge and fill, fill timing, hand-off views |
| `scripts/` | generators (tables, vectors, TAP files, pin list), the floorplan check, the layout metrics, run-record tables |
| `mk/` | make includes of the views, pin list, TAP files and bench rule checks |
| `tap/` | TAP sequences in Serial Vector Format, generated |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, clocking, floorplan, test, TAP, integration notes, pin list, review table |
| `runs/` | run table and records |
| `tools/` | tool settings, synthesis script, equivalence jobs, tool notes |
