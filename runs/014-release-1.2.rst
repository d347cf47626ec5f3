.. ============================================================================
.. 014-release-1.2.rst  Release 1.2, the accumulation status ECO
.. ============================================================================

=================
014 Release 1.2
=================

Release 1.2 adds the accumulation status ACC_SAT, its clear CLEAR_SAT and
the ID register's version 2 (interface specification, sections 4.4 and 6.2)
as an ECO on the release 1.1 database (block specification, section 12).
Run 014 covers the ECO's trials (014a), the sign-off of its two
configurations that wrote their rows to ``runs/signoff.csv`` (014b), and
the release run (014c).

1 Trials (014a)
===============

Each trial ran the ECO stage (``make eco-layout``, about 12 seconds) on the
release 1.1 final database of run 013 (``final.def`` MD5
89c6933a6cc346ae119972d04ad6a800) and was judged on the flow's own
extraction at 833 ps, then by sign-off. The next paragraphs give what
failed and what followed.

Overflow taps. The RTL's ``wide`` sum has no net in the netlist, and
within three gate levels of the 32 sum register inputs of a part no single
net is common to all of them. ``eco/acc_sat/find_taps.py`` therefore
simulates each part's input cone (230 to 262 nets) on 4,096 vectors biased
towards the limits, of which about a third limit. It found an overflow net
in four parts and a pair of nets for the overflow above and below the
limits in the other four, and every cone reproduced the saturated sum on
every vector.

Scan chains. Tracing each chain forward from its scan input stopped after
751 flops of chain 0 and 325 of chain 1, where repair had put inverters on
the link and a functional path reached another flop's scan input. The
stage now traces each scan input back to its driving flop, through buffers
and inverters, and every chain traced to its recorded length.

Placement. At the centre of every cell it connects to, lane 1's four-input
OR landed 55 um from the lane's flag register, because the valid entry
pulled the flag gate away from its taps. The flag path missed by 36.4 ps at
833 ps:

::

    u_scatter.g_lane[1].u_lane.saturated$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1148.50 1184.87  -36.36 (VIOLATED)

The flag gates and registers now sit at the centre of their taps' drivers,
and the path has +16.1 ps.

Hold of the new scan links. The new flops were stitched next to flops a
micron away, and the links into two of them held by +1.1 and +3.6 ps at FF.
A buffer on each link into and out of a new flop took the least hold slack
of the new endpoints to +15.9 ps, at 10 more cells (44 in all).

Equivalence. With the hints of the release 1.1 synthesis the job ended
inconclusive after 14 minutes (exit 2, 10,921 registers without a partner),
since those hints lead from the release 1.1 RTL. With the hints of the
patched RTL's own synthesis it proved the ECO's netlist equal to the
patched RTL in 30 seconds. A bad copy, with lane 0's second overflow tap
replaced by its first, ended with no answer (exit 2) after 16 minutes, so
the job refused it, but not with the verdict not equivalent.

Testbench. A first sweep of one-edge core resets over a visibility that
limited only the cells of even rows never put a limiting add into the
reset's cycle, and passed a variant of the RTL whose lane flags have no
reset (design review, E7). On a tile whose rows all lie near the same
bounds, every cell limits, and that variant fails the run:

::

    %Error: mce_tb.sv:204: Assertion failed in mce_tb.mce_bench.end_run: registers: STATUS ACC_SAT 1, expected 0: 00000009

The patched bench's other bad variants (the status stuck at 0, the status
on the register block's gated clock, a flag qualified by nothing, a clear
that loses to a flag, and twelve more) each failed the saturation run,
except a clear that wins over a flag in the same cycle, which the ports
can't tell from a correct clear that acts a cycle later. The sweep of a
clear against a visibility's adds checks instead that no add taken after
the acknowledge is lost.

Sign-off. The first sign-off of ``mce_eco`` failed its design check, since
the design description listed 13 bench runs against at most 12, and its
record check, since ``runs/signoff.csv`` had no row for it. The saturation
run joins the bypass run (``+test=bypass+saturation``), and every other
check passed, frozen included:

::

    PASS  frozen       7 of 7 items passed, 225 s
            note: clock_tree: frozen.except allows 5 changes

Sign-off counted 44 cells added, none removed, resized or moved, and 105
nets rerouted. The ECO stage itself routed 98 nets again. The nets-rerouted goal is 126,
the trial's 105 with a margin of 20%.

2 Sign-off of the ECO configurations (014b)
===========================================

``signoff run --record`` of both ECO configurations on the trial's
database, at commit eb0cbe6, gave SIGNOFF PASS for ``mce_eco`` (30 passed,
21 minutes) and ``mce_1200_eco`` (30 passed, 19 minutes), and wrote their
rows to ``runs/signoff.csv``. The own checks on the ECO's database passed 7
of 7 at 1.0 GHz and 7 of 7 at 1.2 GHz.

The next table gives the worst slack by path class before the ECO and
after it.

Setup at SS (``clk`` at 1000 and 833 ps) and hold at FF, worst slack in ps
of each class and of the steps that the ECO touches. The hold figures are
the same at both periods. A dash stands where release 1.1 has no such
path.

===================  ==============  =======  =======  =======  =======  =======  =======
Class                Step            1000 ps  1000 ps  833 ps   833 ps   FF hold  FF hold
                                     1.1      1.2      1.1      1.2      1.1      1.2
===================  ==============  =======  =======  =======  =======  =======  =======
ports                reset_in        68.29    67.40    68.29    67.40    --       --
ports                visibility_in   171.05   169.05   4.05     2.05     11.42    11.60
ports                class worst     68.29    67.40    4.05     2.05     10.90    11.13
crossings            class worst     754.90   754.78   587.90   587.78   --       --
clock_gates          class worst     279.41   279.44   112.41   112.44   55.34    55.41
bank_read            class worst     445.51   445.32   278.51   278.32   12.19    12.19
scatter_loop         add             196.88   197.33   29.88    30.33    26.77    26.65
scatter_loop         flag (new)      --       198.70   --       31.70    --       65.08
scatter_loop         class worst     196.88   197.33   29.88    30.33    13.14    13.06
status (new)         status          --       484.69   --       317.69   --       57.64
status (new)         response        --       648.79   --       481.79   --       36.92
crossbar             class worst     348.47   348.36   181.47   181.36   15.05    15.06
rest                 class worst     182.31   182.76   15.31    15.76    9.71     9.71
===================  ==============  =======  =======  =======  =======  =======  =======

All figures are from run 014c: ``make timing-classes`` and
``timing-classes-1200`` on the release 1.1 database, and
``timing-classes-eco`` and ``timing-classes-1200-eco`` on the ECO's, each
on sign-off's parasitics of its configuration. The new paths are the lane
flags (step flag: the lane's add qualified by its age's valid entry, into
the flag register ``u_scatter.g_lane[N].u_lane.saturated``), and the
status register ``u_config.saturated_status`` with its inputs (step
status: the flags, the clear decode and the core reset) and its output
into the response register and into its scan link (step response). The
hold of the response step, +36.92 ps, is the scan link from the status
register to the next flop of its chain.

Setup of the visibility inputs fell by 2.0 ps at both periods, with the
data path from ``vis_out_ready`` and the capture clock unchanged. The port delays count from the mean clock
arrival of ``clk``, which the constraints take at a reference register,
and that arrival moved from 357.0 to 359.1 ps, since the ECO added five
sinks to the tree and routed their leaf nets again. The outputs gained the
same 2.0 ps. The reset's bound lost 0.9 ps; its cause was not traced.

3 Release run (014c)
====================

``make release`` from a clean clone of commit 034a687, with an empty build
folder on 8 threads, ran from 11:55 to 14:53 (2 hours 57 minutes). The
release 1.1 flow from synthesis to the merged GDS and views took about 3
minutes, each of the four sign-off runs about 18 minutes, and each
configuration's own checks 17 to 28 minutes. Its record is
``runs/014-release-record.txt``, written by ``scripts/release_record.py``;
it ends ``RELEASE PASS``:

::

    sign-off mce      SIGNOFF PASS mce: 30 passed; not applicable: frozen, antenna, levels, faults (release bars)
    sign-off mce_1200 SIGNOFF PASS mce_1200: 30 passed; not applicable: frozen, antenna, levels, faults (release bars)
    sign-off mce_eco  SIGNOFF PASS mce_eco: 31 passed; not applicable: antenna, levels, faults (release bars)
    sign-off mce_1200_eco SIGNOFF PASS mce_1200_eco: 31 passed; not applicable: antenna, levels, faults (release bars)
    equivalence       release 1.1: EQUIVALENCE PASS final netlist: equivalent to the RTL
    equivalence       release 1.2 ECO: EQUIVALENCE PASS ECO netlist: equivalent to the RTL
    own mce           15 passed, 0 failed
    own mce_1200      6 passed, 0 failed
    own mce_eco       7 passed, 0 failed
    own mce_1200_eco  7 passed, 0 failed

The release 1.1 final DEF has MD5 89c6933a6cc346ae119972d04ad6a800, as in
run 013, and the ECO's final DEF has MD5 f9688a27a78d1856b8a3048f0f6b9fb9,
as in 014b. The ECO stage wrote the same figures as in 014b: 44
cells added, none moved, resized or removed, 98 nets routed again, new
paths at +16.1 ps setup (833 ps) and +15.9 ps hold on the flow's
extraction. Sign-off of ``mce_eco`` gave, against the goals (``mce_1200_eco`` the
same with 219 s for frozen):

::

    PASS  frozen       7 of 7 items passed, 236 s
            note: clock_tree: frozen.except allows 5 changes
    PASS  goals        8 of 8 items passed, 0 s

and in its figures, for both configurations: cells_added 44,
cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 105.

Figures of the ECO database (release bars, both ECO configurations):

=============================  ==============  ==============
Figure                         ``mce_eco``     ``mce_1200_eco``
=============================  ==============  ==============
Setup at SS                    +67.4 ps        +2.0 ps
Hold at FF                     +9.7 ps         +9.7 ps
Power at TT                    85.5 mW         97.5 mW
IR drop                        0.74%           0.79%
Mutants, control mutants       93.3%, 95%      93.3%, 95%
Lines, branches                99.77%, 99.73%  99.77%, 99.73%
Placed cells                   78,558          78,558
Cell area                      12,569.6 um2    12,569.6 um2
Idle power (own check)         7.64%           7.13%
Bank reads (own check)         4 cycles,       4 cycles,
                               bank 13 +449.1  bank 13 +282.1
=============================  ==============  ==============

The scan chains shift at their new lengths (2,126 to 2,129 flops on
``clk``, 91 on ``reg_clk``) in the own check on the ECO's netlist.

4 What was not run
==================

Every setting was tried on the one release 1.1 database. The repair of the
new paths, which runs only where one misses, did not run in the ECO, and
was forced once on a scratch copy, where it changed nothing. The ECO's
equivalence job on a bad netlist is not in the release, since it takes 16
minutes. The own checks' bad inputs run on the release 1.1 database alone,
with the same scripts. The nets-rerouted goal rests on one trial.
