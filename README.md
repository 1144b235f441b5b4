# dvt_chip

`dvt_chip` converts 625/50 DV video segments (4:2:0) into DVCPRO25 segments (4:1:1) in the compressed
domain at six times real time, for dubbing in multi-format professional decks. It is one flat level in
IHP SG13G2: a 118 MHz core, seven SRAM macros and a ring of 90 pads. Port A takes DIF blocks, port B sends
run/level words to the deck's format processor, port C brings back each output macroblock's words, and port
D sends the repacked 77-byte blocks. The specification is in `doc/` (start at `doc/index.rst`).

![routed layout](doc/layout.png)

The routed layout of release 1.1 (`make eco-picture`): pad ring, the two macro strips, the cells and the
signal wires, with the supply nets and the fill hidden.

## Targets and measured results

Release 1.1. Unless a row says otherwise, figures come from the closing run, `make signoff` from a clean
checkout at commit 5f1fcbe, which builds the release commit 6f282cc's design (run record
`runs/signoff_1_1.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Output segment rate, sustained workload | at most 2,400 core cycles | 2,078 | sign-off bench |
| Dense output segment (port C bound) | reported only | 2,704 | sign-off bench |
| Setup, every mode, slow corner | met | +0.323 ns (func, mbist, jtag); +15.686 ns (shift, capture) | sign-off |
| Hold, every mode, fast corner | met | +0.053 ns; +0.144 ns at the slow corner | sign-off |
| Slack with the metal fill grounded | met | sign-off's slack less the loss: setup +0.190 ns, hold +0.022 ns | make fill-timing, fill-margin |
| Port budgets at the pins | met | met (sdc 49 of 49); least margin at the pads in the timing models +0.76 ns (hold of port C) | sign-off; make views |
| Cells | about 31,000 planned | **missed**: 48,294 synthesized; 57,983 placed after scan, tree and repair (`doc/architecture.rst`, Size) | sign-off |
| Utilization | 52% | 52.05% | sign-off |
| Die | at most 7,005,951 um2 | 4,205.00 x 1,666.10 um, 7,005,950.5 um2, the release 1.0 outline (frozen 4 of 4) | sign-off |
| Hold buffers, chain balance, macro clock lead | 8%, 1%, derived range | 0.63% (519 cells); eight chains of 925, 0.00%; every macro clock pin inside | make layout-metrics |
| Router violations, antenna | none | 0 violations; none | sign-off |
| Static IR drop | 1.6% | 0.435% (5.22 mV) | sign-off |
| Power, sustained workload | reported | 65.55 mW | sign-off |
| DRC (main, extra and density rules) | clean | clean: 0 markers (5,626 s) | sign-off |
| LVS | clean | clean, 27 of 27 | sign-off |
| Coverage | 90% of lines and branches | 98.6% of lines, 96.8% of branches | sign-off |
| Mutants caught | 85% and 70% | 90% (27 of 30), 100% (20 of 20) (`runs/mutants.rst`) | sign-off |
| Gate-level BIST, chain flush | pass, flags a bad macro | BIST 0x0006 on good models, each corrupted macro flagged, io_rst_n case passes; eight chains of 925 shift | make gls-bist, scan-flush-routed |
| Multiply-accumulate units | 8 | **departure**: 7 (`doc/architecture.rst`) | design |

## Release 1.1

Release 1.1 is commit 6f282cc; later commits change documents, run records and unit benches only. `make signoff` from a
clean checkout of 5f1fcbe gave **SIGNOFF OPEN**: 31 checks passed, the three faults among them (release
1.0's io gate reset and command acknowledge, and the slot-order mutant, each caught), `routing:top_layer`
is open on its 'tool:' row, and lock and levels had nothing to judge. The target exited 0. The chip is not
signed off while the 'tool:' rows are open.

It is a functional ECO on release 1.0 (`eco/README.rst`, run record `runs/eco_1_1.rst`): the RTL and bench
changes are patches in `eco/`, applied to a copy of the tree and laid out again on the same floorplan.

- The two clock gates of each memory clock mux are never open together under any reset, select or
  test_mode change (an io reset during BIST used to overlap them).
- A BIST command cut by `core_rst_n` is acted on at most once (it could be taken twice).
- BIST holds both datapaths in reset for the whole run, so no port takes a transfer while BIST owns the
  memories, and a run ends as after both resets (the ports used to stay open).
- A stop in any cycle of a run ends it within 8 core_clk cycles (two cycles used to drop it), and
  `io_rst_n` during a run leaves the run and its result alone.
- The coefficient store's bank select has six copies, which removes release 1.0's worst setup path.
- The chip bench reaches the output slot-order choice, so sign-off counts that mutant caught; the typical
  and fast timing models are checked against flat timing, with the pads' IOVDD at its own voltage.

The changed plan was reviewed (`doc/design_review.rst`, EC-1 to EC-8). Each rule's test fails on the
release 1.0 RTL (`make eco-bench-base`).

## Release 1.0

Release 1.0 is commit 15f6db2, SIGNOFF OPEN on the `routing:top_layer` 'tool:' row (`runs/release.rst`).
The top folder still builds it (`make gds`, `make signoff-level`), since release 1.1 leaves `rtl/` and the
scripts as they were.

## Open

`routing:top_layer` and `parasitics:fill` ('tool:' rows, so the chip is not signed off); three mutant
survivors of the default draw, two equivalent and one killed only by the probe bench; sign-off's draws 3
and 4 below the bar, with their survivors answered by unit benches (`runs/mutants.rst`); the decoder's
pass-2 and pass-3 overrun on a corrupt segment, a listed miss; the cell count; the other weaknesses in
`runs/open.rst`.

## Building

The test command is `make ci` (`.ci/run` calls it): the landing checks of the release 1.1 tree with its
unit benches and mutant kills, the lock, and the new bench on the release 1.0 RTL. `make signoff` builds release 1.0 to placement, then release 1.1
from synthesis to the GDS, its own scripts, the hand-off views and the whole sign-off
(`signoff run signoff/dvt_chip_eco.toml`). It needs the installed sign-off command `signoff`, the IHP SG13G2
kit at `$PDK_ROOT` and the OpenROAD flow's platform at `$FLOW_HOME`; `tools/README.rst` lists the programs
that run each step. Results go to `build/`, which is never committed.
