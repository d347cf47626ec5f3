# Ormskirk-MCE

Ormskirk-MCE (`mce`) is the major-cycle engine of a radio imaging
accelerator: one flat ASAP7 block at 1.0 GHz with 18 SRAM macros. For every
calibrated visibility it predicts the sample from a 64 x 32 model tile through
an 8 x 8 separable kernel (gather), sends out the residual, and adds the
weighted residual into a 64 x 32 residual tile (scatter). Sixteen banks,
interleaved on the low bits of the tile coordinates, are shared by both units
through one scheduled crossbar. With four multiply lanes per unit the engine
takes one visibility every 16 cycles.

![Layout](doc/images/layout.png)

## Status

The block is **not signed off**. The last full sign-off run (run 006 in
[runs/](runs/README.rst), on the routed layout of commit 8ab8edc) passed every
timing, layout, DRC, LVS, power and IR check in both modes, and failed one
item, `rtl:registers`: 768 of the gather unit's `half_sum` register bits are
not paired with the RTL in next state, while the equivalence check proves the
same netlist. It stands in [signoff/pending](signoff/pending).

Closed: the RTL and its twelve-run testbench (all pass, mutants and coverage
pass), the protocol models, the flow to a routed GDS, and the project's own
checks of scan shift, idle ratio, SLVT share, clock trees and the bank read
path. Open: the `rtl:registers` item; the hand-off views (`make views` is
written but has not been run); the four-state reset check, which has not been
rerun since the reset fixes of commit f467ca0; RTL freeze, which is not yet
declared.

## Targets

Each figure comes from the run named beside it; runs 001 and 002 are from
commit 07324cc and run 006 from commit 8ab8edc.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | setup slack >= 0 | +30.3 ps | sign-off 006 |
| Hold at FF | slack >= 0 | +3.9 ps | sign-off 006 |
| Uncertainty | 30 ps setup, 10 ps hold | in the SDC, sdc check passes | sign-off 006 |
| Port delays | 400 / 550 / 5000 ps | in the SDC, sdc check passes | sign-off 006 |
| Modes | func and shift | both timed at SS and FF | sign-off 006 |
| Throughput | 16 cycles a visibility | 16.000 | bench workload |
| Outline | 2:1 at 52% starting utilization | 296.784 x 149.040 um core, 51.79% | placement 002 |
| Pin edges and layers | tile south, vis north, rest west; signals M1-M7, power M8-M9 | floorplan check passes | CI |
| Static IR drop | 2.5% a rail | 0.84% | sign-off 006 |
| SLVT share | at most 25% of cells | 5.22% | own check on run 006 |
| Bank latency | at most 5 cycles | 4 cycles, worst bank slack +602 ps | own check on run 006 |
| Idle power | at most 15% of full load | 6.63% (2.04 / 30.72 mW) | own check on run 006 |
| Cells | about 50,000 | 65,213 after synthesis | trial 001 |

Timing through the macros rests on their typical-only view with a 10% derate,
so those figures are estimates.

## Documents

| Document | Content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, resets and ordering rules |
| [doc/spec.rst](doc/spec.rst) | Block specification: pipeline, bank schedule, clocking, power, floorplan, budgets, test |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, fixes and the runs that cover them |
| [model/README.rst](model/README.rst) | Protocol models of the bank protocol and the scatter pipeline |
| [runs/README.rst](runs/README.rst) | Table of runs and their records |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
sign-off command's lock, design, bench and mutant checks, the flow through
global placement and scan stitching, the equivalence check of that netlist
against the RTL, the early sign-off on the placed layout, and the floorplan
check, and ends with a line `N passed, M failed`.

| Command | Result |
|---|---|
| `make bench` | The twelve testbench runs on the simulator |
| `make model` | The protocol models (needs the `rumur` package; outside CI) |
| `make` | Synthesis and layout through placement repair |
| `make final` | Clock tree, routing, finish and the merged GDS |
| `make views` | Hand-off views under `build/views/` |
| `make signoff` | The full sign-off run |
| `make lanes-count` | Trial synthesis at 3, 4 and 5 lanes |

The project needs the machine's installed tools: the `signoff` command, which
is the project's sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with
OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`). `build/` holds every result and is never committed.
