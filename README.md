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

## Status

The tree carries release 2.0 work. The sources (RTL, testbench, reference
model and the path classes of the timing record) now hold the function of
release 1.2: the accumulation status `ACC_SAT` (STATUS[3]), its clear
`CLEAR_SAT` (CTRL[3]) and the ID register's version 2 (0x4D430204), as the
interface specification, sections 4.4 and 6.2, defines them. Release 2.0 is
a new layout of these sources by the same flow, with spare cells for later
metal-only changes. Its layout is not yet built and **not yet signed off**;
`make final` at this commit builds a new layout of the merged RTL, whose
committed views in [views/](views/) are still those of release 1.1.

The last signed-off release is 1.2. It made the same change as an ECO on
the release 1.1 routed database, and is built from its release commit
034a687 (`make release` there, run 014c,
[runs/014-release-1.2.rst](runs/014-release-1.2.rst)). A commit is judged
against the lock of its own time: the locked testbench and reference model
are now release 1.2's, so a sign-off of 034a687 or of an older commit needs
the bench and model that were locked when it was made.

The release 1.2 figures below come from run 014c at commit 034a687, on the
ECO database.

## Targets

Each figure comes from the release 1.2 run 014c at commit 034a687 and is
the ECO database's. Figures that don't depend on the period are the same in
both columns.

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

Release 2.0 is open: its layout, spare cells, sign-off and release run
are still to come. For release 1.2 (commit 034a687) nothing was open
against the targets of either grade. Its limitations, listed in full in
[runs/014-release-1.2.rst](runs/014-release-1.2.rst) and in the README of
that commit, were these:

- The 1.2 GHz grade met its clock by +2.0 ps at SS, on `vis_out_ready`
  into the visibility output register, whose path holds two hold buffers.
- Three mutants survived the bench (28 of 30 mutants and 19 of 20 control
  mutants caught, at both periods), none in the status logic. Two are
  equivalent at the ports (the crossbar's clock enable held on, and extra
  reads of bank 10 when no requester uses it), and the third
  (`u_subtract.clipped` inverted) changes `vis_out_data` only while
  `vis_out_valid` is low, which the interface specification leaves
  undefined (runs/007-rtl-freeze.rst).
- A clear that wins over a lane flag arriving in the same cycle can't be
  told from the ports from a correct clear that acts a cycle later, so the
  bench checks instead that no add taken after the clear's acknowledge is
  lost.
- The bench tests the one open register edge after a core reset where the
  reset's edge and the register edge coincide exactly. An access that the
  core answered just before a reset acted, and a request whose earlier edge
  coincides with the reset's entry, are not hit by any run.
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
- Sign-off times no coupling.
- The release record reads a configuration that is OPEN, not signed off,
  where rows of its own stand in `tb/pending`; that branch has no bad input
  of its own, since no such row stands.
- The read distance of a bank is the Manhattan distance from its macro's
  centre to its lane's registers, a stand-in for the routed wire.

## Release 1.1

Release 1.1 is commit 07a508c, signed off in run 013
([runs/013-release-1.1.rst](runs/013-release-1.1.rst)): both grades on one
layout built for 833 ps, with its views in [views/](views/).
[signoff/mce.toml](signoff/mce.toml) and
[signoff/mce_1200.toml](signoff/mce_1200.toml) now judge the layout of the
merged sources.

## Documents

| Document | Content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, resets and ordering rules |
| [doc/spec.rst](doc/spec.rst) | Block specification: size, pipeline, bank schedule, clocking, power, floorplan, budgets, test |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration: views, pins, power, clocks, resets, floorplan record, the 1.2 GHz grade, the accumulation status |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, fixes and the runs that cover them |
| [model/README.rst](model/README.rst) | Protocol models of the bank protocol and the scatter pipeline |
| [runs/README.rst](runs/README.rst) | Table of runs and their records |
| [views/](views/) | Committed LEF abstract and Liberty models of release 1.1, written by `make views` |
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
| `make check-own` | The own checks on the routed layout at 1.0 GHz, each also on a bad input |
| `make check-own-1200` | The checks whose figures follow the period, under the 1.2 GHz grade's constraints |
| `make timing-classes` | Worst setup at SS and hold at FF by path class |
| `make timing-classes-1200` | The same under the 1.2 GHz grade's constraints |
| `make unit-size` | Cells and registers by unit of the synthesized netlist |
| `make lanes-count` | Trial synthesis at 3, 4 and 5 lanes |

The whole flow from synthesis to the GDS takes about three minutes on 8
threads. `make release` took 2 hours 57 minutes in run 014c with four
configurations, of which each configuration's sign-off takes about 18
minutes and up to 36 GB of memory, so they run one after
the other. The project needs the
machine's installed tools: the `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/`
holds every result and is never committed.
