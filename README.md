# Ormskirk-MCE

Ormskirk-MCE (`mce`) is the major-cycle engine of a radio imaging
accelerator: one flat ASAP7 hard block with 18 SRAM macros, signed off at
1.0 GHz and, in its faster speed grade, at 1.2 GHz, on one layout. For every
calibrated visibility it predicts the sample from a 64 x 32 model tile
through an 8 x 8 separable kernel (gather), sends out the residual, and adds
the weighted residual into a 64 x 32 residual tile (scatter). Sixteen banks,
interleaved on the low bits of the tile coordinates, are shared by both units
through one scheduled crossbar. With four multiply lanes per unit the engine
takes one visibility every 16 cycles.

## Release 2.0.1

Release 2.0.1 opens the spare clock gates, so that sign-off proves and
times the spare flops, and replaces release 2.0 as the base for metal-only
changes. Each spare gate's enable sits on its cluster's TIEHI net instead
of its TIELO net (doc/spec.rst, section 13); nothing else in the RTL,
bench, model, constraints, pins, outline, macro placement, cluster sites
or make-up changes. The spare flops are then ordinary clocked sinks in both
modes, at the price of their clock power (about 0.2 mW at idle). Release
2.0's two open sign-off checks both came from the closed gate: with the
gates open, sign-off's equivalence passes 6 of 6 and its constrained check
19 of 19, and [tb/pending](tb/pending) is empty. The own checks that time
the clock tree or count clocked registers read the libraries without the
clock gates' conditional arcs, and count the spare flops
(doc/design_review.rst, section 4).

Release 2.0.1 is **signed off at both grades**. The release run 016b
(`make release` from a clean clone of commit 3e79084 in the project's
place, with an empty build folder) gave:

- `SIGNOFF PASS mce: 30 passed` and `SIGNOFF PASS mce_1200: 30 passed`
  under `--release`, with no row in `tb/pending`;
- the final netlist's equivalence job: EQUIVALENCE PASS;
- the own checks at 1.0 GHz (19 of 19) and at 1.2 GHz (8 of 8), each check
  with its bad input where it has one, the scan shift of every chain at its
  length (spare flops included) and the four-state run among them;
- the views read back, `views/mce.lef` byte for byte release 1.2's.

Its record is [runs/016-release-record.txt](runs/016-release-record.txt)
and its run record [runs/016-release-2.0.1.rst](runs/016-release-2.0.1.rst);
`runs/signoff.csv` was renewed with `--record` on the same build. The final
DEF (MD5 3eacfddb0153a241876dbb095fa18f52) is the trial layout's of the
same run. The commits after 3e79084 change documents, the record and
`runs/signoff.csv` only.

## Release 2.0

Release 2.0 is a new base of the block: the release 1.2 function is in the
sources, and a new layout, built by the same flow at 833 ps, carries spare
cells for later metal-only changes. The outline, pins, macro placement,
constraints, port budgets and both grades are those of release 1.2.

- Sources. The RTL, testbench, reference model and path classes hold the
  accumulation status `ACC_SAT` (STATUS[3]), its clear `CLEAR_SAT` (CTRL[3])
  and the ID register's version 2 (0x4D430204), as the interface
  specification, sections 4.4 and 6.2, defines them. Release 1.2's ECO
  folder, configurations and views have left the tree. Release 1.2 is built
  from its release commit 034a687 (run 014c). A commit is judged against the
  lock of its own time, so a sign-off of 034a687 or of an older commit needs
  the bench and model that were locked when it was made.
- Spare cells. 56 clusters of 21 cells (block specification, section 13):
  45 on a checkerboard that puts every register within about 20 um of one
  (21.0 um as built), two beside the register block and beside each scatter
  lane, and one on `reg_clk` beside the register port. Each holds two scan
  flops behind a clock gate (its enable tied low in release 2.0, on the
  TIEHI net from release 2.0.1), NAND2, NOR2, AOI22,
  OAI22, XOR2, AND4, OR4, inverters, a buffer, and a TIEHI and a TIELO,
  every gate input tied and every output open. The 1,176 spare cells and
  the 224 delay cells on the spare flops' scan links are 1.7% of the
  80,514 placed cells of release 2.0.1. Release 1.2's change maps onto the
  clusters near the register block and the lanes (`make check-spares`).
- Pins. The floorplan places the pins from `flow/pins.txt`, the shapes of
  the release 1.1 abstract, and `views/mce.lef` is unchanged.

![Layout](doc/images/layout.png)

The picture is release 2.0.1's layout (final DEF MD5 3eacfddb...), drawn by
`make image` in the release run 016b; release 2.0's of run 015d looks the
same at this scale. The sixteen banks and the two kernel tables stand in
bands against the west and east edges, with the lanes and the crossbar
between them. The spare clusters are too small to see at this scale.

Release 2.0 stays as it was released, **not signed off**. The release run 015d (`make release`
from a clean clone of commit abf4e3e with an empty build folder) gave
SIGNOFF OPEN for both configurations: 28 checks passed in each, the lock
among them, and the two that failed, equivalence and constrained, stood as
tool rows in `tb/pending` at that commit. Both came from the spare gates'
enables tied low, and both pass in release 2.0.1. Its record is
[runs/015-release-record.txt](runs/015-release-record.txt).

## Targets

Each figure comes from the release run 016b of commit 3e79084 (final DEF
MD5 3eacfddb0153a241876dbb095fa18f52). Figures that don't depend on the
period are the same in both columns. Release 2.0's figures (run 015d) are
in [runs/015-release-2.0.rst](runs/015-release-2.0.rst).

| Target | Limit | 1.0 GHz | 1.2 GHz | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | setup slack >= 0 | +71.2 ps (reset bound) | +7.1 ps (`vis_in_data[80]`) | sign-off |
| Hold at FF | slack >= 0 | +9.0 ps | +9.0 ps | sign-off |
| Modes | func and shift | both timed at SS, TT and FF | the same | sign-off |
| Port registers' clock | within 5% of the period of the mean | 11.5 ps | 11.5 ps (limit 41.7) | sign-off |
| Throughput | 16 cycles a visibility | 16 | 16 | bench workload |
| Outline | 2:1 at 52%, fixed at freeze | die 300.888 x 153.360 um, core 296.568 x 149.040 um | the same | sign-off |
| Pins | as release 1.2 | `mce.lef` unchanged, views check passes | the same | views check |
| Static IR drop | 2.5% a rail | 0.92% | 0.99% | sign-off |
| Power | reported | 85.9 mW at TT | 98.0 mW at TT | sign-off |
| SLVT share | at most 25% of cells | 9.49% of 80,514 cells | the same | own check |
| Bank latency | at most 5 cycles | 4 cycles at every bank, least slack bank 11 at +444.7 ps | 4 cycles, bank 11 at +277.7 ps | own check |
| Idle power | at most 15% of full load | 8.73% | 8.26% | own check |
| Mutants | at least 85%, control 70% | 93.3%, 95% | 93.3%, 95% | sign-off |
| Coverage | at least 90% | 99.77% of lines, 99.73% of branches | the same | sign-off |
| Spare cells | about 1.5% of cells, every register within about 20 um | 1,176 spare and 224 link cells (1.7%), 21.0 um | the same | own check |
| Cells | about 50,000 | 68,128 after synthesis, 80,514 placed | the same | sign-off |

At 1.0 GHz the worst setup path is the reset's bound of 500 ps from the
mean clock arrival, which does not follow the period. At 1.2 GHz it is the
visibility input `vis_in_data[80]` into `u_input.tail_data[80]` through
five hold buffers (run record 016, section 7). The cell count is
above the estimate because of the four multiply lanes of each unit and
because every register of the cell library has only an inverted output
(doc/spec.rst, section 1.1).

## Open items and limitations

- The 1.2 GHz grade meets setup by +7.1 ps. Its worst path, the input
  `vis_in_data[80]` into `u_input.tail_data[80]`, carries five RVT hold
  buffers (152 ps at SS) that its hold at FF needs (+27.3 ps with them);
  release 2.0's worst path, `vis_in_valid`, now meets by about +10 ps. The
  buffer `hold14921`, which stood on that path in release 2.0, is a
  different buffer in this layout and was left as built (run record 016,
  section 7).
- The spare flops' 224 link delay cells stay, though the layout's timer now
  clocks the spare flops: without its cell a link into a spare flop keeps
  +1.2 ps at the least at FF, and a link out of one misses by up to 6.8 ps
  (doc/design_review.rst, P1).
- The clock check gives `clk` a global skew of 46.5 ps at SS (insertion
  delay 319.5 to 365.9 ps) with the 110 spare flops among its sinks,
  against 34.4 ps without them in release 2.0; which sink sets the earliest
  arrival was not read. Every bank stays within its window
  (`make check-clocks`).
- Sign-off's `rtl` group, which compares the RTL with the synthesized
  netlist, passes with 1,900 of 46,723 compare points (gather lane partial
  products) resting on 20,000 random cycles instead of a proof (1,943 in
  release 2.0). The project's equivalence job proves the final netlist
  equal to the RTL with `scan_en` held at 0 (run record 016, section 8).
- Three mutants survive, as in release 1.2 (28 of 30 and 19 of 20 control
  mutants caught), none in the merged status logic.
- Earlier limitations stand: typical-only macro views (10% derate),
  sign-off's utilization figure (97.8%) that leaves out the macros' own
  area, no model arcs for the internal `clk` and `reg_clk` bounds,
  `scan_en` and `test_mode` held by case analysis, no coupling in sign-off,
  and the Manhattan bank read distance.

## Earlier releases

Release 1.2 is commit 034a687, signed off in run 014c
([runs/014-release-1.2.rst](runs/014-release-1.2.rst)), an ECO on the
release 1.1 database. Release 1.1 is commit 07a508c, signed off in run 013
([runs/013-release-1.1.rst](runs/013-release-1.1.rst)).

## Documents

| Document | Content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, resets and ordering rules |
| [doc/spec.rst](doc/spec.rst) | Block specification: size, pipeline, bank schedule, clocking, power, floorplan, budgets, test |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration: views, pins, power, clocks, resets, floorplan record, the 1.2 GHz grade, the accumulation status, releases 2.0 and 2.0.1 |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, fixes and the runs that cover them |
| [model/README.rst](model/README.rst) | Protocol models of the bank protocol and the scatter pipeline |
| [runs/README.rst](runs/README.rst) | Table of runs and their records |
| [views/](views/) | Committed LEF abstract and Liberty models of release 2.0.1, written by `make views` |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
twelve testbench runs at 1.0 and at 0.833 ns, the sign-off command's lock,
design, bench, mutant and coverage checks, its bench check of the 1.2 GHz
configuration, the flow through global
placement and scan stitching, the equivalence check of that netlist against
the RTL, the early sign-off of both configurations on the placed layout,
the floorplan check, the unit size table and the refusals of the release
record and the size table, and ends with a line `N passed, M failed`.

| Command | Result |
|---|---|
| `make bench` | The twelve testbench runs on the simulator at both core periods |
| `make model` | The protocol models (needs the `rumur` package; outside CI) |
| `make` | Synthesis and layout through placement repair, for 833 ps |
| `make final` | Clock tree, routing, ECO, finish and the merged GDS |
| `make views` | Hand-off views under `build/views/`; `make views-copy` updates `views/` |
| `make signoff` | Layout, views, the full sign-off of both configurations with `--record`, the final equivalence and the own checks at both periods |
| `make release` | The same under the release bars, with the timing record by path class of both grades, the picture and the release record |
| `make check-own` | The own checks on the routed layout at 1.0 GHz, the spare cells and their shift timing among them, each also on a bad input |
| `make check-own-1200` | The checks whose figures follow the period, under the 1.2 GHz grade's constraints |
| `make timing-classes` | Worst setup at SS and hold at FF by path class |
| `make timing-classes-1200` | The same under the 1.2 GHz grade's constraints |
| `make unit-size` | Cells and registers by unit of the synthesized netlist |
| `make lanes-count` | Trial synthesis at 3, 4 and 5 lanes |

The whole flow from synthesis to the GDS takes about three minutes on 8
threads, and each configuration's sign-off about 20 minutes and up to 36 GB of memory, so they run one after
the other. The project needs the
machine's installed tools: the `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/`
holds every result and is never committed.
