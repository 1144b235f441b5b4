# dvt_chip

`dvt_chip` converts 625/50 DV video segments (4:2:0) into DVCPRO25 segments (4:1:1) in the compressed
domain at six times real time, for dubbing in multi-format professional decks. It is one flat level in
IHP SG13G2: a 118 MHz core, seven SRAM macros and a ring of 90 pads. Port A takes DIF blocks, port B sends
run/level words to the deck's format processor, port C brings back each output macroblock's words, and port
D sends the repacked 77-byte blocks. The specification is in `doc/` (start at `doc/index.rst`).

![routed layout](doc/layout.png)

The routed layout of release 2.2 (`make picture` on the layout of its closing run, commit 2d1ec3e): pad ring,
the two macro strips, the cells and the signal wires, with the supply nets and the fill hidden.

## Targets and measured results

Release 2.2. Unless a row says otherwise, figures come from its closing run, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 2d1ec3e (run record `runs/signoff_2_2.rst`). Release
2.1's figures (commit e4cba74) are given for comparison.

| Target (specification) | Limit | Release 2.2 | Release 2.1 | Run |
|---|---|---|---|---|
| Output segment rate, sustained workload | at most 2,400 core cycles | 2,242 | 2,240 | sign-off bench |
| Dense output segment (port C bound) | reported only | 2,704 | 2,704 | sign-off bench |
| Setup, every mode, slow corner | met | +0.707 ns (func, mbist, jtag); +15.947 ns (shift, capture) | +0.647 ns; +15.833 ns | sign-off |
| Hold, every mode, fast corner | met | +0.069 ns; +0.150 ns at the slow corner | +0.075 ns; +0.109 ns | sign-off |
| Slack with the metal fill grounded | met | met: setup keeps +0.633 ns at the slow corner after the grounded fill's loss of 0.074 ns; hold keeps +0.045 ns at the fast corner after a loss of 0.024 ns | met | make fill-timing, fill-margin |
| Port budgets at the pins | met | met (sdc 49 of 49) | met | sign-off |
| Clock-domain crossings | every crossing listed and built | 23 of 23 | 23 of 23 | sign-off |
| Cells | about 31,000 planned | **missed**: 41,108 synthesized; 50,256 placed | 41,490; 50,465 | sign-off |
| Utilization | 52% | 55.1% | 55.1% | make layout-metrics |
| Die | limit 6,481,500 um2 | 4,205.00 x 1,541.36 um, 6,481,419 um2 | the same | sign-off goals |
| Hold buffers, chain balance, macro clock lead | 8%, 1%, derived range | 0.51% (396 cells); eight chains of 765 to 766, 0.13%; every macro clock pin inside | 0.54%; 765 to 766 | make layout-metrics |
| Router violations, antenna | none | 0 violations; none | none | sign-off |
| Static IR drop | 1.6% | VDD 0.129% (1.55 mV), VSS 0.128% (1.53 mV) | VDD 0.127%, VSS 0.131% | sign-off |
| Power, sustained workload | reported | 54.09 mW | 54.57 mW | sign-off |
| DRC (main, extra and density rules) | clean | clean: 0 markers (7,598 s) | clean | sign-off |
| LVS | clean | clean, 27 of 27 | clean | sign-off |
| Coverage | 90% of lines and branches | 98.8% of lines, 96.7% of branches | 98.8%, 96.7% | sign-off |
| Mutants caught | 85% and 70% | 96.7% (29 of 30), 100% (20 of 20); other draws in `runs/mutants.rst` | 96.7%, 100% | sign-off |
| Gate-level BIST, chain flush | pass, flags a bad macro | BIST 0x0006 on good models; each corrupted macro and each stuck write-mask bit flagged (0x0022, 0x1002); eight chains shift | pass | make gls-bist, scan-flush-routed |
| Sign-off faults | caught | 15 of 15 | 12 of 12 | sign-off |
| Multiply-accumulate units | 8 | 8 | 8 | design |

## Releases

Each release is rebuilt from its own commit: `git worktree add ../dvt-REL COMMIT`, then `make signoff` in that
folder. The verdicts below are those of each release's closing run, and the last column gives the rebuild of
its commit made for release 2.0 (run record `runs/signoff_2_0.rst`, section Rebuilds of releases 1.0 to 1.2); no
release was rebuilt for release 2.1, whose changes leave the earlier commits as they were. Each
release is declared on its commit with its verdicts; none is signed off while `routing:top_layer` is open.

| Release | Commit | Command | Verdict | Rebuilt |
|---|---|---|---|---|
| 1.0 | 15f6db2 | `make signoff` | SIGNOFF OPEN, 29 passed, only `routing:top_layer` ('tool:') open (`runs/signoff.rst`) | SIGNOFF OPEN, 29 passed; figures equal the closing run's |
| 1.1 | 6f282cc | `make signoff` | SIGNOFF OPEN, 31 passed, only `routing:top_layer` ('tool:') open (`runs/signoff_1_1.rst`) | SIGNOFF OPEN, 31 passed; figures equal the closing run's |
| 1.2 | b258d58 | `make signoff` | SIGNOFF OPEN, 30 passed, only `routing:top_layer` ('tool:') open (`runs/eco_1_2.rst`) | SIGNOFF FAIL on `record` alone: one figure (2,182 excepted endpoints) was recorded after the release commit; every figure equals the closing run's |
| 2.0 | e5b2366 | `make signoff SIGNOFF_FLAGS=--record`, then `signoff run signoff/dvt_chip.toml --release` | SIGNOFF OPEN, 29 passed, only `routing:top_layer` ('tool:') open; the release run SIGNOFF FAIL on `routing` alone (`runs/signoff_2_0.rst`) | this release's own runs |
| 2.1 | 7dfbe99 | `make signoff SIGNOFF_FLAGS=--record` (on e4cba74, whose design and flow 7dfbe99 holds unchanged, adding documents and the recorded figures), then `signoff run signoff/dvt_chip.toml --release` | SIGNOFF OPEN, 30 passed, only `routing:top_layer` ('tool:') open; the release run SIGNOFF FAIL on `routing` alone, 31 passed, record 19 of 19 (`runs/signoff_2_1.rst`) | this release's own runs |
| 2.2 | 461b634 | `make signoff SIGNOFF_FLAGS=--record` (on 2d1ec3e, whose design and flow 461b634 holds unchanged, adding documents and the recorded figures), then `signoff run signoff/dvt_chip.toml --release` | SIGNOFF OPEN, 30 passed, only `routing:top_layer` ('tool:') open; the release run SIGNOFF FAIL on `routing` alone, 31 passed, record 19 of 19 (`runs/signoff_2_2.rst`) | this release's own runs |

Release 1.1 was laid out again from patches on release 1.0's tree, and release 1.2 was an ECO on release 1.1's
routed database. The tree now holds one design, revision 2, whose RTL and bench start as release 1.2's changes
folded in as ordinary files. Revision 2 is laid out anew, and the ECO scripts stay as the flow's ECO stage for a
later change (`eco/README.rst`).

## Release 2.2

Release 2.2 mends three losses of an output segment at a reset of one domain alone. Each lost a whole segment
that the Interface chapter keeps, with nothing at the pins to mark it, so the format processor's pairing of port
C and port D segments by their order slipped from then on. It keeps revision 2's frozen outline (die 4,205.00 x
1,541.36 um, the same core height, pads, pin order and macro strips) and is laid out anew from synthesis.

- Core reset: the expansion takes a segment header out of FIFO C only when it can start filling that segment, so
  the segment behind the one that completes waits whole in FIFO C and is converted after the reset. A core reset
  loses at most the segment being converted and the one being encoded, and one with both output slots held
  (`rl_expand`). The header now waits two more core_clk cycles a segment: the sustained workload takes 2,242
  core cycles a segment against 2,240, within the 2,400 of the specification.
- io reset on port D: port D commits an output slot to the pins when byte 0 moves, and the slot stays the
  encoder's until then. A segment of which no byte has moved when `io_rst_n` falls is sent whole after the
  reset, also when its byte 0 was offered; one of which a byte has moved is cut and never sent again
  (`slot_xfer`, `port_d_tx`).
- io reset on port C: `pc_ready` is high only while FIFO C has room for four words, so no word that port C takes
  waits in its queue, and a segment whose last word was taken two io_clk cycles or more before `io_rst_n` falls
  is sent on port D (`port_c_rx`, `async_fifo`).
- `test=core_reset` ends with two core resets (both output slots held with the next segment header waiting, at
  most one segment lost; heavy traffic 200 ns before a segment is due on port D, at most two), and
  `test=io_reset` with resets while port D offers byte 0, 0 to 2 io_clk cycles after byte 0 moved, a sweep
  before byte 0 on an idle port D, and 2.5 to 8.5 io_clk cycles after a port C segment's last word. Each part
  fails on release 2.1's RTL. Three new faults restore release 2.1's rules (`expand_header_core_reset`,
  `port_d_offer_io_reset`, `port_c_queue_io_reset`); `test=core_reset` or `test=io_reset` fails on each in the
  simulator and in sign-off's faults check (15 of 15). The sign-off bench keeps its twelve runs, the most that
  sign-off takes.
- The Interface rows on resets, Clocks, resets and modes, the Integration notes' reset table and Architecture
  state the mended outcomes. The Integration notes give revision 2's outline and the figures of release 2.2's
  closing run.
- The ECO stage of releases 1.1 and 1.2 is outside make and CI (Building).

The closing run, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 2d1ec3e, ended **SIGNOFF OPEN**:
30 checks passed, crossings 23 of 23, faults 15 of 15, DRC clean with the main, extra and density rules
(7,598 s) and LVS 27 of 27 among them, and only `routing:top_layer` is open on its 'tool:' row. The project's own
checks, the fill margin, the worst paths and the views passed (exit 0), the views' timing models matching flat
timing within 20 ps at each corner. The run took its layout stages from the build folder of an earlier
`make signoff` from a clean checkout of cbcaef4, whose design, flow and constraints are those of 2d1ec3e: make
compares each stage's inputs by content and redid none of them (run record `runs/signoff_2_2.rst`, which also
says why that earlier run has no verdict of its own). Against release 2.1:

| Figure | Release 2.1 | Release 2.2 |
|---|---|---|
| Setup slack, slow corner | +0.647 ns | +0.707 ns |
| Hold slack, fast corner | +0.075 ns | +0.069 ns |
| Cells, synthesized; placed | 41,490; 50,465 | 41,108; 50,256 |
| Utilization | 55.1% | 55.1% |
| Output segment, sustained workload | 2,240 core cycles | 2,242 core cycles |
| Power, workload | 54.57 mW | 54.09 mW |
| Static IR drop, VDD | 0.127% (1.52 mV) | 0.129% (1.55 mV) |
| Static IR drop, VSS | 0.131% (1.57 mV) | 0.128% (1.53 mV) |

`signoff run signoff/dvt_chip.toml --release` on that layout gave **SIGNOFF FAIL**: 31 checks passed, the lock and
the record (19 of 19) among them, and `routing` failed because a release admits no pending row
(run record `runs/signoff_2_2.rst`). Release 2.2 is declared on commit 461b634, which holds 2d1ec3e's design and
flow with the closing run's figures in `runs/signoff.csv`; the commits after it change documents only. It is
not signed off while `routing:top_layer` is open.

## Release 2.1

Release 2.1 is a functional release on revision 2's frozen outline: die 4,205.00 x 1,541.36 um, the same core
height, pads, pin order and macro strips. It is laid out anew from synthesis. Each RTL change has its reason in
a design review finding (`doc/design_review.rst`, R20-2 and R21-1 to R21-15) or a run record.

- Resets of one domain alone keep the state that the two domains share: the FIFO B and C pointers, the slot
  flags, the abort flags, the coefficient store's bank flags and the error event toggles are cleared only while
  both reset pads are low together or BIST holds the datapath. A core reset loses at most the output segments
  being converted and encoded and decodes its held input segment again; an io reset loses at most the segment on
  each io-side port, and each cut segment is marked (port B's abort word; port D restarts with a whole segment).
  The Interface chapter's Known limitations now hold none (R21-4 to R21-12).
- A configuration packet takes effect whole: it is staged and released at its last byte, each input slot
  carries a copy taken at its commit, and the decode and encode settings of a segment come from that one copy,
  with an encode lead of 8 io_clk cycles (R21-1 to R21-3).
- ERR_COUNT bits 23:16 count one event for each block that a decoded segment leaves unended, and the chip bench
  compares all 32 bits. An io reset alone adds no count (R21-12, mended at e4cba74).
- BIST runs a masked-write element after March C- on `u_seg_out` port A and `u_chroma` port B (13,312 march
  cycles, busy 13,334). The gate-level BIST on the routed netlist flags one write-mask bit stuck enabled in each
  port (BIST_STATUS 0x0022 and 0x1002) beside the corrupted models flagged before, and the poll file waits 2,600
  TCK (Test chapter; R20-2).
- The chip bench's `test=io_reset` applies twelve io resets (among them inside a port A video block, in an audio
  block, while port D sends, over an output slot commit, with both input slots held, with port B in a segment,
  two pulses one cycle apart, one around a core reset, and a 5 ns pulse after one bad block).
  `test=core_reset` applies core resets with port D stalled, inside segments on ports B to D, at a port B header
  and as two pulses; `test=core_reset_points` adds one in each decoder pass, while the decoder writes words, at a
  FIFO B hand-over and in the encoder's spill, with the probes (`make bench-probes`, in `make ci`), since it finds
  those points inside the chip and sign-off's bench sees only the pins. The scoreboard allows only the losses
  that the specification names. Eight new faults (the pairwise configuration update, five reset rules, the decoder's double count and
  the error toggles' io reset) each restore release 2.0's behaviour of one rule, and the chip bench catches each.
- The power grid straps the core ring to each of the ten core supply pads, found by master and net in
  `flow/pdn.tcl`, and the floorplan check holds it (run record `runs/pdn_2_1.rst`). Release 2.0 had no strap of
  its own at eight of them.
- Placement gives the macro clock pins the clock tree's 0.5 ns lead as an ideal latency, and scan flops with
  more than 80 fF on Q become size 2 (run record `runs/layout_2_1.rst`, which reads release 2.0's worst path from
  `u_coef1.a_rdata[49]` again).

The closing run, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of e4cba74, ended **SIGNOFF OPEN**:
30 checks passed, crossings 23 of 23, faults 12 of 12, DRC clean with the main, extra and density rules
(4,028 s) and LVS 27 of 27 among them, and only `routing:top_layer` is open on its 'tool:' row. The project's own
checks, the fill margin, the worst paths and the views passed (exit 0). Against release 2.0:

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| Setup slack, slow corner | +0.460 ns | +0.647 ns |
| Hold slack, fast corner | +0.033 ns | +0.075 ns |
| Cells, synthesized; placed | 40,307; 49,645 | 41,490; 50,465 |
| Utilization | 54.7% | 55.1% |
| Power, workload | 54.07 mW | 54.57 mW |
| Static IR drop, VDD | 0.350% (4.20 mV) | 0.127% (1.52 mV) |
| Static IR drop, VSS | 0.249% (2.99 mV) | 0.131% (1.57 mV) |

The flow's routed timing agrees with sign-off's within 1 ps in every mode. `signoff run --release` on that layout gave **SIGNOFF FAIL**: 31 passed, the
lock and the record (19 of 19) among them, and `routing` failed because a release admits no pending row (run
record `runs/signoff_2_1.rst`). Release 2.1 is
declared on commit 7dfbe99, which holds e4cba74's design and flow with the closing run's figures in
`runs/signoff.csv`; it is not signed off while `routing:top_layer` is open.

## Release 2.0

Revision 2 recovers area and power in the RTL and lays the chip out on a shallower outline. The function is
unchanged but for one decoder fault on corrupt segments, which it mends: the locked chip bench passes its
twelve runs on the locked vectors. Release 2.0 is declared on commit e5b2366 with the verdicts below: the
chip is not signed off while `routing:top_layer` is open.

- The chroma converter has eight multiply-accumulate units, each taking one row of the vertical matrices and
  one output column of the merge, and keeps its column sums in the coefficient store's spare words 480 to 511
  instead of 56 accumulators of 29 bits (14,205 to 11,368 cells in the chip). Its merge reads go ahead of its
  last column's writes.
- The encoder's input words, free-bit table and stream sit behind 37 clock gates, and the stream has one shift
  (9,973 to 8,334). The decoder's block table, macroblock space and queued words are sub-units on 44 clock gates,
  with no read past an array's end (9,467 to 7,132). The six trial lanes share one block close (8,124 to 6,680).
- `LANES` stays 6, the count nearest the planned 31,000 cells. The chip synthesizes to 40,307 cells against
  48,784, and sign-off counts 49,645 placed cells against 61,669. Power falls from 67.41 to 54.07 mW in sign-off, and from 65.87 to
  51.60 mW by unit on the synthesized netlists (`runs/area_2_0.rst`, with the cells and power of every unit
  before and after, and the registers that keep each unit above its plan).
- The core height was set again at the RTL freeze for 52% utilization (797.59 um, 212 rows), for a die of
  4,205.00 x 1,541.36 um, 7.5% smaller. The north edge keeps its pads, pin order and width; the other edges
  take the same pads at their new lengths (Floorplan and power, run record `runs/outline_2_0.rst`). At global
  route the placed design had no overflow and +0.486 ns of setup slack.
- The flow's routed timing is extracted as sign-off extracts it, and agrees with sign-off within 2 ps in every
  mode on the development outlines (`runs/outline_2_0.rst`).
- The changed plan was reviewed (`doc/design_review.rst`, R20-1 to R20-8).
- The decoder no longer marks a block that pass 3 leaves unended as ended (commit e5b2366). On corrupt
  segments with such a block inside its own area, the earlier decoder gave the block's dropped bits to an
  earlier block of the macroblock and on some of them never released its input slot. Two generated
  corrupt-segment unit runs show it, and releases 1.0 to 1.2 carry the fault (`runs/mutants.rst`, section
  Decoder fault on corrupt segments). It is the one change of function in revision 2, and it brings the
  decoder to the specification's rules.

Three closing runs were made, each `make signoff SIGNOFF_FLAGS=--record` from a clean checkout. The first, of
7a82bb1, read **SIGNOFF FAIL** on one crossings item (a lockup latch after a synchronizer's first stage),
which c06dae3 mends in the scan stitch. The second, of d3b167d, ended SIGNOFF OPEN, and its layout has the
decoder fault. The third, of e5b2366 with the decoder fix, is release 2.0's closing run and ended **SIGNOFF
OPEN**: 29 checks passed, crossings 22 of 22, DRC clean with the main, extra and density rules (4,603 s), LVS
27 of 27 and faults 4 of 4 among them, and only `routing:top_layer` is open on its 'tool:' row. Against release
1.2, setup slack rose from +0.233 to +0.460 ns, hold fell from +0.070 to +0.033 ns, and power fell from 67.41
to 54.07 mW. The project's own checks, the fill margin, the worst paths and the views passed (exit 0), and the
figures are in `runs/signoff.csv`. `signoff run --release` on that layout gave **SIGNOFF FAIL**: 30 passed,
the record check among them (19 of 19), and `routing` failed because a release admits no pending row (run
record `runs/signoff_2_0.rst`). Revision 2 is therefore not signed off.

## Open

`routing:top_layer` and `parasitics:fill` ('tool:' rows, tried again on release 2.2's closing layout; the chip is
not signed off, and the release run fails on the first); the cell count (41,108 in sign-off's count against about 31,000); the reset
runs' judgement from the pins, which cannot tell which two output segments a core reset loses
(`runs/reset_bench.rst`), and the older reset runs' allowances, which still follow release 2.1's rules while the
runs added in release 2.2 hold the new ones; the rules that only the probes or `make bench-rules` hold (the 12-TCK capture age,
macro word ownership, `test_mode` at the ports, the 5 ns `core_rst_n` pulse); the probes' macro word check of
`u_fifo_c` and the formal run `seg_out_read_enable`, listed misses; sign-off's count of mutant draw 3 in control
logic on revision 2 (65%), whose survivors are answered outside the chip bench (`runs/mutants.rst`); the
asynchronous assertion of a datapath reset next to the kept crossing registers, and resets that overlap by less
than 5 ns, neither run nor timed; the masked-write element's blindness to shorts between mask lines of one
lane; the decoder fault on corrupt segments in releases 1.0 to 1.2, which revision 2 mends; the other
weaknesses in `runs/open.rst`.

## Building

The test command is `make ci` (`.ci/run` calls it): the lock, the landing checks of the tree (model, bench,
coverage and mutants, synthesis and placement, equivalence of the placed netlist, gate-level checks, the TAP
sequences, the bench's rule checks), the unit benches, the mutant kills and the formal runs. The ECO stage of
releases 1.1 and 1.2 (`eco/README.rst`) is not used by the present layout and stays in the tree outside make
and CI; it runs at commit ffa0110. `make signoff` builds the chip from synthesis to the GDS and runs the
project's own checks, the hand-off views and the whole sign-off (`signoff run signoff/dvt_chip.toml`);
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. They need the installed sign-off command `signoff`, the IHP
SG13G2 kit at `$PDK_ROOT` and the OpenROAD flow's platform at `$FLOW_HOME`; `tools/README.rst` lists the
programs that run each step. Results go to `build/`, which is never committed.
