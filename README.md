# dvt_chip

`dvt_chip` converts 625/50 DV video segments (4:2:0) into DVCPRO25 segments (4:1:1) in the compressed
domain at six times real time, for dubbing in multi-format professional decks. It is one flat level in
IHP SG13G2: a 118 MHz core, seven SRAM macros and a ring of 90 pads. Port A takes DIF blocks, port B sends
run/level words to the deck's format processor, port C brings back each output macroblock's words, and port
D sends the repacked 77-byte blocks. The specification is in `doc/` (start at `doc/index.rst`).

![routed layout](doc/layout.png)

The picture is the routed layout of commit 8a7a6b7 (`make picture`): pad ring, the two macro strips, the
cells and the signal wires, with the supply nets hidden.

## RTL freeze

The RTL is frozen at commit f36bbd6, the last change to `rtl/`. From then on an RTL change needs a reason
from a report, a review or a failing test, named in its commit message. The core height was frozen with
it (`CORE_HEIGHT` in the Makefile): 244 rows, 922.32 um, for 52% utilization after routing.

## Targets and measured results

Figures are from `make signoff` at commit 0860a66: the layout of commit 8a7a6b7 (unchanged since), the GDS
with the own density fill, the project's own scripts and the whole sign-off run (run record in
`runs/signoff.rst`), unless the row says otherwise.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Output segment rate, sustained workload | at most 2,400 core cycles | 2,078 | sign-off bench, 0860a66 |
| Dense output segment (port C bound) | reported only | 2,705 | sign-off bench, 0860a66 |
| Setup, every mode, slow corner | met | +0.221 ns (func, mbist, jtag); +16.168 ns (shift, capture) | sign-off, 0860a66 |
| Hold, every mode, fast corner | met | +0.059 ns; +0.171 ns at the slow corner | sign-off, 0860a66 |
| Port budgets at the pins (input 9 and 10 ns, output 8 ns into 10 pF, JTAG 40%) | met | met (sdc 49 of 49, slack in every mode) | sign-off, 0860a66 |
| Cells | about 31,000 planned, 62,000 locked ceiling | 48,194 synthesized; 57,490 placed after scan, tree and repair (fill aside) | sign-off, 0860a66 |
| Utilization (cells without fill and decap, and macros, over the core) | 52% | 51.89% | sign-off, 0860a66 |
| Die | | 4,205.00 x 1,666.10 um, 7,005,950 um2; core 3,464.64 x 922.32 um of rows | sign-off, 0860a66 |
| Hold buffers under 8% of cell area | 8% | 0.52% (443 cells, 5,035 um2) | make layout-metrics, 0860a66 |
| Scan chains balanced within 1% | 1% | 923 to 924 flops, eight chains, 0.11% | make layout-metrics, 0860a66 |
| Macro clock pins ahead of the register tree (core_clk, slow corner) | about 0.5 ns | 0.478 ns mean (0.393 to 0.561 by pin) | make layout-metrics, 0860a66 |
| Router violations, global route overflow | none | 0, none | sign-off, make gds, 0860a66 |
| Antenna | none | none | sign-off, 0860a66 |
| Static IR drop | 1.6% at the workload's power | 0.431% (5.18 mV) | sign-off, 0860a66 |
| Power, sustained workload | reported | 65.47 mW | sign-off, 0860a66 |
| DRC | clean | clean (the kit's main and density rules; extra rules not run, as at a release of this size) | sign-off, 0860a66 |
| LVS | clean | clean | sign-off, 0860a66 |
| Coverage of the bench | 90% of lines and branches | 98.9% of lines, 97.1% of branches (no exclusion listed) | sign-off, 0860a66 |
| Mutants caught | 85% and 70% | 96.7% (29 of 30), 100% (20 of 20) | sign-off, 0860a66 |

## State

Sign-off verdict: `SIGNOFF OPEN` (29 checks passed; open: routing; the chip is not signed off).

Closed: the specification and review table, the reference model and its vectors, the full RTL (frozen),
the chip bench (eleven runs), constraints for the five modes, synthesis, floorplan, power grid, scan,
placement, clock trees, timing repair at both corners, routing, antenna repair, fill cells, density fill,
seal ring and the merged GDS; the whole sign-off run in every mode at every corner; the project's own
scripts on the final layout and netlist: chain flush, four-state reset check, gate-level memory BIST with
corrupted macro models, layout metrics and the floorplan check, each with a case that must fail.

Open, in `signoff/pending`:
- `routing:top_layer` (tool): the check counts the 70 signal ports, whose pins are the bond pads on
  TopMetal2, as nets above Metal5. No signal wire is above Metal5; `make check-floorplan-routed` holds
  that in its place.

Weaknesses: the cell count is about 17,000 over the plan (`runs/trial_netlist.rst`). The decode half's
port B limits back-to-back dense input segments to about 2,530 core cycles a segment. The io-side macro
clock pins lead their io_clk registers by 0.06 to 0.51 ns, not 0.5 ns (io_clk has 20 ns). The sign-off
rtl check rests 181 of 24,164 compare points (the chroma multipliers) on random cycles, not a proof.
The density fill's capacitance is not in the timing, since sign-off extracts the routed DEF, which has no
fill (`runs/fill.rst`); the kit's extra DRC rules were not run. The floorplan check's lockup-latch test is
not seen to fail by its failing case. To reach two ready output slots, `test=backpressure` stops io_clk
for 50 us, which the interface neither allows nor forbids. The one mutant survivor is in `runs/mutants.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-tests, the sign-off
command's function checks (`signoff run signoff/dvt_chip.toml --only lock,design,bench,coverage,mutants`),
synthesis, the layout stages through detailed placement, the floorplan and scan check and its failing case,
equivalence of the placed netlist, `signoff run --early` on the placed DEF, the four-state reset check,
the chain flush and the gate-level memory BIST on the placed netlist, and the failing cases of these and
of the layout metrics.

`make signoff` rebuilds every stage from synthesis to the GDS, runs the project's own scripts on the
final netlist and layout (chain flush, four-state reset check, memory BIST, layout metrics, floorplan
check, and their failing cases) and then the whole sign-off, `signoff run signoff/dvt_chip.toml`. It takes
about 45 minutes on 15 cores, most of it sign-off's decks.

Other targets: `make synth`, `make pnr` or one stage (`make place_global`), `make route-estimate`,
`make report-modes`, `make cts`, `make route`, `make gds`, `make picture`. Results go to `build/`, which is
never committed.

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit at `$PDK_ROOT` and the
OpenROAD flow's platform files at `$FLOW_HOME`. The programs that run synthesis, layout, simulation and
equivalence, and their versions, are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dv_tables_pkg.sv` is generated by `scripts/gen_tables.py` |
| `tb/` | chip testbench and its port drivers and monitors |
| `model/` | Python reference model and its self-tests |
| `tests/` | vectors (`tests/cases/`, written by `scripts/make_cases.py` and `scripts/make_tb_cases.py`), unit benches, the chain flush, the four-state check and the gate-level BIST |
| `constraints/` | SDC by mode and interface |
| `flow/` | layout stages |
| `scripts/` | table generator, vector writers, the floorplan check, the layout metrics, the run-record tables |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, clocking, floorplan, test, integration notes, review table |
| `runs/` | run table and records |
| `tools/` | tool settings, synthesis script, equivalence jobs |
