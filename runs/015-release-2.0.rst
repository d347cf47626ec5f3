.. ============================================================================
.. 015-release-2.0.rst  Release 2.0, the new base with spare cells
.. ============================================================================

=================
015 Release 2.0
=================

Release 2.0 takes the release 1.2 function into the sources and lays the
block out again, by the same flow at 833 ps, with spare cells for later
metal-only changes (block specification, section 13). Run 015 covers the
fold-in (015a), the trial layouts (015b) and the release runs (015c, 015d).

1 Fold-in (015a)
================

Commit c8fc105 applied release 1.2's RTL, testbench, model and path class
patches to the sources and removed the ECO's folder, configurations, views
and targets, and 192ca3a removed the ECO's rules from ``tools/``. The
testbench and reference model then equal the locked ones. CI on a clean
clone of c8fc105 passed 12 of 12 steps, the early sign-off of both
configurations and the equivalence of the placed netlist among them.

2 Trial layouts (015b)
======================

Each trial ran ``make final`` (about four minutes on 8 threads) and was
judged by the flow's own reports, by sign-off and by the project's checks.
The paragraphs below give what failed and what followed.

Pins. The first layout of the merged RTL placed the pins again, and 771 of
the 787 pins moved against release 1.2 (``clk`` from y = 103.184 to
104.464 um). The tree's mean arrival at SS rose from 360.0 to 414.5 ps,
and the reset's 500 ps bound, which counts from it, stopped the route stage
at global route:

::

    u_core_reset.u_sync.first_stage$_DFF_P_/D (SDFHx3_ASAP7_75t_L)  474.41  502.64  -28.24 (VIOLATED)
    Error: route.tcl, 87 route: slack at global route is below -20 ps

The floorplan now places the pins from ``flow/pins.txt``, which
``scripts/pin_table.py`` took from the release 1.1 abstract, and the
rebuilt ``mce.lef`` is byte for byte the committed one. A run without the
spare stage on the same netlist gave a mean arrival of 417.4 ps, so the
spares were not the cause.

Spare flops in the timer. Their clock gates have the enable tied low, so
the timer sees no clock at them in functional mode. The stitch stage's
``check_setup`` stopped on their pins and on the scan inputs behind them,
which it now allows and counts (285 such gaps). Sign-off's constrained
check failed on the 61 scan inputs behind spare flops, in functional mode
and, since it does not open a gate whose enable is tied low, also in shift
mode:

::

    FAIL  constrained  17 of 19 items passed, 1226 s
            fail endpoints/func: 61 endpoints are unconstrained: u_config.kernel_high[10]$_DFFE_PP_/SI, ...
            fail endpoints/shift: 61 endpoints are unconstrained: u_config.kernel_high[10]$_DFFE_PP_/SI, ...

Sign-off's equivalence check left spare flops undecided:

::

    ERROR equiv        5 of 6 items passed, 286 s
            error registers: 59 of 15046 registers' next states are undecided: spare_grid00_flop_1, ...

Holding the spare gates' enables and the flops' D at 0 under
``[[inserted]]`` gave the same 59. In that layout 45 of the 59 followed
another spare flop on their chain, so a stitch that never put one spare
flop behind another was tried: it left 108 of 112 undecided, and moved
hold at FF to -4.4 ps on the flow's extraction. It was taken out again.
Both checks stand as tool rows in ``tb/pending``. The project's own
equivalence job proves the final netlist, spares included, equal to the
RTL, and ``make check-spare-timing`` times the spare flops' shift paths.

Spare links. The timer saw no clock at the spare flops, so hold repair
never saw their scan links. The new shift timing check, which opens the
spare gates in its own session, found them short at FF:

::

    fast min: 112 paths into the 112 spare flops, worst slack -6.9 ps
    fast min: 112 paths out of the 112 spare flops, worst slack -13.1 ps

The stitch stage now puts a delay cell (HB2xp67_ASAP7_75t_R, dont_touch)
on each of the 224 links, and the check reads +13.1 ps into and +4.8 ps
out of the spare flops at FF. The first version named each delay cell and
its net alike, and the simulator warned at each, which the idle check read
as a failed workload. The nets now carry a suffix of their own.

Own checks. The clock tree check asked every register for a clock arrival
and stopped at the first spare flop. It now leaves the spare flops out and
counts them.

3 Sign-off runs (015b)
======================

``signoff run --record`` of ``mce`` on the layout of commit 3045eca and of
``mce_1200`` on that of 83d36d6 (the ECO stage's 14 SLVT swaps) gave
SIGNOFF OPEN for both, 27 checks passed, equiv and constrained open on
their tool rows, and wrote ``runs/signoff.csv``:

::

    SIGNOFF OPEN mce (not signed off): 27 passed; open: equiv, constrained
    SIGNOFF OPEN mce_1200 (not signed off): 27 passed; open: equiv, constrained
      mce       setup_slack_ns 0.071714  hold_slack_ns 0.008198  power_mw 85.7238
      mce_1200  setup_slack_ns 0.004101  hold_slack_ns 0.008192  power_mw 97.7394

Before the swaps, ``mce_1200`` missed setup by 0.45 ps on ``vis_in_valid``
into ``u_input.vis_in_ready``, through two hold buffers (29.7 and 26.5 ps
at SS). Swapping only buffers with 20 ps of hold slack changed 9 others and
left -0.64 ps. With the bound at the hold margin plus 5 ps, 14 buffers were
swapped, ``hold12648`` among them, and the path meets by +4.1 ps.

The own checks passed at 1.0 GHz (17 of 19 in one pass, the clock tree and
views checks again after their fixes, both PASS) and at 1.2 GHz (8 of 8,
the views check again on the final layout). The spare check passed with
the farthest register 21.0 um from a cluster, and the mapping of release
1.2's change found 4 clusters within reach of the register block and 3 to
5 of each lane.

Timing by path class is given in section 4, from the release run, whose
layout is that of 83d36d6.

4 Release runs (015c, 015d)
===========================

``make release`` ran from a clean clone of commit abf4e3e with an empty
build folder, on 8 threads, from 02:56 to 05:05 (run 015c). Synthesis,
layout, the GDS and the views took under four minutes, each configuration's
sign-off about 22 minutes, and the own checks at both periods with their
bad inputs most of the rest. The final DEF's MD5,
e494ca9f4ffd8c72067f3c8834da2a9b, is that of the trial layout of 83d36d6,
and the views it wrote equal the committed ``views/`` byte for byte.

::

    SIGNOFF OPEN mce (not signed off): 27 passed; open: equiv, constrained; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF OPEN mce_1200 (not signed off): 27 passed; open: equiv, constrained; not applicable: lock, frozen, antenna, levels, faults
    EQUIVALENCE PASS final netlist: equivalent to the RTL
    19 passed, 0 failed        (make check-own, 1.0 GHz)
    8 passed, 0 failed         (make check-own-1200)

Both configurations ran without the release bars, since their rows stand
in ``tb/pending``, and the record says that neither is signed off. The two
open checks are those of the trial runs, with the same figures: 61 unconstrained scan inputs behind spare
flops in each mode, and 59 of 112 spare flops undecided in equivalence.
The clone stood outside the project's folder, so sign-off's lock check had
no locked files to compare and was not applicable; ``signoff lock`` on a
clean clone of abf4e3e in the project's place gave LOCK PASS. The release
run was therefore made again, as 015d, from a clean clone of abf4e3e in
the project's place with an empty build folder, from 05:06 to 07:15. It
gave the same final DEF (MD5 e494ca9f...), the lock check passed, and
each configuration ended SIGNOFF OPEN with 28 checks passed and the same
two open; every other verdict and every figure below equals 015c's. Its
record is ``runs/015-release-record.txt``:

::

    commit            abf4e3ee0249d8afe840644aeb6c1d7aad64c402 (clean)
    sign-off mce      SIGNOFF OPEN mce (not signed off): 28 passed; open: equiv, constrained; not applicable: frozen, antenna, levels, faults (without the release bars)
    sign-off mce_1200 SIGNOFF OPEN mce_1200 (not signed off): 28 passed; open: equiv, constrained; not applicable: frozen, antenna, levels, faults (without the release bars)
    equivalence       final layout: EQUIVALENCE PASS final netlist: equivalent to the RTL
    own mce           19 passed, 0 failed
    own mce_1200      8 passed, 0 failed

After the release run, ``signoff run --record`` of both configurations on
run 015d's build (in the project's place) renewed ``runs/signoff.csv``
from the release layout; only the ``mce`` rows changed (setup 0.071714 to
0.072017 ns, hold 0.008198 to 0.008192 ns, power and wire length in their
last digits), since 015b had judged ``mce`` on the layout of 3045eca.

Figures: setup +72.0 ps at 1.0 GHz (reset bound) and +4.1 ps at 1.2 GHz,
hold +8.2 ps at FF, power 85.7 and 97.7 mW at TT, static IR drop 0.79% and
0.84%, port skew 10.9 ps, mutants 93.3% (control 95%), coverage 99.77% of
lines and 99.73% of branches. The own checks gave an idle ratio of 8.23%
(7.73% at 0.833 ns), SLVT on 10.20% of 80,730 cells, every bank read in 4
cycles (least slack bank 14, +419.2 ps and +252.2 ps), the farthest
register 21.0 um from a spare cluster, and the spare flops' shift paths
met at FF by +16.2 ps into and +4.8 ps out of them.

Timing by path class (``make timing-classes`` and ``timing-classes-1200``
in the release run, SS setup and FF hold, each on sign-off's parasitics of
its configuration) beside release 1.2's (run 014c, the ECO layout). Hold
does not follow the period, so one pair of hold columns serves both.

==============  =======  =======  =======  =======  =======  =======
Class           1000 ps  1000 ps  833 ps   833 ps   FF hold  FF hold
                1.2      2.0      1.2      2.0      1.2      2.0
==============  =======  =======  =======  =======  =======  =======
ports           67.40    72.02    2.05     4.10     11.13    15.09
crossings       754.78   792.69   587.78   625.69   --       --
clock_gates     279.44   303.09   112.44   136.09   55.41    56.30
bank_read       445.32   415.86   278.32   248.86   12.19    13.56
scatter_loop    197.33   209.24   30.33    42.24    13.06    12.32
status          484.69   458.75   317.69   291.75   36.92    20.34
crossbar        348.36   367.52   181.36   200.52   15.06    14.00
rest            182.76   184.36   15.76    17.36    9.71     8.19
==============  =======  =======  =======  =======  =======  =======

Two classes lose more than 5 ps at setup, by the same amount at both
periods, and one at hold. Bank read lost 29.5 ps: its worst path now
starts at the tile engine's request register ``u_tile.tile_request_valid``,
whose fan-out to the 16 banks runs through six gates to bank 14 in the east
band (``bank_address[7]`` of bank 14). The status class lost 25.9 ps at
setup, since the lane flags now reach ``u_config.saturated_status``
through synthesized logic (an AND4 and an AO331 behind two inverters from
lane 3, over about 100 um) where the ECO had placed its own gates beside
the register, and 16.6 ps at hold on the scan link into
``u_config.drained_status``. Every class but the ports, the scatter loop
and the rest keeps more than 130 ps of setup at 833 ps, and every hold is
above 8 ps.

The 1.2 GHz grade's worst path in the new layout is ``vis_in_valid`` into
``u_input.vis_in_ready``, +4.10 ps at SS on ``mce_1200``'s parasitics (in
release 1.2 it was ``vis_out_ready`` into the visibility output register,
+2.0 ps). Read with the grade's constraints in a session of its own:

::

    550.00  909.42 v input external delay        (from the reference register's clock, 359.42 ps late)
     29.74  940.62 v hold14921/Y (BUFx2_ASAP7_75t_R)
     20.76  961.38 v port_buffer_vis_in_valid12333/Y (BUFx2_ASAP7_75t_SL)
     21.07  982.45 v _102457_/Y (AND2x4_ASAP7_75t_SL)
     10.48  992.93 ^ _102458_/Y (INVx2_ASAP7_75t_SL)
     20.02 1012.95 ^ _106702_/Y (AO21x1_ASAP7_75t_SL)
     37.05 1050.00 ^ _107079_/Y (OA332x2_ASAP7_75t_SL)
     27.56 1077.57 ^ _107080_/Y (AND4x1_ASAP7_75t_SL)
           1144.05 ^ u_input.vis_in_ready$_DFF_P_/CLK   (311.05 ps after the edge, early)
    -30.00, -32.34   clock uncertainty, library setup time
      4.10           slack (MET)

Three things hold it. The port's 550 ps budget counts from the register
that the constraints take as the mean clock arrival, timed late (359.4
ps), while the capturing register's clock is timed early (311.1 ps), so 48
ps of the period go to the derates and to the register's place in the
tree. The ready decision takes the port buffer and five gates (137 ps).
And the port's hold buffer ``hold14921`` (RVT, 29.7 ps) stands first on the
path. In run 015b the same path missed by 0.45 ps through two hold
buffers; the ECO stage's swap of hold buffers on setup paths for their
SLVT twins took ``hold12648`` off the setup path's delay and gave +4.1 ps.
``hold14921`` stayed RVT, because at the flow's extraction its hold slack
was under the swap's bar (the hold margin plus 5 ps, 15 ps). At sign-off's
FF parasitics the hold through it is +20.14 ps, on the same endpoint, so a
swap would leave some hold margin there; it was not tried, because the
grade meets without it and the bar was set so that no swap can take hold
under the margin on the flow's own figures.

5 Equivalence of the spare flops, a diagnostic (015c)
=====================================================

Sign-off's equivalence hands its prover a miter of every compare point it
pairs. In the release run the miter's remaining outputs after the proof
(``abc.rest.aig`` in the check's folder) were all constant 0, so no pair
was left unproved; the 59 undecided spare flops are registers that the
check could not pair with anything. To find out whether the closed gate is
the cause, a copy of the final database had the clock pin of every spare
flop moved from its gate's output to the gate's input, by this script run
in the layout tool, and was judged alone with ``--only equiv -D flow=``:

::

    read_db build/flow/final.odb
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {![string match "spare_*_gate_*" [$inst getName]]} continue
      set clk [[$inst findITerm CLK] getNet]
      foreach it [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$it getInst] eq $inst} continue
        $it disconnect
        $it connect $clk
      }
    }
    write_def final.def

::

    PASS  equiv        6 of 6 items passed, 54 s

Clocked every cycle, a spare flop loads its D, tied low, and the check
pairs it with a constant; behind its closed gate it keeps its start value,
which the check does not decide. The specification asks for the closed
gate (section 13), so the copy was only a diagnostic and nothing of it
entered the design. With the two attempts of run 015b this is the third
reading of the row; none of the three removes the miss within the
specification, and the rows stay as tool rows.

6 Constrained endpoints behind the spare flops, a trial (015c)
==============================================================

In shift mode the spare gates are open, since their test input is held at
1, so a clock on each gate's output is true there. A scratch copy of
``constraints/mce_shift.sdc`` declared one combinational generated clock
on each of the 56 gates' outputs, from the gate's own clock pin, and
sign-off's constrained check was run alone on the release layout
(``--only constrained -D flow=``). Its functional-mode timing sessions
ended in about 3 minutes each; the shift-mode session at SS had written
nothing after 47 minutes, and the trial was stopped. One clock for all
gates, from the clock port, would drop the tree's delay up to the gates
from their latency, so it was not tried. The functional-mode endpoints
would stay unconstrained in any case, since the gates are closed there.
The copy was not committed, and the row stays as a tool row.

7 Not done
==========

Release 2.0 is not signed off, because of the two tool rows. Neither has
had three attempts that could remove it within the specification: the
equivalence row two and a diagnostic, the constrained row the reading of
run 015b and the trial of section 6.
