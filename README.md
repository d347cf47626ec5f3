# Ormskirk-MCE

Ormskirk-MCE (`mce`) is the major-cycle engine of a radio imaging
accelerator: one flat ASAP7 hard block with 18 SRAM macros, at 1.0 GHz
and, in its faster speed grade, at 1.2 GHz, on one layout. For every
calibrated visibility it predicts the sample from a 64 x 32 model tile
through an 8 x 8 separable kernel (gather), sends out the residual, and adds
the weighted residual into a 64 x 32 residual tile (scatter). Sixteen banks,
interleaved on the low bits of the tile coordinates, are shared by both units
through one scheduled crossbar. With four multiply lanes per unit the engine
takes one visibility every 16 cycles.

## Release 2.2

Release 2.2 mends two faults that releases 2.0.1 and 2.1 share:

- An UNLOAD write could be taken when `tile_in_valid` requested a load on
  the edge at which the register block decided the write or one edge
  before. The load then ran first, so an unload of the tile that it wrote
  returned the loaded data, and the write's clears were applied. Such a
  write is now refused, or taken with the unload first, as the interface
  specification, sections 5.3, 6.2 and 8, requires (doc/spec.rst, section
  15).
- The constraints derated the typical-only macros' delays but timed their
  setup and hold checks at the library's 50 ps. All four SDCs now derate
  the checks by 10%, to the 55 ps of doc/spec.rst, section 9.

Release 2.1's clipped-visibility status stays: `CLIPPED` (STATUS[4]), its
clear `CLEAR_CLIP` (CTRL[4]), and the ID register's version 3
(0x4D430304), which release 2.2 also reads (doc/interface.rst, sections
4.4, 6.2 and 7).

Both changes are one metal-only ECO on the release 2.0.1 database, made
from its spare cells (doc/spec.rst, sections 13.6, 14 and 15):

- 16 spare cells of four clusters and four existing pins are wired again,
  after the tables `eco/clip_status/changes.txt` and
  `eco/unload_order/changes.txt` (48 pin changes). No cell is added,
  removed, moved or resized, and the clock tree, scan chains, pins,
  outline and power grid stay as they are.
- The 39 touched nets are routed on M2 to M5 with every other net's wiring
  held, so the masks of M2, M3, M4, M5 and V1 to V4 change, against both
  release 2.0.1 and release 2.1, and every other layer stays (`make
  mask-list`).
- The RTL, bench, model and path-class changes are patches in
  `eco/clip_status/` and `eco/unload_order/` that make applies to copies.
  Release 2.0.1's sources, bench, model and flow are unchanged. The flow
  reads the constraints that the 2.0.1 layout was built with
  (`constraints/layout_2.0.1.sdc`), and `make final` still gives its final
  DEF (MD5 3eacfddb0153a241876dbb095fa18f52). Sign-off, the views and the
  own checks read the corrected constraints of `constraints/`.
- The ECO's views are in `views/eco/`; its abstract equals `views/mce.lef`
  apart from its note. Release 2.1's database is not rebuilt by this
  commit (its sources are those of commit f2180b6).

Release 2.2 is **signed off at both grades**. The release run 018b (`make
release` from a clean clone of commit abd25aa, with an empty build folder)
gave:

- `SIGNOFF PASS mce_eco: 31 passed` and `SIGNOFF PASS mce_1200_eco: 31
  passed` under `--release` on the ECO database, the frozen check among
  them, and `SIGNOFF PASS mce` and `SIGNOFF PASS mce_1200` (30 passed each)
  on the release 2.0.1 database, all under the corrected constraints, with
  no row in `tb/pending`;
- EQUIVALENCE PASS for both final netlists, the ECO's against the patched
  RTL;
- the own checks on both databases at both periods (19 and 8 on 2.0.1, 13
  and 10 on the ECO), the spare check of the ECO's 48-row table, the
  scan shift of every chain and the four-state run among them;
- the mask list: M2, V1, V2, M3, V3, M4, V4 and M5.

The patched bench's new test `unload_race` fails on the release 2.1 RTL
and passes on the patched RTL and, in sign-off's gate-level runs, on the
ECO netlist, at both periods. The record is
[runs/018-release-record.txt](runs/018-release-record.txt) and the run
record [runs/018-release-2.2.rst](runs/018-release-2.2.rst). Both final
DEFs are the trial's (MD5 3eacfddb... for 2.0.1 and e53b3e74... for the
ECO). The commits after abd25aa change documents and the record only.

![Layout](doc/images/layout.png)

The picture is release 2.2's layout (ECO database, DEF MD5
e53b3e74935865021737f98c853443f0), drawn by `make eco-image` in the
release run 018b. The sixteen banks and the two kernel tables stand in
bands against the west and east edges, with the lanes and the crossbar
between them. The ECO's wires and the spare clusters are too small to see
at this scale.

## Targets

Each figure comes from the release run 018b of commit abd25aa, on the
release 2.2 ECO database. Figures that don't depend on the period are the
same in both columns. The release 2.0.1 database's figures of the same run
are in [runs/018-release-2.2.rst](runs/018-release-2.2.rst), section 5.

| Target | Limit | 1.0 GHz | 1.2 GHz | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | setup slack >= 0 | +75.0 ps (reset bound) | +11.1 ps (`vis_in_data[80]`) | sign-off |
| Hold at FF, macro checks at 55 ps | slack >= 0 | +7.9 ps (bank 0 `wd_in[57]`) | +7.9 ps | sign-off |
| Modes | func and shift | both timed at SS, TT and FF | the same | sign-off |
| Port registers' clock | within 5% of the period of the mean | 11.5 ps | 11.5 ps (limit 41.7) | sign-off |
| Throughput | 16 cycles a visibility | 16 | 16 | bench workload |
| Outline | 2:1 at 52%, fixed at freeze | die 300.888 x 153.360 um, core 296.568 x 149.040 um | the same | sign-off |
| Pins | as release 1.2 | abstract equal to `views/mce.lef`, views check passes | the same | views check |
| Metal-only change | no cell added, removed, moved or resized | 0, 0, 0, 0; 39 nets rerouted (at most 46) | the same | sign-off frozen |
| Static IR drop | 2.5% a rail | 0.92% | 0.99% | sign-off |
| Power | reported | 85.9 mW at TT | 98.0 mW at TT | sign-off |
| SLVT share | at most 25% of cells | 9.49% of 80,514 cells | the same | own check |
| Bank latency | at most 5 cycles | 4 cycles at every bank, least slack bank 11 at +444.7 ps | 4 cycles, bank 11 at +277.7 ps | own check |
| Idle power | at most 15% of full load | 8.73% | 8.26% | own check |
| Mutants | at least 85%, control 70% | 93.3%, 95% | 93.3%, 95% | sign-off |
| Coverage | at least 90% | 99.78% of lines, 99.73% of branches | the same | sign-off |
| Spare cells | about 1.5% of cells, every register within about 20 um | 1,176 spare and 224 link cells (1.7%), 21.0 um; 1,160 left unused | the same | own check |
| Cells | about 50,000 | 68,128 after synthesis (release 2.0.1), 80,514 placed | the same | sign-off |

At 1.0 GHz the worst setup path is the reset's bound of 500 ps from the
mean clock arrival, which does not follow the period. At 1.2 GHz it is the
visibility input `vis_in_data[80]` into `u_input.tail_data[80]` through
five hold buffers, as in release 2.0.1. Both ports' figures are 3.8 ps
better than on the 2.0.1 database (+71.2 and +7.1 ps) because the port
budgets count from another register near the mean clock arrival, not
because the paths changed (run record 018, section 6). The ECO's least
class slacks at 833 ps are +153.5 ps of setup (the clipped status, through
the new refusal term) and +32.1 ps of hold. The
cell count is above the estimate because of the four multiply lanes of each
unit and because every register of the cell library has only an inverted
output (doc/spec.rst, section 1.1).

## Open items and limitations

- The 1.2 GHz grade meets setup by +7.1 ps on the 2.0.1 database and
  +11.1 ps on the ECO's, on the same path: the input `vis_in_data[80]` into
  `u_input.tail_data[80]`, with five RVT hold buffers that its hold at FF
  needs (run record 016, section 7). Why the port budgets' reference
  register differs between the two databases was not read.
- With the macros' checks at 55 ps, the least hold is +7.9 ps at a bank's
  data pin (`wd_in`), 1.1 ps below release 2.1's figure.
- The ID register reads version 3 in releases 2.1 and 2.2, so software
  can't tell them apart from the ID (run record 018, section 8).
- The patched bench's `unload_race` places the load by clk edges from the
  write's request, using the bench's knowledge of the register port's
  synchronizer; its outcome checks read the ports alone.
- The project's equivalence job proves the ECO netlist only with its two
  used spare flops renamed, in the job's copy, to the patched RTL's
  registers; unnamed, the equivalence tool ended without an answer. The same job gives
  no answer on the ECO's bad input (a wrong ID term) within about ten
  minutes, which refuses it, but finds no trace of the fault
  (doc/design_review.rst, G3).
- Sign-off's frozen check counts new M1-M2 vias as M1 changes, so M1 is
  not among the held layers, though its mask is unchanged (G2).
- Two more tests of the patched bench read internal timing that the ports
  don't show: `clip_clear` takes the flag's arrival as four edges after the
  hand-off, and `clip_handoff` three slots ahead of the decoded register.
  After a clear that a clipped visibility in flight may meet, the bench
  leaves CLIPPED unchecked until the bit is decided again.
- The spare flops' 224 link delay cells stay (doc/design_review.rst, P1).
- The clock check gives `clk` a global skew of 46.5 ps at SS with the spare
  flops among its sinks; which sink sets the earliest arrival was not read.
- Sign-off's `rtl` group passes with about 1,900 of 46,728 compare points
  (gather lane partial products) resting on 20,000 random cycles instead
  of a proof. The project's equivalence job proves both final netlists.
- Three mutants survive, as in release 1.2, none in the new logic.
- Earlier limitations stand: typical-only macro views (10% derate of
  delays and checks),
  sign-off's utilization figure (97.8%) that leaves out the macros' own
  area, no model arcs for the internal `clk` and `reg_clk` bounds,
  `scan_en` and `test_mode` held by case analysis, no coupling in sign-off,
  and the Manhattan bank read distance.

## Earlier releases

Release 2.1 (commit f2180b6, run 017b) added the clipped status as a
metal-only ECO and was signed off at both grades, with the macro checks at
50 ps ([runs/017-release-2.1.rst](runs/017-release-2.1.rst)). Its
database is not rebuilt by this commit, since release 2.2 routes its nets
again in one ECO with the unload order. Release 2.0.1 (commit 3e79084, run
016b) opened the spare clock gates and is **signed off at both grades**:
`SIGNOFF PASS` for `mce` and `mce_1200` under `--release`, setup +71.2
and +7.1 ps, hold +9.0 ps
([runs/016-release-2.0.1.rst](runs/016-release-2.0.1.rst)). It is the base
of release 2.2, and this commit builds it (`make final views`) and signs
it off under the corrected constraints (`signoff/mce.toml`,
`signoff/mce_1200.toml`, run 018b: hold +7.9 ps). Release 2.0
(commit abf4e3e, run 015d) is a new layout of the release 1.2 function with
56 clusters of spare cells; it stays as it was released, **not signed
off**, on two checks that failed with the spare gates closed. Release 1.2
is commit 034a687, signed off in run 014c
([runs/014-release-1.2.rst](runs/014-release-1.2.rst)), an ECO on the
release 1.1 database. Release 1.1 is commit 07a508c, signed off in run 013
([runs/013-release-1.1.rst](runs/013-release-1.1.rst)). A commit is judged
against the lock of its own time, so a sign-off of an older commit needs
the bench and model that were locked when it was made.

## Documents

| Document | Content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, resets and ordering rules |
| [doc/spec.rst](doc/spec.rst) | Block specification: size, pipeline, bank schedule, clocking, power, floorplan, budgets, test |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration: views, pins, power, clocks, resets, floorplan record, the 1.2 GHz grade, the accumulation status, releases 2.0, 2.0.1, 2.1 and 2.2 |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, fixes and the runs that cover them |
| [model/README.rst](model/README.rst) | Protocol models of the bank protocol and the scatter pipeline |
| [runs/README.rst](runs/README.rst) | Table of runs and their records |
| [views/](views/) | Committed LEF abstract and Liberty models of release 2.0.1, written by `make views` |
| [views/eco/](views/eco/) | The same views of the release 2.2 ECO database, written by `make eco-views` |
| [eco/clip_status/](eco/clip_status/) | Release 2.1's patches and table of pin changes, and the ECO stage |
| [eco/unload_order/](eco/unload_order/) | Release 2.2's patches and table of pin changes |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
twelve testbench runs at 1.0 and at 0.833 ns, the sign-off command's lock,
design, bench, mutant and coverage checks, its bench check of the 1.2 GHz
configuration, the flow through global
placement and scan stitching, the equivalence check of that netlist against
the RTL, the early sign-off of both configurations on the placed layout,
the floorplan check, the unit size table, the refusals of the release
record and the size table, and the patched bench of release 2.2 through
sign-off at 1.0 GHz, and ends with a line `N passed, M failed`.

| Command | Result |
|---|---|
| `make bench` | The twelve testbench runs on the simulator at both core periods |
| `make model` | The protocol models (needs the `rumur` package; outside CI) |
| `make` | Synthesis and layout through placement repair, for 833 ps |
| `make final` | Clock tree, routing, ECO, finish and the merged GDS |
| `make views` | Hand-off views under `build/views/`; `make views-copy` updates `views/` |
| `make eco` | The release 2.2 ECO on the release 2.0.1 database: patched sources and their synthesis, the ECO stage, GDS and views under `build/eco/` |
| `make eco-bench` | The patched testbench on the patched RTL at both core periods |
| `make mask-list` | The GDS layers that differ between the base and the ECO |
| `make signoff` | Both layouts and their views, the full sign-off of all four configurations with `--record`, each final equivalence and the own checks at both periods |
| `make release` | The same under the release bars, with the timing record by path class of both grades on both layouts, the mask list, the pictures and the release record |
| `make check-own` | The own checks on the routed layout at 1.0 GHz, the spare cells and their shift timing among them, each also on a bad input |
| `make check-own-1200` | The checks whose figures follow the period, under the 1.2 GHz grade's constraints |
| `make check-own-eco`, `check-own-1200-eco` | The own checks on the ECO database, the spare check reading the ECO's table |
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
