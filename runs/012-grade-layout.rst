.. ============================================================================
.. 012-grade-layout.rst  One layout for both grades, built at 833 ps
.. ============================================================================

===============================================
012 One layout for both grades, built at 833 ps
===============================================

Run 012 builds the layout for the 1.2 GHz grade (``clk`` at 833 ps) and
signs off the 1.0 GHz and 1.2 GHz configurations on it. It changes no RTL,
no outline, no pin and no port delay. The runs are given in the next table.
Each flow run pins 8 threads, and the flow repeats exactly at that count.

=====  ==================================================================  ===========  =====================================
Run    Command                                                             Commit       Result
=====  ==================================================================  ===========  =====================================
012a   ``make final FUNC_SDC=constraints/mce_1200_func.sdc``               a562e3a      stopped at global route, setup
       ``FLOW_BUILD=build/flow1200`` (the 1.0.1 flow at 833 ps)                         -51.1 ps against the -20 ps limit
012b   the clock tree stage of 012a again, with four settings of the       a562e3a      mean latency 360.0 to 386.2 ps
       tree builder (``CLOCK_TREE_OPTIONS``, each in its own folder)                    (420.2 ps in 012a)
012c   ``make final`` with the tree's 50 ps aim and ``HOLD_MARGIN``        a562e3a      all four routed; ECO setup +1.4,
       of 20, 10, 5 and 0 ps                                                            +1.4, +6.3, +5.2 ps
012d   ``signoff run signoff/mce_1200.toml -j 8 --only timing``            a562e3a      8 timing groups passed, setup +4.0
       ``-D flow=build/xd`` on 012c's layout with a 5 ps margin                         ps, hold +9.7 ps
012e   ``make final`` with four more settings from 012c's best             a562e3a      none better on both setup and hold
012f   ``make final views`` with the committed settings                    3a9174d      the DEF of 012d, byte for byte
012g   ``signoff run signoff/mce.toml -j 8 --record``, then                3a9174d      SIGNOFF PASS for both, figures
       ``signoff run signoff/mce_1200.toml -j 8 --record``                              written to ``runs/signoff.csv``
012h   ``make check-own``, ``make check-own-1200``, ``make                 3a9174d      all passed at both periods but
       timing-classes`` and ``make timing-classes-1200``                                ``equivalence-bad`` (section 6)
=====  ==================================================================  ===========  =====================================

Runs 012a to 012e were judged at the clock tree or at global route, and then
on the flow's own extraction after the ECO stage. Only 012d and 012g are
sign-off's figures. Runs 012f to 012h ran in the working tree whose flow,
constraints and configurations were then committed as 3a9174d.

1 Before: the 1.0.1 layout at 833 ps
=====================================

The release 1.0.1 layout misses 833 ps by 132.9 ps, with 1,712 endpoints
below zero (run 011c). Its class table is the first column of section 5. The
gather partial product, the scatter loop's add and four port classes miss,
and the grade study (runs/010-grade-study.rst, section 5) put a flow run at
833 ps first among the cures, since that layout's netlist was synthesized
for 1000 ps.

2 A netlist synthesized at 833 ps (run 012a)
============================================

Run 012a is the 1.0.1 flow with every stage, synthesis included, reading
``constraints/mce_1200_func.sdc``. Synthesis gave 67,659 cells (65,063 for
1000 ps) with 10,369 SLVT cells, as run 010e foretold. Placement repair met
the clock (+19.7 ps on placement estimates, ideal clocks), but after the
clock tree setup was -52.7 ps, and global routing with its repair left
-51.1 ps, so the route stage stopped before detailed routing.

A layout-tool session on the clock tree database, with global routes and
without their repair, listed the endpoints below zero. The core classes had
closed: the gather partial product met, and the scatter product registers
missed by 2.1 ps at most. What missed was the ports and the reset, as in the
next table (-43.3 ps worst, 199 endpoints).

==============================================  =========  ==========
Start and end                                   Endpoints  Worst (ps)
==============================================  =========  ==========
``vis_in_valid`` to ``u_input.tail_valid``      1          -43.3
``rst_n`` to the reset synchronizer             1          -37.4
``vis_in_valid`` to ``u_input.vis_in_ready``    1          -35.1
``vis_out_ready`` to ``vis_out_data``           61         -34.4
``vis_in_valid`` to clock gate enables          4          -25.2
``vis_out_ready`` to ``vis_tail_valid``         1          -17.8
``vis_in_data`` to the capture buffer           121        -11.2
``vis_out_ready`` to clock gate enables         7          -4.0
scatter products                                2          -2.1
==============================================  =========  ==========

Two causes stood behind them.

- The tree was deeper than at 1000 ps: 1,606 buffers against 724, 11 levels
  against 10, and a mean latency at SS of 420.2 ps against 345.1 ps (the
  1.0.1 flow at fb03d95 taken to its clock tree again). Most leaves drove 18
  to 30 registers, where the 1000 ps tree's drove 35 to 41. The reset's bound of 500 ps counts from the mean arrival, so 75 ps
  more latency took 75 ps from it. At every port the reference register is
  timed late and the capture register early, so 5% of the latency is lost
  twice, 42 ps at 420 ps.
- Hold buffers on the visibility inputs. On the layout of run 012c with a
  margin of 20 ps, timed on global routes before their repair,
  ``vis_in_data[89]`` to ``u_input.head_data[89]`` was a port buffer (22.0
  ps) and an AO32 (49.7 ps) followed by four hold buffers (127.9 ps at SS).
  At FF the capture
  register was clocked 35.1 ps after the reference register, with the
  derates, so hold needed about 30 ps of padding at FF, and the repair's
  margin of 20 ps added two thirds again. A ``BUFx2`` takes about 30 ps at
  SS and 12 ps at FF, so every ps of hold padded at FF costs about 2.5 ps of
  setup at SS, where the visibility ports have 253 ps in all.

3 The clock tree (run 012b)
===========================

Run 012b rebuilt the tree of run 012a with one setting changed at a time,
and read the stage's own report after its repair and, as in section 2, the
endpoints on global routes before their repair. The tree builder's report
(LPN-0154) showed the leaves aiming at a slew of 37.5 ps, the libraries'
default.

=====================================  ==========  ============  ==============  =============
Tree builder setting                   Buffers     Mean latency  Setup after     Worst at
                                       (``clk``)   at SS (ps)    the tree (ps)   global route
=====================================  ==========  ============  ==============  =============
as in 012a                             1,606       420.2         -52.7           -43.3
``-no_timing``                         1,714       380.0         -18.7           -29.5
``-sink_clustering_size 40``           901         386.2         -42.0           -44.9
``-max_slew 50``                       917         360.0         -18.7           -16.5
``-sink_clustering_max_diameter 60``   934         371.5         -28.7           -21.5
=====================================  ==========  ============  ==============  =============

A leaf slew aim of 50 ps gave the shortest tree. With it the reset met
its bound, and only ``vis_out_ready`` (-16.5 ps) and ``vis_in_data``
(-16.4 ps), each behind its hold buffers, missed at global route. The
project's clock check reads a global skew of 36.7 ps for ``clk`` on the
routed layout (run 012h), and sign-off's clock group, which bounds the
clock-pin slew and the port registers' spread, passed (run 012g). An aim of
60 ps (run 012e) gave a longer tree again (384.3 ps).

4 Hold padding on the port paths (run 012c)
===========================================

With the 50 ps aim, run 012c took each layout through routing and the ECO
stage with a different hold margin for the repairs after the tree and at
global route. The ECO stage then repairs hold on the extracted wires to its
own margin of 10 ps, as before. The figures are the flow's own, from the
route stage's log and the ECO record.

===========  ===============  ===============  ===================  ===================  ===========
Hold margin  Global route     Global route     ECO setup before     ECO hold before      ECO cells
(ps)         setup (ps)       hold (ps)        and after (ps)       and after (ps)       added
===========  ===============  ===============  ===================  ===================  ===========
20           -3.3             +0.8             +0.6, +1.4           +8.5, +10.9          2
10           +2.4             +9.9             +1.2, +1.4           +4.9, +9.8           82
5            +4.2             -1.2             +9.7, +6.3           +2.1, +10.0          323
0            +2.6             +4.6             +5.3, +5.2           -1.6, +9.8           392
===========  ===============  ===============  ===================  ===================  ===========

Every margin routed, and the layout met 833 ps on the flow's extraction
in all four. A margin of 5 ps left the most setup, since the padding then
goes only where the extracted wires need it. Sign-off's timing of that
layout (run 012d) passed all eight timing groups with +4.0 ps of setup at
SS (``vis_out_ready`` into ``u_subtract.vis_out_data[48]``) and +9.7 ps of
hold at FF (a scan hop in the capture buffer). The flow's extraction had
read the setup 2.2 ps better.

The hold repair still pads port paths where hold needs it. The worst path
of the layout holds two hold buffers, 36.6 ps and 16.4 ps at SS, after the
port buffer, two gates of the load enable and the output register's
multiplexer. The repair stays within setup: no endpoint is left below zero,
and the ECO stage adds cells only where the extracted wires miss its margin.

5 Further settings (run 012e)
=============================

Run 012e took four more settings through the whole flow from the settings
of run 012d. None was better on both setup and hold, so none was kept.

==========================================  ==============  ================  ==================================
Change from 012d's settings                 ECO setup (ps)  ECO hold (ps)     Note
==========================================  ==============  ================  ==================================
``-max_slew 60``                            +0.4            +10.3             latency 384.3 ps at SS
``-latency_for_inputs auto``                +6.3            +10.0             the same layout as 012d
``ECO_HOLD_MARGIN`` 5                       +10.2           +6.1              13 cells added in the ECO
``SETUP_MARGIN`` 20                         +5.1            +10.2             -15.0 ps at global route
==========================================  ==============  ================  ==================================

A hold margin of 5 ps in the ECO stage would trade 4 ps of hold for 4 ps of
setup. It was not taken, because a chip top that reads the block from its
models may read hold a few ps better than the block's own (integration
notes, section 11), and the block keeps that margin.

6 After: one layout, signed off at both periods (runs 012f to 012h)
====================================================================

The committed settings are the tree's 50 ps aim
(``CLOCK_TREE_OPTIONS = -max_slew 50``) and a hold margin of 5 ps
(``HOLD_MARGIN``), with synthesis and every layout stage reading
``constraints/mce_1200_func.sdc`` (``FLOW_SDC``). Run 012f rebuilt the
layout in ``build/flow`` from them, and its ``final.def`` equals run 012d's
(MD5 89c6933a6cc346ae119972d04ad6a800). Sign-off passed both
configurations on it (run 012g): ``signoff/mce.toml`` at 1000 ps and
``signoff/mce_1200.toml`` at 833 ps, 29 checks each, with frozen, antenna,
levels, faults and record not applicable (the runs wrote the record). Run
012g read the views written from the 1.0 GHz constraints, which section 7
replaced afterwards, and the release run signs off both configurations with
the committed views.

The class table at SS, on sign-off's SPEF, is in the next table. The first
column is the 1.0.1 layout at 833 ps (run 011c), the other two the new
layout at 833 ps and at 1000 ps (run 012h).

=============  ==============  ==============  ==============  ==================================================
Class          1.0.1 layout,   New layout,     New layout,     Worst endpoint at 833 ps (run 012h)
               833 ps (ps)     833 ps (ps)     1000 ps (ps)
=============  ==============  ==============  ==============  ==================================================
Rest           -132.89         +15.31          +182.31         ``u_gather.g_lane[3]...partial[0][20]``
Ports          -114.41         +4.05           +68.29          ``u_subtract.vis_out_data[48]``
                                                               (``vis_out_ready``)
Scatter loop   -109.14         +29.88          +196.88         ``u_scatter.g_lane[3]...part_sum[23]`` (add)
Clock gates    +33.72          +112.41         +279.41         ``u_crossbar_gate.u_cell/ENA``
Crossbar       +33.50          +181.47         +348.47         ``u_crossbar.g_bank[0].u_bank.bank_data[25]``
Bank read      +178.58         +278.51         +445.51         ``u_crossbar.g_bank[13].u_bank.bank_valid``
Crossings      +611.20         +587.90         +754.90         ``u_register_port.reg_err``
=============  ==============  ==============  ==============  ==================================================

At 1000 ps the ports' row is the reset synchronizer (+68.29 ps), whose
500 ps bound does not follow the period; every other class moves by 167 ps.
The worst hold at FF is +9.71 ps in both (a scan hop,
``u_input.head_data[19]/SI``). The ports at 833 ps are in the next table.

==================  ============  =====  ====================================================
Port                Setup (ps)    Cells  Register at the far end
==================  ============  =====  ====================================================
``vis_out_ready``   +4.05         7      ``u_subtract.vis_out_data[48]``
``vis_in_data``     +11.11        5      ``u_input.tail_data[65]``
``vis_in_valid``    +15.01        8      ``u_input.vis_in_ready``
``tile_out_ready``  +66.95        9      ``u_tile.outstanding[1]``
``rst_n``           +68.29        1      ``u_core_reset.u_sync.first_stage``
``tile_in_valid``   +87.64        4      a clock gate's enable
==================  ============  =====  ====================================================

Section 2 of the grade study ordered the cures cheapest first. The netlist
synthesized at 833 ps closed the core classes (a), and the tree's aim and
the hold margin closed the ports (b). No pipeline stage (c) or scatter
change (d) was needed, so the RTL, the scatter pipeline model and the
design review stand as they were.

The own checks passed at both periods (run 012h), 15 steps at 1000 ps and 6
at 833 ps, but for ``equivalence-bad`` at first: its bad netlist swapped the
``INVx1`` that now drives ``vis_in_ready`` for a ``BUFx1``, which the
library lacks, and the check refused the job for that reason and not for
non-equivalence. The target now swaps in ``BUFx2`` or ``INVx2`` and passed.

The figures of both configurations and of the own checks are in the
release record of release 1.1.

7 The views
===========

The hand-off views serve both grades. Written from the 1.0 GHz
constraints (``build/views1000``), the functional models differ from those
written from the 1.2 GHz constraints in the minimum period of ``clk`` at SS
(854.3 ps against 833.0 ps) and in the fifth decimal of that of ``reg_clk``
at FF, and the abstract and the shift models are equal byte for byte. A
functional model that states 854.3 ps would bar the block from a 1.2 GHz
top, so the views are written from the grade's constraints, and the views
check reads them back under each grade's own constraints. The shift model
at SS states 854.3 ps for ``clk`` from either constraints, against the
10 ns of the shift clocks.

8 What was not run
==================

The settings of runs 012b and 012e were tried once each, on one placement
seed. The cures (c) and (d) of the grade study were not tried, since the
layout met without them. The hold margin of the ECO stage stays at 10 ps,
and the setup figure of +4.0 ps at 833 ps is the block's least margin.
