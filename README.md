# Ormskirk-MCE, release 1.0.1

Ormskirk-MCE (`mce`) is the major-cycle engine of a radio imaging
accelerator: one flat ASAP7 hard block at 1.0 GHz with 18 SRAM macros. For
every calibrated visibility it predicts the sample from a 64 x 32 model tile
through an 8 x 8 separable kernel (gather), sends out the residual, and adds
the weighted residual into a 64 x 32 residual tile (scatter). Sixteen banks,
interleaved on the low bits of the tile coordinates, are shared by both units
through one scheduled crossbar. With four multiply lanes per unit the engine
takes one visibility every 16 cycles.

![Layout](doc/images/layout.png)

The routed layout of the release run 011, drawn by `make image`. The sixteen
banks and the two kernel tables stand in bands against the west and east
edges, with the lanes and the crossbar between them.

## Release 1.0.1

Release 1.0.1 is commit fb03d95. It changes no RTL. The release run 011
(`make release` from a clean checkout with an empty build folder, record in
[runs/011-release-1.0.1.rst](runs/011-release-1.0.1.rst)) built every result
from that commit and gave:

- SIGNOFF PASS under the release bars of the sign-off command, with every
  check run in both modes at the slow, typical and fast corners, the five
  committed views equal to the rebuilt ones and the figures within 2% of
  [runs/signoff.csv](runs/signoff.csv);
- the final netlist proved equivalent to the RTL with no allowance for x;
- all seven own checks passed, each refused its bad input, and the
  equivalence job refused a bad netlist.

The block is **signed off** at the specification's targets with the outline
and pin edges unchanged since RTL freeze (doc/spec.rst, section 11).
[tb/pending](tb/pending) is empty. The commits after fb03d95 change
only documents and CI.

### Changes since release 1.0

- The testbench holds at any core period with `reg_clk` asynchronous to
  `clk`. It measures the clock edges that it drives, judges the register
  refusal window after a core reset exactly at any phase, and has a run in
  which `reg_clk` drifts against `clk`. Its twelve runs, `cold_start` and
  `phases` among them, are the sign-off command's runs, and pass at 1.0 and
  0.833 ns, with the same mutant and coverage figures at both and the
  gate-level runs passing at both (runs 011a and 011d).
- Hold at the data inputs is repaired with ideal input edges from the clock
  tree on, and hold repair no longer pads endpoints that meet its margin.
  The post-route ECO stage now adds 1 buffer and resizes 1 cell, where it
  added 835 and resized 220.
- The hand-off has shift-mode timing models at SS and FF, compared with
  their rebuild by sign-off and read back by the views check.
- One definition of the farthest bank (the longest read to its lane's
  registers), every bank's read cycles and slack in the floorplan record,
  and the bank with the least slack deciding.
- The equivalence verdict is read in `tools/`, and the release record
  labels the expected failures of the bad inputs and ends with its own
  verdict.
- The 1.2 GHz speed grade has its configuration
  ([signoff/mce_1200.toml](signoff/mce_1200.toml)) and a study of the 1.0
  layout at 833 ps ([runs/010-grade-study.rst](runs/010-grade-study.rst)).

## Targets

Each figure comes from the release run 011 at commit fb03d95.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | setup slack >= 0 | +34.1 ps | sign-off |
| Hold at FF | slack >= 0 | +16.1 ps | sign-off |
| Hold at FF, ideal input edges | slack >= 0 | +13.5 ps (register port) | views check |
| Uncertainty | 30 ps setup, 10 ps hold | in the SDC, sdc check passes | sign-off |
| Port delays | 400 / 550 / 5000 ps | in the SDC, sdc check passes | sign-off |
| Modes | func and shift | both timed at SS, TT and FF | sign-off |
| Throughput | 16 cycles a visibility | 16.000 | bench workload |
| Outline | 2:1 at 52% starting utilization, fixed at freeze | die 300.888 x 153.360 um (46,144.2 um2), core 296.568 x 149.040 um, starting at 51.75% | sign-off goal |
| Pin edges and layers | tile south, vis north, rest west; signals M1-M7, power M8-M9 | all 785 pins on their edge and layer | views check, sign-off |
| Static IR drop | 2.5% a rail | 0.68% (VDD) | sign-off |
| Power | reported | 85.1 mW at TT, of which the macros 67.9 | sign-off |
| SLVT share | at most 25% of cells | 5.80% of 80,395 cells | own check |
| Bank latency | at most 5 cycles from the farthest bank | 4 cycles at every bank; least slack bank 11 at +351.7 ps, farthest bank 6 (374.1 um read) at +484.4 ps | own check |
| Idle power | at most 15% of full load | 6.84% | own check |
| Cells | about 50,000 | 65,045 standard cells and 18 macros after synthesis | `make unit-size` |

The cell count is above the estimate because of the four multiply lanes of
each unit, which hold 38,215 cells, and because every register of the cell
library has only an inverted output: 7,581 inverters and 1,465 inferred clock
gates come with the registers. The table by unit is in doc/spec.rst,
section 1.1. At three lanes synthesis gave 61,106 cells for 22 cycles a
visibility instead of 16 (runs/001-lanes-trial.rst).

The worst setup path at SS is a gather lane's partial product. The timing
record by path class is in the release record.

## The 1.2 GHz grade

The grade runs `clk` at 833 ps with the same engine, outline, pins and port
delays. Its configuration passes the lock, design and bench checks. It has
no layout of its own: the 1.0.1 layout timed at 833 ps reads -132.9 ps of
setup at SS (1,712 endpoints), and every path class moves by exactly 167 ps.
The gather partial product, the scatter loop's add and four ports on
`tile_out_ready`, `vis_in_data`, `vis_in_valid` and `vis_out_ready` miss.
What each would need is in runs/010-grade-study.rst, section 5. No RTL was
changed for it.

## Open items and limitations

Nothing is open against the targets. These limitations stay, each for the
reason given:

- Four mutants of the RTL survive the bench (27 of 30 mutants and 19 of 20
  control mutants are caught). Three are equivalent at the ports: the
  crossbar's clock enable held on, the tile stage's `tile_access` term, and
  extra reads of bank 10 when no requester uses it. The fourth
  (`u_subtract.clipped` inverted) changes `vis_out_data` only while
  `vis_out_valid` is low, which the interface specification leaves
  undefined. The reasoning is in runs/007-rtl-freeze.rst. The sign-off
  command runs its mutants without the RTL's assertions, one of which catches
  the bank 10 mutant.
- The bench tests the one open register edge after a core reset where the
  reset's edge and the register edge coincide exactly. The simulator then
  always refused, so a bench error that allowed the edge 1 ps late would
  not be seen. An access that the core answered just before a reset acted
  is not hit by any run.
- The macros have a typical-only timing view, so timing, power and IR drop
  through them are estimates, with a 10% derate on their delays.
- Sign-off reports 97.7% utilization, because it divides the cell, tap and
  macro area by the area of the placement rows, which leaves out the macros'
  own area. Over the whole core the utilization is about 57% at the end.
- The timing models carry no arc for the bounds between `clk` and
  `reg_clk`, which lie inside the block, and the reset inputs' model arcs
  include the synchronizers' clock insertion delay, so the chip top cannot
  use them as a check (doc/integration.rst). `scan_en` and `test_mode` are
  held by case analysis in both modes, so no mode times them as data.
- The ECO stage no longer pads hold endpoints that meet its margin, and
  sign-off times no coupling. The ECO stage extracts with one RC corner for
  SS and FF.
- On the 1.0.1 layout the visibility inputs keep +52.6 ps of setup at SS
  and the scatter loop's add +57.9 ps, against +96.3 and +108.4 ps in
  release 1.0, because the hold repair with ideal input edges puts buffers
  on the input paths and the route stage's setup repair had nothing to mend
  (runs/011-release-1.0.1.rst, section 1). Both meet 1.0 GHz, and both miss
  at 833 ps.
- The shift constraints bound the crossings to 1000 ps, the 1.0 GHz core
  period, and the 1.2 GHz configuration reads them too.

## Sign-off excerpts

The next lines are excerpts of the sign-off report of the release run 011.

```
PASS  lock         2 of 2 items passed, 0 s
PASS  rebuilt      5 of 5 items passed, 2 s
PASS  slack        36 of 36 items passed, 256 s
PASS  rtl          7 of 7 items passed, 507 s
PASS  routing      6 of 6 items passed, 803 s
PASS  clocks       16 of 16 items passed, 810 s
PASS  ir           2 of 2 items passed, 912 s
PASS  drc          3 of 3 items passed, 1130 s
PASS  mutants      2 of 2 items passed, 1173 s
PASS  goals        3 of 3 items passed, 0 s
PASS  record       22 of 22 items passed, 0 s
SIGNOFF PASS mce: 30 passed; not applicable: frozen, antenna, levels, faults
```

## Documents

| Document | Content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, resets and ordering rules |
| [doc/spec.rst](doc/spec.rst) | Block specification: size, pipeline, bank schedule, clocking, power, floorplan, budgets, test |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration: views, pins, power, clocks, resets, floorplan record |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, fixes and the runs that cover them |
| [model/README.rst](model/README.rst) | Protocol models of the bank protocol and the scatter pipeline |
| [runs/README.rst](runs/README.rst) | Table of runs and their records |
| [views/](views/) | Committed LEF abstract and Liberty models, written by `make views` |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
twelve testbench runs at 1.0 and at 0.833 ns, the sign-off command's lock,
design, bench, mutant and coverage checks, its bench check of the 1.2 GHz
configuration, the flow through global placement and scan stitching,
the equivalence check of that netlist against the RTL, the early sign-off on
the placed layout, the floorplan check, the unit size table and the
refusals of the release record and the size table, and ends with a line
`N passed, M failed`.

| Command | Result |
|---|---|
| `make bench` | The twelve testbench runs on the simulator at both core periods |
| `make model` | The protocol models (needs the `rumur` package; outside CI) |
| `make` | Synthesis and layout through placement repair |
| `make final` | Clock tree, routing, ECO, finish and the merged GDS |
| `make views` | Hand-off views under `build/views/`; `make views-copy` updates `views/` |
| `make signoff` | Layout, views, the full sign-off run with `--record`, the final equivalence and the own checks |
| `make release` | The same under the release bars, with the timing record by path class, the picture and the release record |
| `make check-own` | The own checks on the routed layout, each also on a bad input |
| `make timing-classes` | Worst setup at SS and hold at FF by path class |
| `make timing-classes-1200` | The same under the 1.2 GHz grade's constraints |
| `make unit-size` | Cells and registers by unit of the synthesized netlist |
| `make lanes-count` | Trial synthesis at 3, 4 and 5 lanes |

The whole flow from synthesis to the GDS takes about three minutes on 8
threads, and `make release` about an hour (63 minutes in run 011), of
which sign-off takes 20 minutes and about 36 GB of memory. The project needs the machine's installed
tools: the `signoff` command, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` holds
every result and is never committed.
