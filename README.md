# dvt_chip

`dvt_chip` converts 625/50 DV video segments (4:2:0) into DVCPRO25 segments (4:1:1) in the compressed
domain at six times real time, for dubbing in multi-format professional decks. It is one flat level in
IHP SG13G2: a 118 MHz core, seven SRAM macros and a ring of 90 pads. Port A takes DIF blocks, port B sends
run/level words to the deck's format processor, port C brings back each output macroblock's words, and port
D sends the repacked 77-byte blocks. The specification is in `doc/` (start at `doc/index.rst`).

![routed layout](doc/layout.png)

The routed layout of release 1.2 (`make eco12-picture`): pad ring, the two macro strips, the cells and the
signal wires, with the supply nets and the fill hidden.

## Targets and measured results

Release 1.2. Unless a row says otherwise, figures come from the closing run, `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit b258d58 (run record `runs/eco_1_2.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Output segment rate, sustained workload | at most 2,400 core cycles | 2,078 | sign-off bench |
| Dense output segment (port C bound) | reported only | 2,704 | sign-off bench |
| Setup, every mode, slow corner | met | +0.233 ns (func, mbist, jtag); +15.658 ns (shift, capture) | sign-off |
| Hold, every mode, fast corner | met | +0.070 ns; +0.244 ns at the slow corner | sign-off |
| Slack with the metal fill grounded | met | met: the grounded fill costs setup 0.074 ns at the slow corner against sign-off's +0.233 ns (0.159 ns left); hold keeps +0.048 ns less its loss at the fast corner | make fill-timing, fill-margin |
| Port budgets at the pins | met | met (sdc 49 of 49) | sign-off |
| Cells | about 31,000 planned | **missed**: 48,784 synthesized; 61,669 placed (`doc/architecture.rst`, Size) | sign-off |
| Utilization | 52% | 53.4% | sign-off |
| Die, pins, placement | release 1.1's | unchanged outline, ports, pins and pin order; every start cell in place but the 294 removed and 87 moved that `[frozen]` names (frozen 6 of 6) | sign-off |
| ECO | reported | 3,977 cells added, 294 removed, 17 resized, 87 moved, 7,490 nets rerouted | sign-off |
| Hold buffers, chain balance, macro clock lead | 8%, 1%, derived range | 0.93% (850 cells); eight chains of 948 to 951, 0.32%; every macro clock pin inside | make layout-metrics |
| Router violations, antenna | none | 0 violations; none | sign-off |
| Static IR drop | 1.6% | 0.448% (5.37 mV) | sign-off |
| Power, sustained workload | reported | 67.41 mW | sign-off |
| DRC (main, extra and density rules) | clean | clean: 0 markers, the kit's extra rules included (5,309 s) | sign-off |
| LVS | clean | clean, 27 of 27 | sign-off |
| Coverage | 90% of lines and branches | 98.6% of lines, 96.8% of branches | sign-off |
| Mutants caught | 85% and 70% | 90% (27 of 30), 100% (20 of 20) (`runs/mutants.rst`) | sign-off |
| Gate-level BIST, chain flush | pass, flags a bad macro | BIST 0x0006 on good models, each corrupted macro flagged; eight chains of 948 to 951 shift | make gls-bist, scan-flush-routed |
| Multiply-accumulate units | 8 | **departure**: 7 (`doc/architecture.rst`) | design |

## Releases

Each release is rebuilt from its own commit: `git worktree add ../dvt-REL COMMIT`, then `make signoff` in that
folder. The verdicts below are those of each release's closing run.

| Release | Commit | Command | Verdict |
|---|---|---|---|
| 1.0 | 15f6db2 | `make signoff` | SIGNOFF OPEN, 29 passed, only `routing:top_layer` ('tool:') open (`runs/signoff.rst`) |
| 1.1 | 6f282cc | `make signoff` | SIGNOFF OPEN, 31 passed, only `routing:top_layer` ('tool:') open (`runs/signoff_1_1.rst`) |
| 1.2 | b258d58 | `make signoff` | SIGNOFF OPEN, 30 passed, only `routing:top_layer` ('tool:') open (`runs/eco_1_2.rst`) |

Release 1.1 was laid out again from patches on release 1.0's tree, and release 1.2 was an ECO on release 1.1's
routed database. The tree now holds one design, revision 2, whose RTL and bench start as release 1.2's changes
folded in as ordinary files. Revision 2 is laid out anew, and the ECO scripts stay as the flow's ECO stage for a
later change (`eco/README.rst`).

## Release 1.2

Release 1.2 is commit b258d58; later commits change documents and run records only. `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of b258d58 gave **SIGNOFF OPEN**: 30 checks passed, the four faults
among them, and only `routing:top_layer` is open, on its 'tool:' row. The make target exited 0, with the
project's own checks, `make fill-margin` and the views. The chip is not signed off while the 'tool:' rows are
open. `signoff run --release` on the same tree and layout gave SIGNOFF FAIL: 31 checks passed,
the record check among them, and `routing:top_layer` failed, as the release bars allow no open row.

It is a functional ECO on release 1.1's routed database (`eco/README.rst`, run record `runs/eco_1_2.rst`). At b258d58 the RTL
and bench changes were patches in `eco/1.2/`, applied after release 1.1's patches. Release 1.1's database is rebuilt
from its own flow, and `flow/eco.tcl` then removes the old cones of the changed pins, adds the new cones and flops,
places them around their unit with every other cell held, stitches the new flops into the chains, hangs them on
new leaf buffers of their clock tree, repairs timing and hold (sizing 17 old cells on the slowest paths), and
routes what changed.
No step fell back to release 1.1's flow. The layout tool's own netlist update was tried first and refused
release 1.1's database (`tools/README.rst`, section Release 1.2 ECO).

- A code that would place a coefficient past scan position 63 ends its block in every pass of the three-pass
  decoding, and the next block reads on from the bit after it (it used to misalign the rest of the segment
  when read in pass 2 or 3). A segment of zeros, as after a dropout, is decoded as it stands (the pool cursor
  counted an unended block's bits after pass 3, in release 1.1 as well).
- A core reset just after the decoder releases an input slot never hands that slot over again.
- The held port D byte seen to change after a BIST hold was the bench's doing: an option that matched another
  by prefix corrupted the monitor's copy. A new run holds every offer across three holds that cut port C.
- A BIST stop on the edge at which busy rises ends the run as a stopped run, one outcome.
- Every unit bench fails on an empty or short expectation, and the six mutant survivors argued equivalent have
  committed formal runs (`make formal`).

The changed plan was reviewed (`doc/design_review.rst`, R12-1 to R12-14). The new tests fail on release 1.1's
RTL (`make eco12-bench-base` at b258d58), and sign-off's faults check catches release 1.1's decoder. The setup slack fell
from +0.323 ns to +0.233 ns: the worst path (`runs/worst_paths.rst`) is the decoder's, whose early nets now also
drive the new scan position table. A first closing run (commit ec8c92b) read +0.145 ns and missed the fill
margin, as the grounded fill cost the new logic's long paths 0.210 ns; the ECO now delays the clock of five new
leaves whose flops end those paths, and may size the old cells on paths still short of its 0.5 ns margin
(run record, section Fill margin).

## Release 1.1

Release 1.1 is commit 6f282cc, built and signed off by `make signoff-1.1` (its figures are in
`runs/signoff_1_1.rst`). `make signoff` from a clean checkout of 5f1fcbe gave **SIGNOFF OPEN**: 31 checks passed, the three faults among them (release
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
release 1.0 RTL (`make eco-bench-base` at 6f282cc).

## Release 1.0

Release 1.0 is commit 15f6db2, SIGNOFF OPEN on the `routing:top_layer` 'tool:' row (`runs/release.rst`).


## Open

`routing:top_layer` and `parasitics:fill` ('tool:' rows, so the chip is not signed off); the cell count; the
decoder's error count for corrupt segments, unspecified and masked by the bench; tests of the slot hand-over and
the BIST stop edge that need the probes and so stay out of sign-off's bench; the other weaknesses in
`runs/open.rst`.

## Building

The test command is `make ci` (`.ci/run` calls it): the lock, the landing checks of the tree (model, bench,
coverage and mutants, synthesis and placement, equivalence of the placed netlist, gate-level checks, the TAP
sequences, the bench's rule checks), the unit benches, the mutant kills, the formal runs and the ECO scripts on a
known change (`make eco-patch-check`). `make signoff` builds the chip from synthesis to the GDS and runs the
project's own checks, the hand-off views and the whole sign-off (`signoff run signoff/dvt_chip.toml`);
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. They need the installed sign-off command `signoff`, the IHP
SG13G2 kit at `$PDK_ROOT` and the OpenROAD flow's platform at `$FLOW_HOME`; `tools/README.rst` lists the
programs that run each step. Results go to `build/`, which is never committed.
