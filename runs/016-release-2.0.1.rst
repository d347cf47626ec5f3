.. ============================================================================
.. 016-release-2.0.1.rst  Release 2.0.1, the spare clock gates open
.. ============================================================================

===================
016 Release 2.0.1
===================

Release 2.0 (run 015) ended SIGNOFF OPEN at both grades on sign-off's
equivalence and constrained checks, both on the spare flops behind their
closed gates. Release 2.0.1 ties each spare gate's enable to its cluster's
TIEHI net (block specification, section 13; design review, section 4).
Nothing else in the RTL, bench, model, constraints, pins, outline, macro
placement, cluster sites or make-up changes. Run 016 covers the trial
layout and its sign-off (016a, sections 1 to 4) and the release run from a
clean clone (016b, sections 5 to 8). Release 2.0.1 is signed off at both
grades: ``make release`` from a clean clone of commit 3e79084 gave
SIGNOFF PASS under ``--release`` for ``mce`` and ``mce_1200``.

1 Trial layout (016a)
=====================

``make final views`` at commit 9c33d25's flow (the enables on TIEHI)
rebuilt the layout from the spare stage on, at 833 ps, in 3 min 28 s on 8
threads (synthesis kept from its stamp). Final DEF MD5
3eacfddb0153a241876dbb095fa18f52, against e494ca9f... for release 2.0.

What changed in the flow's own reports, against release 2.0's release run
(015d):

- The stitch stage found 0 gaps at spare flops (285 in release 2.0). The
  layout's timer clocks the spare flops through the open gates, so the
  tree and repair stages see them (design review, P1): the tree report
  names ``spare_port_flop_1`` as ``reg_clk``'s earliest sink (71.8 ps).
- After the tree stage the flow's worst hold read -56.0 ps at FF (+0.18 in
  015d); an own session on the tree stage's placement parasitics put the
  worst misses on input ports and scan links (``vis_in_data[81]`` into
  ``u_input.tail_data[81]`` at -57.0 ps), all of them repaired by the
  route and ECO stages.
- ECO stage: setup 6.3 -> 10.0 ps, hold -1.7 -> 10.0 ps on the flow's
  extraction at 833 ps (015d: 9.1 -> 3.9, -1.3 -> 9.9); 218 cells added,
  62 resized, 47 hold buffers on setup paths swapped to SLVT. After the
  finish stage: setup +9.89 ps, hold +10.15 ps.
- The abstract ``views/mce.lef`` is byte for byte release 2.0's (and so
  release 1.2's). The four Liberty models differ and were committed
  (d896f6f).

2 Sign-off on the trial layout
==============================

Each group ran on its own ``--out`` as soon as the layout stood, at the
1.0 GHz grade:

::

    PASS  equiv        6 of 6 items passed, 58 s
    PASS  slack        36 of 36 items passed, 446 s
    PASS  corners      11 of 11 items passed, 446 s
    PASS  constrained  19 of 19 items passed, 1193 s
    PASS  clocks       16 of 16 items passed, 1193 s
    PASS  exceptions   3 of 3 items passed, 1193 s
    PASS  sdc          21 of 21 items passed, 1194 s
    figures: period_ns=1 setup_slack_ns=0.071201 hold_slack_ns=0.008966 timed_endpoints=66345 ...

Both checks that were open in release 2.0 pass with the gates open, so the
closed gate was their whole cause. Both notes said that nothing failed
under the pending rows, and the rows of ``tb/pending`` (``equiv``,
``constrained`` and the early runs' ``constrained`` at both grades) were
removed (d896f6f). The early sign-off of the placed layout
(``make signoff-early``) then passed with no row: lock, placement,
constrained, exceptions and sdc.

Timed endpoints rose from 65,999 to 66,345: the spare flops' pins and the
scan inputs behind them are now timed.

3 Own checks on the trial layout
================================

- ``make check-spares``: 56 of 56 clusters, 1,960 gate inputs tied, 896
  outputs open, 112 flops behind their gates, 56 gates open on their
  TIEHI, 0 enables moved, 112 of 112 spare flops on their chains, farthest
  register 21.0 um. Mapping: five gates serve one free flop each
  (``registers_b``, ``lane0_a``, ``lane1_a``, ``lane2_a``, ``lane3_b``),
  none a gated flop. ``check-spares-bad`` named all three planted faults,
  the enable of ``grid09``'s gate on its TIELO among them. The new rule for
  gated flops was seen to fail once on a scratch mapping (not committed)
  that asks the register block for one free flop and five flops each gated
  by an enable of its own: the four clusters in reach gave the free flop
  and three gated ones, one gate each, and the check failed with
  "registers is short of 1 flop, 1 flop" though four flops were unused.
- ``make check-clocks`` with the libraries read without the gates'
  conditional arcs: ``clk`` 15,021 sinks (110 spare flops), insertion
  delay 319.5 to 365.9 ps (mean 351.8), global skew 46.5 ps; ``reg_clk``
  93 sinks (2 spare flops), 132.1 to 137.4 ps (mean 134.5). Every bank
  within its window.
- ``make check-spare-timing``: SS setup met by 9,671.8 ps into and 9,691.4
  ps out of the spare flops (the shift period); FF hold met by +26.0 ps
  into and +17.8 ps out of them (015d: +16.2 and +4.8). Each link's hold
  less its cell's delay at FF: 112 of 112 links into a spare flop would
  meet without the cell (least +1.2 ps), 88 of 112 links out of one would
  (least -6.8 ps). The 224 cells stay (design review, P1).
  ``check-spare-timing-bad`` was refused as before.
- ``make views-check``: VIEWS PASS, 572 entries; every block session
  counts 15,114 register clock pins, the spare flops among them, and none
  without a rising edge.

4 Full sign-off of the trial layout
===================================

``signoff run signoff/mce.toml -j 8 --release`` on the trial layout, in
the project's place with the views of d896f6f committed, ended (23 min):

::

    PASS  equiv        6 of 6 items passed, 252 s
    PASS  constrained  19 of 19 items passed, 1048 s
    PASS  mutants      2 of 2 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 1379 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... cell_area_um2=12740 wire_length_um=6.1478e+05 power_mw=85.931 period_ns=1
             setup_slack_ns=0.071201 hold_slack_ns=0.008966 timed_endpoints=66345 ...
    SIGNOFF PASS mce: 30 passed; not applicable: frozen, antenna, levels, faults

Every group passed, the lock, the rebuilt views, coverage and mutants
under the release bars among them. The three mutant survivors are release
2.0's. Against release 2.0's release run: setup +71.2 ps (+72.0), hold
+9.0 ps (+8.2), power 85.9 mW (85.7), standard-cell area 12,740 um2
(12,782), wire 614,780 um (617,710). The ``record`` group compared these
figures with release 2.0's rows of ``runs/signoff.csv`` within its bounds;
the file was not renewed, since ``--record`` runs on its own and the
release run is to renew it.

``signoff run signoff/mce_1200.toml -j 8 --release`` on the same layout
then ended ``SIGNOFF PASS mce_1200: 30 passed; not applicable: frozen,
antenna, levels, faults``, with setup +7.1 ps (release 2.0: +4.1), hold
+9.0 ps (+8.2) and power 98.0 mW (97.7). Section 7 reads the path that
sets the 1.2 GHz setup figure.

Idle ratio (``make check-idle``, the workload at each grade's period on
the trial layout, the spare flops clocked), against release 2.0's release
run:

=====================================  ==============  ==============  ==============  ==============
Standard-cell power                    2.0, 1.0 GHz    016, 1.0 GHz    2.0, 1.2 GHz    016, 1.2 GHz
=====================================  ==============  ==============  ==============  ==============
Full load                              36.405 mW       36.362 mW       43.326 mW       43.285 mW
Idle                                   2.996 mW        3.174 mW        3.349 mW        3.576 mW
Idle ratio (limit 15%)                 8.23%           8.73%           7.73%           8.26%
=====================================  ==============  ==============  ==============  ==============

The spare flops' clock power is about 0.18 mW at idle at 1.0 GHz and 0.23
mW at 1.2 GHz, within the few hundred microwatts that the plan expected,
and both ratios stay under the 10% that it expected. The 1.2 GHz run used
``make check-idle`` with the grade's constraints and period
(``CHECK_SDC=constraints/mce_1200_func.sdc CHECK_PERIOD_NS=0.833``), as
``check-own-1200`` runs it.

5 Release run (016b)
====================

``make release`` ran from a clean clone of commit 3e79084 in the
project's place, with an empty build folder, on 8 threads, from 15:47 to
17:54 (2 h 6 min; largest process 11.8 GB). The flow rebuilt the layout
from synthesis on in 3.5 min (the merged GDS at 15:50, the views at
15:51) and gave the trial layout's final DEF, MD5
3eacfddb0153a241876dbb095fa18f52; the views it wrote equal the committed
ones byte for byte, and the picture equals ``doc/images/layout.png``.
``tb/pending`` is empty, so both configurations ran under the release
bars. The run's record is ``runs/016-release-record.txt``; its head:

::

    commit            3e790847721a9c1dcf418a5ef7a2b7c4ed44be1a (clean)
    sign-off mce      SIGNOFF PASS mce: 30 passed; not applicable: frozen, antenna, levels, faults (release bars)
    sign-off mce_1200 SIGNOFF PASS mce_1200: 30 passed; not applicable: frozen, antenna, levels, faults (release bars)
    equivalence       final layout: EQUIVALENCE PASS final netlist: equivalent to the RTL
    own mce           19 passed, 0 failed
    own mce_1200      8 passed, 0 failed
    RELEASE PASS

Every sign-off group passed at both grades, the lock, ``rebuilt``, the
bench on the synthesized and final netlists from four start states
(``gatesim``, 24 of 24), coverage and mutants under the release bars
among them; the figures equal the trial's of section 4 (setup +71.2 and
+7.1 ps, hold +9.0 ps, power 85.931 and 98.000 mW, 66,345 timed
endpoints). Static IR drop is 0.92% at 1.0 GHz and 0.99% at 1.2 GHz on
VDD (015d: 0.79% and 0.84%), both at a clock leaf buffer of the crossbar
gate's branch on the north edge. Sign-off's port register clock spread is
11.5 ps at most (FF, ``clk``), against a bar of 41.7 ps at 1.2 GHz.

The own checks at 1.0 GHz passed 19 of 19, each check and each bad input:
the scan shift simulation of the final netlist ran every chain at its
length, the spare flops included (7 chains of 2,143 or 2,144 flops on
``clk`` and one of 93 on ``reg_clk``, each unloaded as loaded); the
four-state run found every control output known from reset release on;
idle 8.73%; SLVT 9.49% of 80,514 logic cells (015d: 10.20% of 80,730);
every bank read in 4 cycles, least setup slack +444.7 ps at bank 11
(015d: +419.2 ps at bank 14); the clock tree, spares, spare timing and
views checks with the figures of section 3. The 1.2 GHz checks passed 8
of 8: idle 8.26%, every bank in 4 cycles with the least slack +277.7 ps at
bank 11 (015d: +252.2 ps at bank 14).

After the release run, ``signoff run signoff/mce.toml -j 8 --record`` and
then the same for ``signoff/mce_1200.toml`` ran on the release build, each
a run of its own, and renewed ``runs/signoff.csv`` (section 8).

6 Timing by path class
======================

``make timing-classes`` at 1000 ps (sign-off's SS and FF parasitics) and
``make timing-classes-1200`` at 833 ps, from the release run, against
release 2.0's release run 015d. Setup at SS, worst slack of each class
(ps):

==============  ==========  ==========  ======  ==========  ==========  ======
Class           015d 1000   016 1000    change  015d 833    016 833     change
==============  ==========  ==========  ======  ==========  ==========  ======
ports           72.02       71.56       -0.46   4.10        7.46        +3.36
crossings       792.69      790.67      -2.02   625.69      623.67      -2.02
clock_gates     303.09      289.91      -13.18  136.09      122.91      -13.18
bank_read       415.86      437.21      +21.35  248.86      270.21      +21.35
scatter_loop    209.24      203.08      -6.16   42.24       36.08       -6.16
status          458.75      406.04      -52.71  291.75      239.04      -52.71
crossbar        367.52      330.06      -37.46  200.52      163.06      -37.46
rest            184.36      185.71      +1.35   17.36       18.71       +1.35
==============  ==========  ==========  ======  ==========  ==========  ======

Hold at FF, the same at both periods (ps): ports 15.09 -> 12.34, clock
gates 56.30 -> 64.40, bank read 13.56 -> 15.73, scatter loop 12.32 ->
12.61, status 20.34 -> 19.51, crossbar 14.00 -> 16.44, rest 8.19 -> 8.97;
no class loses more than 5 ps of hold. No endpoint has negative slack in
either report.

Four classes lose more than 5 ps of setup. None of them changed in the
RTL or the constraints; the repair, tree and ECO stages ran again from the
spare stage on, now with the spare flops clocked (section 1), and built
other buffer trees and drive choices on paths far from the worst. Read
from each class's worst path in the two reports:

- status (-52.7 ps): the same path, a lane's ``saturated`` flop into
  ``u_config.saturated_status``. The repair put a second pair of
  inverters (``rebuffer5562``, ``rebuffer5563``, 95 ps) on the net, which
  the launch flop now drives as an x1 cell (95.7 ps against 136.1 ps for
  the x2 of 015d); the data path grew from 453.7 to 507.2 ps. The class
  keeps +239.0 ps at 833 ps.
- crossbar (-37.5 ps): another path, ``u_tile.running`` into bank 3's
  ``bank_valid``. It runs through the running flag's fan-out tree
  (``rebuffer4448`` BUFx5, ``rebuffer4474`` BUFx6f, 173 ps, both RVT), with
  the capture clock 46.6 ps ahead of the launch clock (40.0 in 015d on
  ``tile_request_row`` into bank 2).
- clock_gates (-13.2 ps): the same gate, ``u_crossbar_gate``'s enable from
  the in-flight table. One AND5 of the enable's decode stands on RVT
  (77.1 ps) where 015d had LVT (56.1 ps); the data path grew by 17.9 ps,
  and the gate's clock arrives 7.9 ps later, which gives some of it back.
- scatter_loop (-6.2 ps): another start, the lane select of the in-flight
  table (``u_scatter.u_inflight.g_lane[1].select``, an SLVT x4 flop)
  through a buffer pair and 21 cells into the same ``part_sum[23]``;
  the data path is 724.8 ps against 699.2, with less skew against it
  (-12.7 against -32.5 ps). At 833 ps the class keeps +36.1 ps.

The bank read class gains 21.4 ps (its worst bank is now bank 11), and
the ports class, which sets the 1.2 GHz figure, gains 3.4 ps.

Clock tree, mean arrival at SS in functional mode (sign-off's ``clocks``
figures): ``clk`` 336.4 ps (015d: 334.3), ``reg_clk`` 126.5 ps (142.2).
The own clock check, which now counts the spare flops: ``clk`` mean 351.8
ps over 15,021 sinks (015d: 349.1 over 14,911 without them), global skew
46.5 ps (34.4); ``reg_clk`` mean 134.5 ps over 93 sinks (151.0 over 91),
skew 5.2 ps (14.4). Which sink sets ``clk``'s earliest arrival (319.5 ps)
was not read.

7 The 1.2 GHz grade's worst path and ``hold14921``
==================================================

Sign-off's ``slack`` group names the 1.2 GHz grade's worst setup path at
SS in the new layout: ``vis_in_data[80]`` into ``u_input.tail_data[80]``,
+7.1 ps. An own OpenROAD session on the same layout, under
``constraints/mce_1200_func.sdc`` with the SS parasitics of the trial
layout's sign-off (section 4; the same final DEF), by ``report_checks``
(the session is not committed), gave +7.46 ps on the same path:

::

    364.36          ^ reference register's clock (u_crossbar.tile_read_data[65], late)
    550.00   914.36 v input external delay
      1.84   916.20 v vis_in_data[80] (in)
     20.69   936.89 v port_buffer_vis_in_data_80_12543/Y (BUFx2_ASAP7_75t_SL)
     28.31   965.19 v hold10396/Y (BUFx2_ASAP7_75t_R)
     28.20   993.40 v hold10397/Y (BUFx2_ASAP7_75t_R)
     28.07  1021.46 v hold10398/Y (BUFx2_ASAP7_75t_R)
     28.32  1049.78 v hold10399/Y (BUFx2_ASAP7_75t_R)
     39.30  1089.08 v hold10400/Y (BUFx4_ASAP7_75t_R)
            1141.19 ^ u_input.tail_data[80]/CLK   (308.2 ps after the edge, early)
    -30.00, -14.60    clock uncertainty, library setup time
      7.46            slack (MET)

The path is the port's budget and a chain of five RVT hold buffers (152.2
ps at SS); there is no logic on it. At FF (sign-off's FF parasitics, the
same session form) the path holds by +27.26 ps, and the five buffers give
61.8 ps of it, so the chain is what makes the port's hold: the input
delay at FF is 0 ps from the mean clock arrival, and the capturing
register's clock arrives 28 ps after it. The whole ``vis_in_data`` bus
sits at about the same figure (``tail_data[41]`` +7.54, ``tail_data[53]``
+7.75, ``head_data[79]`` +7.83 ps). Release 2.0's worst path, the
``vis_in_valid`` decision into ``u_input.vis_in_ready``, now meets by
+9.97 ps in the same session (+4.10 in release 2.0): one RVT hold buffer
(``hold13192``, BUFx4, 33.5 ps) stands on it where release 2.0 had two,
and the route differs.

``hold14921`` was judged by these reports and left as built. The name
is given by the repair order, so in the new layout it is another cell: the
last of four RVT hold buffers on ``tile_in_data[175]`` into
``u_tile.tile_request_data[175]``, with +111.7 ps of setup at SS at 833 ps
and +52.8 ps of hold at FF, on no path near the worst. Release 2.0's
``hold14921`` on ``vis_in_valid`` has no counterpart any more. Swapping
RVT hold buffers for SLVT on the new worst path would take setup from the
chain and hold from the same margin; the grade meets without it, and the
ECO stage's own bar (the hold margin plus 5 ps on the flow's extraction)
decides such swaps, so none was made by hand.

8 What failed, what was noticed, what is open
=============================================

Nothing failed in the release run 016b: every sign-off group, the
equivalence job, all 27 own checks and bad inputs, and the release record
passed. In the trial (016a), the flow's hold read -56.0 ps at FF after
the tree stage (section 1), repaired by the route and ECO stages; a run
of ``signoff run --release --record`` was refused ("write it in a run of
your own"), so the record runs of section 5 ran without the release bars,
each on its own.

``runs/signoff.csv`` holds the figures of the two record runs on the
release build (both ended SIGNOFF PASS, 29 passed, with ``record``
not applicable since it wrote the file). Against release 2.0's rows, the main
figures that moved are setup (+72.0 -> +71.2 ps at 1.0 GHz, +4.1 -> +7.1
ps at 1.2 GHz), hold (+8.2 -> +9.0 ps), power at TT (85.7 -> 85.9 and
97.7 -> 98.0 mW), timed endpoints (65,999 -> 66,345), standard-cell area (12,782
-> 12,740 um2) and wire length (617,712 -> 614,775 um).

Noticed and left as they are:

- Sign-off's ``rtl`` group (the RTL against the synthesized netlist)
  notes that 1,900 of 46,723 compare points, registers of the gather
  lanes' partial products, rest on 20,000 random cycles and not on a
  proof (1,943 in 015d). The group passes; the project's equivalence job
  on the final netlist ended with a proof that its checker accepted, with
  ``scan_en`` held at 0.
- The four classes of section 6 that lost setup keep at least +36.1 ps at
  833 ps; no stage was changed for them.
- ``hold14921`` was left as built (section 7).
- The 224 link delay cells stay (design review, P1).
- The clock check's global skew on ``clk`` is 46.5 ps with the spare
  flops counted (section 6); the earliest sink was not read.
- Earlier limitations stand (README, Open items): three mutant survivors,
  typical-only macro views, sign-off's utilization figure, no model arcs
  for the internal bounds, ``scan_en`` and ``test_mode`` held by case
  analysis, and the Manhattan bank read distance.
