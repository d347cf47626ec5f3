# Ormskirk-MCE, release 1.2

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

The routed layout of release 1.2 from the release run 014c, drawn by `make
eco-image`. The sixteen banks and the two kernel tables stand in bands
against the west and east edges, with the lanes and the crossbar between
them. The ECO's 44 cells are too small to see at this scale.

## Release 1.2

Release 1.2 adds a sticky status bit that tells the host when the scatter
accumulation limited a residual-tile cell: STATUS[3] `ACC_SAT`, cleared by
writing CTRL[3] `CLEAR_SAT` (0x9 while held). The ID register reads version
2 (0x4D430204). The change is an ECO on the release 1.1 routed database, so
the outline, pins, placement, clock trees and power grid of release 1.1
stay, and the chip top changes no constraint (doc/integration.rst, section
13).

- The RTL, testbench and reference model changes are patches in
  [eco/acc_sat](eco/acc_sat), applied by `make eco-sources` to copies under
  `build/eco/src`. The release 1.1 sources are unchanged, and `make final`
  still builds the release 1.1 database (final DEF MD5
  89c6933a6cc346ae119972d04ad6a800, as in run 013).
- The ECO stage, [eco/acc_sat/eco.tcl](eco/acc_sat/eco.tcl), adds a flag
  register beside each scatter lane, the status register on the
  free-running clock, the register decode and three response gates, and a
  buffer on each new scan link: 44 cells, placed in free sites with every
  release 1.1 cell in place, stitched into the chains, and routed
  incrementally. The adders' overflow has no named net, so
  [eco/acc_sat/find_taps.py](eco/acc_sat/find_taps.py) finds it by
  simulating each part's input cone (doc/spec.rst, section 12).
- The design review's rows E1 to E9 cover the change
  (doc/design_review.rst, section 2), and the patched bench adds a directed
  saturation run (joined to the bypass run) to the twelve.

The release run 014c (`make release` from a clean checkout of commit
034a687 with an empty build folder, record in
[runs/014-release-record.txt](runs/014-release-record.txt)) built both
databases from that commit and gave:

- SIGNOFF PASS under the release bars for all four configurations:
  [signoff/mce.toml](signoff/mce.toml) (1000 ps) and
  [signoff/mce_1200.toml](signoff/mce_1200.toml) (833 ps) on the release
  1.1 database, and [signoff/mce_eco.toml](signoff/mce_eco.toml) (1000 ps)
  and [signoff/mce_1200_eco.toml](signoff/mce_1200_eco.toml) (833 ps) on
  the ECO database, each with every check run in both modes at the slow,
  typical and fast corners, the committed views of its own database equal
  to the rebuilt ones, and the figures within 2% of
  [runs/signoff.csv](runs/signoff.csv); the ECO configurations also passed
  their frozen check (7 of 7) and their goals (8 of 8);
- the release 1.1 final netlist proved equivalent to the release 1.1 RTL,
  and the ECO's netlist to the patched RTL, with no allowance for x;
- all own checks passed: 15 of 15 at 1.0 GHz and 6 of 6 at 1.2 GHz on the
  release 1.1 database, where each check also refused its bad input, and 7
  of 7 at each period on the ECO database (scan shift at the new chain
  lengths, four-state outputs, idle ratio from the patched bench, SLVT
  share, clock trees, every bank's read and the views read back).

Both grades of release 1.2 are **signed off** at the specification's
targets. [tb/pending](tb/pending) is empty. The commits after 034a687
change only documents, the picture and the record.

The ECO's frozen figures against its goals, from sign-off of both ECO
configurations (run 014c):

| Figure | Goal | Measured |
|---|---|---|
| Ports, pins, pin order, outline, placement | unchanged | unchanged |
| Clock tree | unchanged but for the five new sinks | unchanged but for the five new sinks |
| Cells added | 44 (the ECO's plan) | 44 |
| Cells removed, moved, resized | 0 | 0, 0, 0 |
| Nets rerouted | at most 126 (trial 105 with 20% margin) | 105 |

## Targets

Each figure comes from the release run 014c and is the ECO database's.
Figures that don't depend on the period are the same in both columns.

| Target | Limit | 1.0 GHz | 1.2 GHz | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | setup slack >= 0 | +67.4 ps (reset bound; +169.1 ps in `clk`) | +2.0 ps (`vis_out_ready`) | sign-off |
| Hold at FF | slack >= 0 | +9.7 ps | +9.7 ps | sign-off |
| Hold at FF, ideal input edges | slack >= 0 | +10.5 ps (`tile_in_data[28]`) | +10.5 ps | views check |
| Uncertainty | 30 ps setup, 10 ps hold | in the SDC, sdc check passes | the same | sign-off |
| Port delays | 400 / 550 / 5000 ps | in the SDC, sdc check passes | the same | sign-off |
| Modes | func and shift | both timed at SS, TT and FF | the same | sign-off |
| Port registers' clock | within 5% of the period of the mean | 15.1 ps | 15.1 ps (limit 41.7) | sign-off |
| Throughput | 16 cycles a visibility | 16.000 | 16.000 | bench workload |
| Outline | 2:1 at 52% starting utilization, fixed at freeze | die 300.888 x 153.360 um (46,144.2 um2), core 296.568 x 149.040 um, starting at 52.27% | the same | sign-off goal, frozen |
| Pin edges and layers | tile south, vis north, rest west; signals M1-M7, power M8-M9 | all 785 pins on their edge and layer | the same | views check, sign-off |
| Static IR drop | 2.5% a rail, 2.5 / 3.0 mW a macro | 0.74% (VDD) | 0.79% (VDD) | sign-off |
| Power | reported | 85.5 mW at TT | 97.5 mW at TT | sign-off |
| SLVT share | at most 25% of cells | 10.44% of 78,558 cells | the same | own check |
| Bank latency | at most 5 cycles from the farthest bank | 4 cycles at every bank; least slack bank 13 at +449.1 ps, farthest bank 6 (359.3 um read) at +467.1 ps | 4 cycles; bank 13 at +282.1 ps, bank 6 at +300.1 ps | own check |
| Idle power | at most 15% of full load | 7.64% | 7.13% | own check |
| Mutants | at least 85%, control 70% | 93.3%, 95% | 93.3%, 95% | sign-off |
| Coverage | at least 90% | 99.77% of lines, 99.73% of branches | the same | sign-off |
| Cells | about 50,000 | 67,641 standard cells and 18 macros after synthesis of the release 1.1 RTL, and the ECO's 44 | the same | `make unit-size`, ECO record |

At 1.0 GHz the worst setup path is the reset's bound of 500 ps from the
mean clock arrival, which does not follow the period. The cell count is
above the estimate because of the four multiply lanes of each unit, which
hold 40,719 cells, and because every register of the cell library has only
an inverted output: 7,394 inverters and 1,465 inferred clock gates come
with the registers. The table by unit is in doc/spec.rst, section 1.1. At
three lanes synthesis gave 61,106 cells for 22 cycles a visibility instead
of 16 (runs/001-lanes-trial.rst).

The timing record by path class of both grades, before and after the ECO,
is in [runs/014-release-1.2.rst](runs/014-release-1.2.rst).

## Open items and limitations

Nothing is open against the targets of either grade, for release 1.1 or
release 1.2. These limitations stay, each for the reason given:

- The 1.2 GHz grade of release 1.2 meets its clock by +2.0 ps at SS, on
  `vis_out_ready` into the visibility output register, whose path holds two
  hold buffers (53 ps at SS). In release 1.1 it had +4.0 ps. The path and
  its capture clock are unchanged, but the mean clock arrival that the port
  delays count from moved from 357.0 to 359.1 ps with the ECO's five new
  sinks, so every input lost 2.0 ps and every output gained it.
- The adders' overflow taps are found by simulation of the release 1.1
  netlist (4,096 biased vectors a part), and proved only by the equivalence
  check of the ECO's netlist against the patched RTL. On a bad copy of the
  netlist that check ended with no answer after 16 minutes, which fails
  it, not with the verdict not equivalent; that bad input is not part of
  the release.
- A clear that wins over a lane flag arriving in the same cycle can't be
  told from the ports from a correct clear that acts a cycle later, so the
  bench checks instead that no add taken after the clear's acknowledge is
  lost.
- The ECO's repair of its new paths runs only where one misses, and did not
  run; it was forced once on a scratch copy, where it changed nothing. The
  nets-rerouted goal rests on one trial.
- Hold is +9.7 ps at FF in both releases, since the hold repair before
  routing keeps 5 ps in hand and the ECO stage of the flow repairs the rest
  to its margin of 10 ps. The ECO's new paths hold by +15.9 ps or more on
  the flow's extraction.
- Three mutants survive the patched bench (28 of 30 mutants and 19 of 20
  control mutants are caught, at both periods), none in the new logic. Two
  are equivalent at the ports (the crossbar's clock enable held on, and
  extra reads of bank 10 when no requester uses it), and the third
  (`u_subtract.clipped` inverted) changes `vis_out_data` only while
  `vis_out_valid` is low, which the interface specification leaves
  undefined (runs/007-rtl-freeze.rst). Release 1.1's bench leaves four.
- The bench tests the one open register edge after a core reset where the
  reset's edge and the register edge coincide exactly. The simulator then
  always refused, so a bench error that allowed the edge 1 ps late would
  not be seen. An access that the core answered just before a reset acted,
  and a request whose earlier edge coincides with the reset's entry, are
  not hit by any run. The release 1.1 bench is locked.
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
- Sign-off times no coupling, and both ECO stages extract with one RC
  corner for SS and FF.
- The release record reads a configuration that is OPEN, not signed off,
  where rows of its own stand in `tb/pending`; that branch has no bad input
  of its own, since no such row stands. The own checks' bad inputs run on
  the release 1.1 database, with the same scripts that judge the ECO's.
- The read distance of a bank is the Manhattan distance from its macro's
  centre to its lane's registers, a stand-in for the routed wire.

## Sign-off excerpts

From [runs/014-release-record.txt](runs/014-release-record.txt), written
by `make release` in run 014c. The ECO configuration at 1.0 GHz:

```
PASS  frozen       7 of 7 items passed, 236 s
PASS  slack        36 of 36 items passed, 278 s
PASS  lvs          7 of 7 items passed, 331 s
PASS  ir           2 of 2 items passed, 874 s
PASS  drc          3 of 3 items passed, 1071 s
PASS  goals        8 of 8 items passed, 0 s
  setup_slack_ns                     0.0674
  hold_slack_ns                      0.009713
  cells_added                        44
  cells_moved                        0
  nets_rerouted                      105
```

The ECO configuration at 1.2 GHz, and the ECO stage's own record:

```
PASS  slack        36 of 36 items passed, 262 s
PASS  drc          3 of 3 items passed, 1078 s
  setup_slack_ns                     0.002046
  hold_slack_ns                      0.009713

ECO stage of release 1.2 on the release 1.1 layout
                                 before      after
  setup slack, SS (ps)              6.3        6.2
  hold slack, FF (ps)              10.0       10.0
  cells added: 44
  nets routed again: 98
  new paths: setup 16.1 ps, hold 15.9 ps
RELEASE PASS
```

## Release 1.1

Release 1.1 is commit 07a508c, signed off in run 013
([runs/013-release-1.1.rst](runs/013-release-1.1.rst)): both grades on one
layout built for 833 ps, with its views in [views/](views/). Its
configurations, [signoff/mce.toml](signoff/mce.toml) and
[signoff/mce_1200.toml](signoff/mce_1200.toml), still judge the release 1.1
database at every release.

## Documents

| Document | Content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, resets and ordering rules |
| [doc/spec.rst](doc/spec.rst) | Block specification: size, pipeline, bank schedule, clocking, power, floorplan, budgets, test |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration: views, pins, power, clocks, resets, floorplan record, the 1.2 GHz grade, release 1.2 |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, fixes and the runs that cover them |
| [model/README.rst](model/README.rst) | Protocol models of the bank protocol and the scatter pipeline |
| [runs/README.rst](runs/README.rst) | Table of runs and their records |
| [views/](views/) | Committed LEF abstract and Liberty models of release 1.1, written by `make views`, and of release 1.2 under `views/eco/`, written by `make eco-views` |
| [eco/acc_sat](eco/acc_sat) | The release 1.2 ECO: patches, overflow tap search and the ECO stage |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
twelve testbench runs at 1.0 and at 0.833 ns, the sign-off command's lock,
design, bench, mutant and coverage checks, its bench check of the 1.2 GHz
configuration, the patched bench on the patched RTL at both periods with
the bench checks of both ECO configurations, the flow through global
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
| `make signoff` | Layout, views, the full sign-off of both configurations with `--record`, the final equivalence and the own checks at both periods, then the same for the ECO's two configurations |
| `make release` | The same under the release bars, with the timing record by path class of both grades of both databases, the pictures and the release record |
| `make eco-sources` | The ECO's patches applied to copies under `build/eco/src` |
| `make eco-bench` | The patched bench on the patched RTL at both core periods |
| `make eco` | The ECO on the release 1.1 database, its GDS and views, and the patched RTL's own synthesis |
| `make eco-equivalence` | The ECO's netlist against the patched RTL |
| `make check-own-eco`, `check-own-1200-eco` | The own checks on the ECO's database at both periods |
| `make timing-classes-eco`, `timing-classes-1200-eco` | Timing by path class on the ECO's database |
| `make check-own` | The own checks on the routed layout at 1.0 GHz, each also on a bad input |
| `make check-own-1200` | The checks whose figures follow the period, under the 1.2 GHz grade's constraints |
| `make timing-classes` | Worst setup at SS and hold at FF by path class |
| `make timing-classes-1200` | The same under the 1.2 GHz grade's constraints |
| `make unit-size` | Cells and registers by unit of the synthesized netlist |
| `make lanes-count` | Trial synthesis at 3, 4 and 5 lanes |

The whole flow from synthesis to the GDS takes about three minutes on 8
threads, and the ECO stage about 12 seconds. `make release` took
2 hours 57 minutes in run 014c, of which each of the four configurations'
sign-off takes about 18 minutes and up to 36 GB of memory, so they run one after
the other. The project needs the
machine's installed tools: the `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/`
holds every result and is never committed.
