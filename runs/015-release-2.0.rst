.. ============================================================================
.. 015-release-2.0.rst  Release 2.0, the new base with spare cells
.. ============================================================================

=================
015 Release 2.0
=================

Release 2.0 takes the release 1.2 function into the sources and lays the
block out again, by the same flow at 833 ps, with spare cells for later
metal-only changes (block specification, section 13). Run 015 covers the
fold-in (015a), the trial layouts (015b) and the release run (015c).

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

Timing by path class at 1000 ps (SS setup, FF hold, on sign-off's
parasitics of ``mce`` at 3045eca) beside release 1.2's (run 014c):

==============  =======  =======  =======  =======
Class           1.2      2.0      FF 1.2   FF 2.0
==============  =======  =======  =======  =======
ports           67.40    71.71    11.13    17.55
crossings       754.78   792.69   --       --
clock_gates     279.44   303.07   55.41    56.30
bank_read       445.32   415.86   12.19    13.56
scatter_loop    197.33   209.23   13.06    12.32
status          484.69   458.77   36.92    20.34
crossbar        348.36   367.51   15.06    14.00
rest            182.76   184.36   9.71     8.20
==============  =======  =======  =======  =======

Bank read lost 29.5 ps: its worst path now starts at the tile engine's
request register ``u_tile.tile_request_valid``, whose fan-out to the 16
banks runs through six gates to bank 14 in the east band. The status class
lost 25.9 ps at setup, since the flags now reach the status register
through synthesized logic (an AND4 and an AO331 behind two inverters from
lane 3, over about 100 um), and 16.6 ps at hold on the scan link into
``u_config.drained_status``. Every class keeps more than 400 ps of setup
but the ports and scatter loop, and every hold is above 8 ps.

4 Not done
==========

The release run from a clean checkout was not made, so neither were the
timing record at 833 ps by path class, the release record, nor the picture
of the new layout. Release 2.0 is not signed off.
