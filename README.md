# Ormskirk-MCE, release 1.1

Ormskirk-MCE (`mce`) is the major-cycle engine of a radio imaging
accelerator: one flat ASAP7 hard block with 18 SRAM macros, signed off at
1.0 GHz and, in its faster speed grade, at 1.2 GHz, on one layout. For every
calibrated visibility it predicts the sample from a 64 x 32 model tile
through an 8 x 8 separable kernel (gather), sends out the residual, and adds
the weighted residual into a 64 x 32 residual tile (scatter). Sixteen banks,
interleaved on the low bits of the tile coordinates, are shared by both units
through one scheduled crossbar. With four multiply lanes per unit the engine
takes one visibility every 16 cycles.

![Layout](doc/images/layout.png)

The routed layout of the release run 013, drawn by `make image`. The sixteen
banks and the two kernel tables stand in bands against the west and east
edges, with the lanes and the crossbar between them.

## Release 1.1

Release 1.1 is commit 07a508c. It changes no RTL. The layout is built for
the 1.2 GHz grade (`clk` at 833 ps), and both grades are signed off on that
one layout, netlist and set of views. The release run 013 (`make release`
from a clean checkout with an empty build folder, record in
[runs/013-release-record.txt](runs/013-release-record.txt)) built every
result from that commit and gave:

- SIGNOFF PASS under the release bars for both configurations,
  [signoff/mce.toml](signoff/mce.toml) at 1000 ps and
  [signoff/mce_1200.toml](signoff/mce_1200.toml) at 833 ps, each with every
  check run in both modes at the slow, typical and fast corners, the five
  committed views equal to the rebuilt ones and the figures within 2% of
  [runs/signoff.csv](runs/signoff.csv);
- the final netlist proved equivalent to the RTL with no allowance for x;
- all own checks passed: 15 of 15 at 1.0 GHz, where each check also
  refused its bad input and the equivalence job refused a bad netlist, and
  6 of 6 at 1.2 GHz, the checks whose figures follow the period with the
  scan chains and the SLVT share, run by the same scripts under the grade's
  constraints.

Both grades are **signed off** at the specification's targets with the
outline and pin edges unchanged since RTL freeze (doc/spec.rst, section
11). [tb/pending](tb/pending) is empty. The commits after 07a508c change
only documents.

### Changes since release 1.0.1

- The flow builds the layout for 833 ps: synthesis and every layout stage
  read `constraints/mce_1200_func.sdc`. The netlist synthesized for 833 ps
  closed the gather partial product and the scatter loop's add, which
  missed by 132.9 and 109.1 ps on the 1.0.1 layout at 833 ps.
- The clock tree's leaves aim at a slew of 50 ps instead of the libraries'
  37.5 ps, which took the tree from 1,606 to 917 buffers and its mean
  latency at SS from 420 to 360 ps, and the hold repair before routing keeps
  5 ps in hand instead of 20, which had padded the visibility inputs beyond
  their hold need. Together they closed the ports and the reset
  ([runs/012-grade-layout.rst](runs/012-grade-layout.rst)).
- The 1.2 GHz grade has its own shift-mode constraints, with the crossings
  bound to its 833 ps period, and its own checks at 833 ps
  (`make check-own-1200`): the idle ratio from the bench at 0.833 ns, the
  clock trees, every bank's read and the views read back under its
  constraints, with the scan chains and the SLVT share.
- The views are written from the 1.2 GHz constraints and serve both grades
  (doc/integration.rst, section 12).
- The testbench, its models and the reference model are locked files, and
  open items stand in `tb/pending`.
- `make release` and `make signoff` run both configurations, and CI runs the
  early sign-off and the bench check of both.

## Targets

Each figure comes from the release run 013 at commit 07a508c. One layout
serves both grades, so figures that don't depend on the period are the same
in both columns.

| Target | Limit | 1.0 GHz | 1.2 GHz | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | setup slack >= 0 | +68.3 ps (reset bound; +171.1 ps in `clk`) | +4.0 ps (`vis_out_ready`) | sign-off |
| Hold at FF | slack >= 0 | +9.7 ps | +9.7 ps | sign-off |
| Hold at FF, ideal input edges | slack >= 0 | +9.8 ps (`tile_in_data[28]`) | +9.8 ps | views check |
| Uncertainty | 30 ps setup, 10 ps hold | in the SDC, sdc check passes | the same | sign-off |
| Port delays | 400 / 550 / 5000 ps | in the SDC, sdc check passes | the same | sign-off |
| Modes | func and shift | both timed at SS, TT and FF | the same | sign-off |
| Port registers' clock | within 5% of the period of the mean | 15.1 ps | 15.1 ps (limit 41.7) | sign-off |
| Throughput | 16 cycles a visibility | 16.000 | 16.000 | bench workload |
| Outline | 2:1 at 52% starting utilization, fixed at freeze | die 300.888 x 153.360 um (46,144.2 um2), core 296.568 x 149.040 um, starting at 52.27% | the same | sign-off goal |
| Pin edges and layers | tile south, vis north, rest west; signals M1-M7, power M8-M9 | all 785 pins on their edge and layer | the same | views check, sign-off |
| Static IR drop | 2.5% a rail, 2.5 / 3.0 mW a macro | 0.74% (VDD) | 0.79% (VDD) | sign-off |
| Power | reported | 85.5 mW at TT | 97.5 mW at TT | sign-off |
| SLVT share | at most 25% of cells | 10.44% of 78,514 cells | the same | own check |
| Bank latency | at most 5 cycles from the farthest bank | 4 cycles at every bank; least slack bank 13 at +449.3 ps, farthest bank 6 (359.3 um read) at +467.5 ps | 4 cycles; bank 13 at +282.3 ps, bank 6 at +300.5 ps | own check |
| Idle power | at most 15% of full load | 7.63% | 7.12% | own check |
| Mutants | at least 85%, control 70% | 90%, 95% | 90%, 95% | sign-off |
| Coverage | at least 90% | 99.77% of lines, 99.73% of branches | the same | sign-off |
| Cells | about 50,000 | 67,641 standard cells and 18 macros after synthesis | the same | `make unit-size` |

At 1.0 GHz the worst setup path is the reset's bound of 500 ps from the
mean clock arrival, which does not follow the period. The cell count is
above the estimate because of the four multiply lanes of each unit, which
hold 40,719 cells, and because every register of the cell library has only
an inverted output: 7,394 inverters and 1,465 inferred clock gates come
with the registers. The table by unit is in doc/spec.rst, section 1.1. At
three lanes synthesis gave 61,106 cells for 22 cycles a visibility instead
of 16 (runs/001-lanes-trial.rst).

The timing record by path class of both grades is in the release record.
At 833 ps the least-margin classes are the ports (+4.05 ps), the gather
partial products (+15.31 ps) and the scatter loop's add (+29.88 ps).

## Open items and limitations

Nothing is open against the targets of either grade. These limitations
stay, each for the reason given:

- The 1.2 GHz grade meets its clock by +4.0 ps at SS, on
  `vis_out_ready` into the visibility output register, whose path holds two
  hold buffers (53 ps at SS), one from the repair before routing and one
  (36.6 ps) from the ECO stage's hold margin of 10 ps. An ECO margin of 5 ps
  gave 4 ps more setup and 4 ps less hold, and was not taken
  (runs/012-grade-layout.rst, section 5). Each setting was tried
  on one placement seed.
- Hold is +9.7 ps at FF, against +16.1 ps in release 1.0.1, since the hold
  repair before routing keeps 5 ps in hand instead of 20 and the ECO stage
  repairs the rest to its margin of 10 ps.
- Four mutants of the RTL survive the bench (27 of 30 mutants and 19 of 20
  control mutants are caught, at both periods). Three are equivalent at the
  ports: the crossbar's clock enable held on, the tile stage's
  `tile_access` term, and extra reads of bank 10 when no requester uses it.
  The fourth (`u_subtract.clipped` inverted) changes `vis_out_data` only
  while `vis_out_valid` is low, which the interface specification leaves
  undefined. The reasoning is in runs/007-rtl-freeze.rst. The sign-off
  command runs its mutants without the RTL's assertions, one of which
  catches the bank 10 mutant.
- The bench tests the one open register edge after a core reset where the
  reset's edge and the register edge coincide exactly. The simulator then
  always refused, so a bench error that allowed the edge 1 ps late would
  not be seen. An access that the core answered just before a reset acted,
  and a request whose earlier edge coincides with the reset's entry, are
  not hit by any run. The bench is locked.
- The macros have a typical-only timing view, so timing, power and IR drop
  through them are estimates, with a 10% derate on their delays.
- Sign-off reports 97.2% utilization, because it divides the cell, tap and
  macro area by the area of the placement rows, which leaves out the macros'
  own area. Over the whole core the utilization is about 57% at the end.
- The timing models carry no arc for the bounds between `clk` and
  `reg_clk`, which lie inside the block, and the reset inputs' model arcs
  include the synchronizers' clock insertion delay, so the chip top cannot
  use them as a check (doc/integration.rst). `scan_en` and `test_mode` are
  held by case analysis in both modes, so no mode times them as data.
- Sign-off times no coupling, and the ECO stage extracts with one RC corner
  for SS and FF.
- The release record reads a grade that is OPEN, not signed off, where
  rows of its own stand in `tb/pending`; that branch has no bad input of its
  own, since no such row stands.
- The read distance of a bank is the Manhattan distance from its macro's
  centre to its lane's registers, a stand-in for the routed wire.

## Sign-off excerpts

The next lines are excerpts of the two sign-off reports of the release run
013 (`build/release/signoff.log` and `signoff_1200.log`), each run under
`--release`. The full record is
[runs/013-release-record.txt](runs/013-release-record.txt).

`signoff/mce.toml`, 1000 ps:

```
PASS  lock         3 of 3 items passed, 1 s
PASS  rebuilt      5 of 5 items passed, 2 s
PASS  slack        36 of 36 items passed, 252 s
PASS  rtl          7 of 7 items passed, 604 s
PASS  clocks       16 of 16 items passed, 916 s
PASS  gatesim      24 of 24 items passed, 954 s
PASS  ir           2 of 2 items passed, 1027 s
PASS  drc          3 of 3 items passed, 1126 s
PASS  mutants      2 of 2 items passed, 1173 s
PASS  record       22 of 22 items passed, 0 s
SIGNOFF PASS mce: 30 passed; not applicable: frozen, antenna, levels, faults
```

`signoff/mce_1200.toml`, 833 ps:

```
PASS  lock         3 of 3 items passed, 1 s
PASS  rebuilt      5 of 5 items passed, 4 s
PASS  slack        36 of 36 items passed, 334 s
PASS  rtl          7 of 7 items passed, 694 s
PASS  gatesim      24 of 24 items passed, 878 s
PASS  clocks       16 of 16 items passed, 1054 s
PASS  ir           2 of 2 items passed, 714 s
PASS  drc          3 of 3 items passed, 1156 s
PASS  mutants      2 of 2 items passed, 1197 s
PASS  record       22 of 22 items passed, 0 s
SIGNOFF PASS mce_1200: 30 passed; not applicable: frozen, antenna, levels, faults
```

The slack check's worst setup slack at SS is 0.068293 ns at 1000 ps and
0.004048 ns at 833 ps, and its worst hold slack at FF 0.009713 ns in both
(`report.json` and `report_1200.json`, figures `setup_slack_ns` and
`hold_slack_ns`).

## Documents

| Document | Content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, resets and ordering rules |
| [doc/spec.rst](doc/spec.rst) | Block specification: size, pipeline, bank schedule, clocking, power, floorplan, budgets, test |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration: views, pins, power, clocks, resets, floorplan record, the 1.2 GHz grade |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, fixes and the runs that cover them |
| [model/README.rst](model/README.rst) | Protocol models of the bank protocol and the scatter pipeline |
| [runs/README.rst](runs/README.rst) | Table of runs and their records |
| [views/](views/) | Committed LEF abstract and Liberty models, written by `make views` |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
twelve testbench runs at 1.0 and at 0.833 ns, the sign-off command's lock,
design, bench, mutant and coverage checks, its bench check of the 1.2 GHz
configuration, the flow through global placement and scan stitching, the
equivalence check of that netlist against the RTL, the early sign-off of
both configurations on the placed layout, the floorplan check, the unit size
table and the refusals of the release record and the size table, and ends
with a line `N passed, M failed`.

| Command | Result |
|---|---|
| `make bench` | The twelve testbench runs on the simulator at both core periods |
| `make model` | The protocol models (needs the `rumur` package; outside CI) |
| `make` | Synthesis and layout through placement repair, for 833 ps |
| `make final` | Clock tree, routing, ECO, finish and the merged GDS |
| `make views` | Hand-off views under `build/views/`; `make views-copy` updates `views/` |
| `make signoff` | Layout, views, the full sign-off of both configurations with `--record`, the final equivalence and the own checks at both periods |
| `make release` | The same under the release bars, with the timing record by path class of both grades, the picture and the release record |
| `make check-own` | The own checks on the routed layout at 1.0 GHz, each also on a bad input |
| `make check-own-1200` | The checks whose figures follow the period, under the 1.2 GHz grade's constraints |
| `make timing-classes` | Worst setup at SS and hold at FF by path class |
| `make timing-classes-1200` | The same under the 1.2 GHz grade's constraints |
| `make unit-size` | Cells and registers by unit of the synthesized netlist |
| `make lanes-count` | Trial synthesis at 3, 4 and 5 lanes |

The whole flow from synthesis to the GDS takes about three minutes on 8
threads, and `make release` about 107 minutes in run 013, of
which each configuration's sign-off takes about 20 minutes and 36 GB of
memory, so the two run one after the other. The project needs the
machine's installed tools: the `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/`
holds every result and is never committed.
