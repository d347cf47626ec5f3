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

The routed layout of run 007, drawn by `make image`. The sixteen banks and
the two kernel tables stand in bands against the west and east edges, with
the lanes and the crossbar between them.

## Status

The block is **signed off**: the full sign-off run 007 (`make signoff`, see
[runs/](runs/README.rst)) gave SIGNOFF PASS in both modes at the slow, typical
and fast corners on the routed layout, and the project's own checks passed.
That layout is built by commit 6544b5a. No later commit changes the flow's
settings, and a rebuild at the freeze commit 525b51e gave the same DEF. Later
RTL commits change the unload buffer's read (c6410b9) and make each assertion
wait for the first reset of its clock domain (c590258), which leaves the
synthesized netlist identical (65,063 cells and 14,979 registers in
`make synth` before and after it). RTL freeze is declared, and the outline is
fixed (doc/spec.rst, section 11).

Closed: the RTL and its fifteen-run testbench (all pass, with coverage and
mutants in CI), the protocol models, the flow to a routed GDS, the hand-off
views (`make views`), the full sign-off, and the project's own checks of scan
shift, reset four-state outputs, idle ratio, SLVT share, clock trees and the
bank read path. [signoff/pending](signoff/pending) is empty.

Open, and listed here as weaknesses rather than misses:

- The mutant check passed in run 007 with five survivors (90% of all
  mutants and of control mutants caught). The bench then gained a reset_core
  step that catches one of them (commit a7d7136), and CI's mutant check now
  catches 27 of 30 mutants (90%) and 19 of 20 control mutants (95%), with one
  more of each proved equivalent by the check. The same four survive on the
  current RTL and bench. Three are argued equivalent at the ports (the
  crossbar's clock enable held on, the tile stage's `tile_access` term, and
  extra reads of bank 10 when it is free). Run beside the real RTL through
  the bench runs, phases included, none changed any output, and the
  reasoning is in runs/007-rtl-freeze.rst. The fourth (`u_subtract.clipped`
  inverted) changes only `vis_out_data` while `vis_out_valid` is low, which
  the interface specification leaves undefined, so no test from the
  specification can catch it.
- The equivalence job lets an X of the reference take any value, because the
  RTL can read past the end of the 5-entry unload buffer (`rtl/mce_tile.sv`,
  the read of `buffer[buffer_head]`) where the head never goes.
- Sign-off measures its core between the macro bands and reports 97%
  utilization; the layout's measure over the whole core is 57% at the end.
- Timing, power and IR drop through the macros rest on their typical-only
  view, so those figures are estimates.

## Targets

Each figure comes from run 007 on the layout of commit 6544b5a. The bench
figures come from the same run's bench check.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | setup slack >= 0 | +26.0 ps | sign-off 007 |
| Hold at FF | slack >= 0 | +8.4 ps | sign-off 007 |
| Uncertainty | 30 ps setup, 10 ps hold | in the SDC, sdc check passes | sign-off 007 |
| Port delays | 400 / 550 / 5000 ps | in the SDC, sdc check passes | sign-off 007 |
| Modes | func and shift | both timed at SS, TT and FF | sign-off 007 |
| Throughput | 16 cycles a visibility | 16.000 | bench workload |
| Outline | 2:1 at 52% starting utilization, fixed at freeze | core 296.568 x 149.040 um at 51.74%, die 300.888 x 153.360 um (46,144 um2) | synthesis 007 |
| Pin edges and layers | tile south, vis north, rest west; signals M1-M7, power M8-M9 | floorplan check and routing check pass | CI, sign-off 007 |
| Static IR drop | 2.5% a rail | 0.83% (VDD), 0.50% (VSS) | sign-off 007 |
| SLVT share | at most 25% of cells | 8.71% | own check 007 |
| Bank latency | at most 5 cycles | 4 cycles, farthest bank +590 ps | own check 007 |
| Idle power | at most 15% of full load | 7.78% (2.47 / 31.74 mW) | own check 007 |
| Cells | about 50,000 | 64,913 after synthesis at 4 lanes | synthesis 007 |

The cell count is above the planned 50,000 because four lanes were kept: at
three lanes synthesis gave 61,106 cells for 22 cycles a visibility instead of
16 (runs/001-lanes-trial.rst).

The next lines are excerpts of the sign-off report of run 007.

```
PASS  slack        36 of 36 items passed, 403 s
PASS  clocks       16 of 16 items passed, 1072 s
PASS  routing      6 of 6 items passed, 898 s
PASS  ir           2 of 2 items passed, 919 s
PASS  drc          3 of 3 items passed, 1229 s
PASS  lvs          7 of 7 items passed, 314 s
PASS  rtl          7 of 7 items passed, 571 s
PASS  equiv        6 of 6 items passed, 279 s
PASS  mutants      2 of 2 items passed, 1278 s
SIGNOFF PASS mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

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
fifteen testbench runs, the sign-off command's lock, design, bench, mutant
and coverage checks, the flow through global placement and scan stitching,
the equivalence check of that netlist against the RTL, the early sign-off on
the placed layout, and the floorplan check, and ends with a line
`N passed, M failed`.

| Command | Result |
|---|---|
| `make bench` | The fifteen testbench runs on the simulator |
| `make model` | The protocol models (needs the `rumur` package; outside CI) |
| `make` | Synthesis and layout through placement repair |
| `make final` | Clock tree, routing, finish and the merged GDS |
| `make views` | Hand-off views under `build/views/` |
| `make signoff` | Layout, views, the full sign-off run and the own checks |
| `make check-own` | The own checks on the routed layout, each also on a bad input |
| `make lanes-count` | Trial synthesis at 3, 4 and 5 lanes |

The project needs the machine's installed tools: the `signoff` command, which
is the project's sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with
OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`). `build/` holds every result and is never committed.
