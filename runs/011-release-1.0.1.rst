.. ============================================================================
.. 011-release-1.0.1.rst  Release 1.0.1 from a clean checkout
.. ============================================================================

=======================
011 Release 1.0.1
=======================

Release 1.0.1 changes no RTL. It fixes at their cause six weaknesses found
in release 1.0 (F1 to F6 below), makes the testbench hold at any core period with ``reg_clk``
asynchronous to ``clk``, adds the shift-mode timing models to the hand-off
and adds the configuration of the 1.2 GHz speed grade. The runs are given in
the next table.

=====  ===============================================================  ===========  =====================================
Run    Command                                                          Commit       Result
=====  ===============================================================  ===========  =====================================
011a   ``signoff run signoff/mce.toml -j 8 --record`` in the working    2ede8f3      SIGNOFF PASS, 29 passed, figures
       tree, on the layout of the new hold repair                                    written to ``runs/signoff.csv``
011b   ``signoff run signoff/mce_1200.toml -j 8 --only``                dc0959f      SIGNOFF FAIL on slack alone,
       ``lock,design,bench,timing --out build/signoff/t1200``                        setup -132.9 ps at SS
011c   ``make release`` from a clean checkout, empty build folder       fb03d95      RELEASE PASS: SIGNOFF PASS under
                                                                                     ``--release``, equivalent, 15 own
                                                                                     check steps passed
011d   ``signoff run signoff/mce_1200.toml -j 8 --only``                fc9c917      SIGNOFF PARTIAL, all 6 groups
       ``lock,design,bench,mutants,coverage,gatesim``                                passed
       ``--out build/signoff/b1200full``
=====  ===============================================================  ===========  =====================================

Run 011c took 63 minutes on 8 threads, of which sign-off took 20 and the
own checks 31. Run 011a wrote the sign-off figures of the new layout before
the release, since the record check of a release run compares them within
2%. Its layout is the same file as run 011c's (the two ``final.def`` are
equal byte for byte). The release record is ``runs/011-release-record.txt``.

1 Verdict
=========

The release record gives the next verdicts (run 011c).

=======================  ==========================================================
Step                     Result
=======================  ==========================================================
Commit                   fb03d95, clean
Sign-off, release bars   SIGNOFF PASS: 30 passed, 4 not applicable (frozen, antenna,
                         levels, faults)
Lock                     the locked limits of both configurations match the
                         project's copies
Rebuilt views            the abstract and the four timing models equal the views
                         just built
Record                   22 figures within 2% of ``runs/signoff.csv`` (run 011a)
Equivalence              ``EQUIVALENCE PASS final netlist: equivalent to the RTL``
Own checks               15 of 15 steps passed: seven checks, the refusal of each
                         one's bad input, and the equivalence job's refusal of a
                         bad netlist
Release record           ``RELEASE PASS``
=======================  ==========================================================

The figures of the hand-off are in the next table, beside those of release
1.0 (run 009).

=======================  ==================  ==================  ======================
Figure                   Run 009             Run 011c            Source
=======================  ==================  ==================  ======================
Setup slack, SS          +39.9 ps            +34.1 ps            sign-off
Hold slack, FF           +17.3 ps            +16.1 ps            sign-off
Hold at FF, ideal edges  +11.5 ps,           +13.5 ps,           views check
                         ``reg_wdata[26]``   ``reg_wdata[3]``
Clock skew               33.9 ps             34.5 ps             sign-off, ``clk``
Clock latency            321.7 ps            325.2 ps            sign-off, ``clk``, SS
IR drop                  0.72%               0.68%               sign-off, VDD
Power                    85.2 mW             85.1 mW             sign-off, TT workload
Cell area                12,690 um2          12,621 um2          sign-off
Placed cells             80,999              80,395              sign-off
Router and DRC           0 and 0             0 and 0             sign-off
Idle ratio               7.05%               6.84%               own check
SLVT share               7.77%               5.80%               own check
Bank reads               4 cycles            4 cycles            own check, bank path
Least bank read slack    bank 4, +334.1 ps   bank 11, +351.7 ps  own check, bank path
Farthest bank            13, +507.3 ps       6, +484.4 ps        own check, bank path
Mutants caught           90%, control 95%    90%, control 95%    sign-off
Coverage                 99.77% lines,       99.77% lines,       sign-off
                         99.73% branches     99.73% branches
=======================  ==================  ==================  ======================

Run 009's bank figures took the farthest bank from the core's centre and
timed scatter requests too, so they are not comparable with run 011c's
(section 2.4). The timing record by path class is in the release record.
Against run 008 (its section 3) the visibility inputs fell from +96.3 to
+52.6 ps, on ``vis_out_ready`` into the residual word register, and the
scatter loop's add from +108.4 to +57.9 ps. The first is the price of the
hold repair with ideal input edges, which put buffers on the input paths
(section 2.1). The second follows the route stage's setup repair, which
resized 13,705 cells in release 1.0 and did not run here (section 2.1).
Every other class moved by less than 14 ps.

2 Findings
==========

2.1 ECO stage size (F1)
-----------------------

The ECO stage of release 1.0 added 835 hold buffers, resized 220 cells and
routed 2,065 nets again. Two causes were found. The repairs after the clock
tree and at global route timed input hold with the specified ``BUFx4``
driver, and only the ECO stage timed it with an ideal edge, so 30 input
paths reached the ECO below its 10 ps margin. The larger part, however, was
padding: with a hold margin of 0 or more the hold repair also buffers
endpoints that already meet the margin by a few ps. Of the 835 buffers, 617
sat on paths that no input reaches and that had at least 15.9 ps of hold
slack before the ECO.

``flow/constraints.tcl`` now writes one copy of the constraints for the
layout stages, with the driver kept on the clock ports, the driver on the
data inputs for setup alone and a zero input transition for hold. The tree,
route and ECO stages all read that copy, and only that copy, since a driver
read from an earlier SDC stays on the hold side (23.6 against 13.0 ps on
``tile_in_data[188]``). The ECO stage adds its margin to the clocks' hold
uncertainty and repairs to just below zero, so it mends the endpoints under
the margin and pads none that meet it. The SDC that sign-off reads is
unchanged. The ECO record of run 011c is in the next table.

=====================  =============  =============
Figure                 Release 1.0    Release 1.0.1
                       (run 009)      (run 011c)
=====================  =============  =============
Cells added            835            1
Cells resized          220            1
Cells moved            2              0
Nets routed again      2,065          4
Extracted hold at FF,  -2.3 to +10.4  +8.4 to +12.6
before and after (ps)
Sign-off setup, SS     +39.9 ps       +34.1 ps
Sign-off hold, FF      +17.3 ps       +16.1 ps
Placed cells           80,999         80,395
Cell area              12,690 um2     12,621 um2
=====================  =============  =============

Setup at global route was +17.6 ps, above the 10 ps repair margin, against
+0.2 ps in release 1.0, so the route stage's setup repair had nothing to
mend, and sign-off's setup slack fell from +39.9 to +34.1 ps. Whether the
new constraints or the variation of placement and tree raised the figure at
global route was not separated by further runs. The hold buffers of the tree
and route stages rose from 11,875 to 12,250, of which about 27 more lie on
input paths.

2.2 Equivalence verdict outside tools/ (F2)
-------------------------------------------

The release record parsed the equivalence tool's own message, and its bad
case held that message. The equivalence job (``tools/flow.mk``) now reads
the tool's exit code and verdict line, which must agree, and writes the
project's own line ``EQUIVALENCE PASS`` or ``EQUIVALENCE FAIL`` with the
reason to ``verdict.txt``. The release record reads only that line. The
record now exits 2 for a log that it can't read and 1 for a failed release,
and ends with ``RELEASE PASS`` or ``RELEASE FAIL`` and the reasons. The bad
case is run 009's folder with one fault planted, a slack group failing at
-2.11 ps, and ``make release-record-bad`` passes only if the record reads
every log and fails with ``RELEASE FAIL: sign-off FAIL``. ``make
equivalence-bad``, a new own check, swaps the inverter that drives
``vis_in_ready`` in a copy of the placed netlist and passes only with the
verdict not equivalent. Its first run showed that the tool spells that
verdict with a hyphen, which the first parser missed.

2.3 Shift-mode models (F3)
--------------------------

``make views`` now writes ``mce_shift_slow.lib`` and ``mce_shift_fast.lib``,
one session a corner, from the shift constraints without their drivers and
with the corner's SPEF. Both are committed and listed under ``[[rebuilt]]``.
The views check reads them back at SS and FF in a top session with the
shift constraints and compares every port group with the routed block,
seventeen sessions in all. With ``test_mode`` at 1 OpenROAD turns off the
normal clock arc of the platform's clock gate, so that 14,912 of 14,997
register clock pins had no rising edge in shift mode. The check's block
sessions therefore read copies of the cell libraries without the gates'
conditional arcs, and fail on any register clock pin without a rising edge
or any scan port untimed on either side. ``make views-check-bad`` now also
refuses a shift model that lost ``scan_out[3]``.

2.4 Farthest bank (F4)
----------------------

The bank path check took the bank farthest from the core's centre (bank 13)
and the timing record the one farthest from the lane registers that it
serves (bank 6). The definition kept is the second, because each bank is
read by one gather lane and the distance from the centre says little about
that read's route (spec, section 8.5). Both scripts time the same four
gather hops of every bank, report each bank's cycles and slack, and judge
all banks, so the bank with the least slack decides. The scatter reads are
timed in the crossbar class.

2.5 Release record labels (F5)
------------------------------

The record lists the own checks on the design with their PASS lines, and
then the checks on bad inputs under their own heading, each FAIL line marked
``expected``.

3 Testbench (F6)
================

The testbench kept ``reg_clk`` at a whole number of core cycles with a
fixed phase, and its arithmetic used the asked period. At 0.833 ns the
phases run failed at its first step, and the 416.5 ps half period ran as
417 ps. The testbench now runs ``clk`` at the asked period rounded to whole
picoseconds (833 ps, with the odd picosecond in the low half), measures the
``clk`` edges at which the engine enters and leaves reset, and judges a
register request sampled on a ``reg_clk`` edge by the engine's state at the
second edge before it. Both outcomes are allowed only where that edge falls
exactly on the entry or exit edge, which is the one edge that the interface
specification, section 7.2, leaves open.

The twelve runs of sign-off now hold every run. The joined runs
``latency+wake``, ``cold_start+random`` and ``phases+drift`` run their tests
in turn in one simulation. A ``cold_start`` run refuses to start without a
random start state. ``drift`` runs ``reg_clk`` 3 ps longer than a whole
number of core cycles under traffic, register accesses and both resets,
until the phase has met every tenth of the core period. ``make bench`` runs
the entries of both design descriptions, each at its own period. The runs
are listed in the specification, section 10.2, and their times in seconds
in the next table: ``make bench`` at commit 2bc1f5d, whose bench and runs
are those of 2ede8f3, and sign-off's bench check at 2ede8f3.

=====================  ==========  ==========  ==========  ==========
Run                    make bench  make bench  sign-off    sign-off
                       1.0 ns      0.833 ns    1.0 ns      0.833 ns
=====================  ==========  ==========  ==========  ==========
workload               0.96        1.19        0.19        0.16
reset_core             1.18        0.71        0.13        0.15
reset_reg              0.38        0.37        0.06        0.08
edges                  0.40        0.41        0.11        0.13
backpressure           0.67        0.65        0.10        0.10
registers              0.46        0.61        0.09        0.13
tiles                  0.40        0.41        0.06        0.06
latency+wake           0.55        0.58        0.15        0.15
bypass                 0.48        0.60        0.09        0.08
cold_start+random 1    1.28        1.31        0.17        0.30
cold_start+random 2    1.08        1.56        0.22        0.20
phases+drift           3.54        4.12        0.66        0.60
=====================  ==========  ==========  ==========  ==========

The sign-off columns are the simulation times of sign-off's bench runs on
Verilator at the same commit, 2.0 and 2.1 s for all twelve against the 40 s
budget. ``make bench`` took 27 s in all, against 13 s for release 1.0's
fifteen runs at one period. Sign-off's gate-level runs take 637 s summed over
all runs and starts, against 390 s at release 1.0, most of the rise in
``phases+drift`` (about 34 s a start on the final netlist).

Sign-off's bench check passed at both periods (runs 011a and 011b), and its
mutants and coverage stayed as at release 1.0: 27 of 30 mutants and 19 of
20 control mutants caught, with the same four survivors, and 99.77% of lines
and 99.73% of branches reached (run 011a). At 0.833 ns the mutants and
coverage gave the same figures and survivors, and the gate-level runs passed
all 24 items on the synthesized and final netlists of the release layout
(run 011d). A register port whose core-reset
synchronizer was one stage longer or shorter, in a copy of the RTL outside
the project, failed ``reset_core`` and ``phases+drift`` at both periods.

4 The 1.2 GHz grade
===================

The grade's configuration is ``signoff/mce_1200.toml`` with the locked
``signoff/mce_1200.limits.toml``, its design description
``design_1200.json`` and its constraints ``constraints/mce_1200_func.sdc``.
It reads the 1.0 GHz layout, since the grade has no layout of its own yet.
Run 011b passed lock, design and bench. Its slack group failed at 833 ps, as
expected of a layout built for 1000 ps, and its other timing groups passed.
Setup at SS is -132.9 ps (1,712 of 32,684 endpoints, -96.68 ns in all),
5.8 ps worse than on the 1.0 layout (run 010a), as at 1000 ps. At TT 15
endpoints miss by up to 2.0 ps, on ``vis_out_ready`` into the residual word
register, where the new hold repair put a buffer. Hold is +16.1 ps, as at
1000 ps.

The study of the 1.0 layout at 833 ps, with the logic of every port class
and what each class would need, is runs/010-grade-study.rst. The class table
of the release 1.0.1 layout at 833 ps is in the next table (run 011c, on
sign-off's SPEF), beside run 011c's figure at 1000 ps less 167 ps.

=============  =============  =============  =============  ================================================
Class          Run 011c,      Run 011c,      Run 010b,      Worst endpoint at 833 ps (run 011c)
               833 ps (ps)    1000 ps less   1.0 layout,
                              167 ps         833 ps
=============  =============  =============  =============  ================================================
Rest           -132.89        -132.89        -127.11        ``u_gather.g_lane[0]...partial[1][24]``
Ports          -114.41        -114.41        -78.33         ``u_subtract.vis_out_data[27]``
                                                            (``vis_out_ready``)
Scatter loop   -109.14        -109.14        -58.62         ``u_scatter.g_lane[0]...part_sum[3]`` (add)
Clock gates    +33.72         +33.72         +31.03         ``u_crossbar_gate.u_cell/ENA``
Crossbar       +33.50         +33.50         +47.25         ``u_crossbar.g_bank[2].u_bank.bank_address[5]``
Bank read      +178.58        +178.58        +170.87        ``u_crossbar.g_bank[11].u_bank.bank_valid``
Crossings      +611.20        +611.20        +612.96        ``u_config.captured_address[1]``
=============  =============  =============  =============  ================================================

Every class moves by exactly 167 ps, as on the 1.0 layout. Among the ports,
``vis_out_ready`` (-114.41 ps), ``vis_in_valid`` (-112.61 ps),
``tile_out_ready`` (-108.29 ps) and ``vis_in_data`` (-66.16 ps) miss, and
``tile_in_valid`` keeps +0.29 ps. The 1.0.1 layout is a worse start for the
grade than the 1.0 layout in the ports and the scatter loop, for the reasons
given in section 1. The logic behind each port and what each class would
need are as in runs/010-grade-study.rst, sections 4 and 5. The grade needs a
layout of its own, built to 833 ps.

5 What was not run
==================

The grade's full sign-off was not run, since it has no layout of its own.
Its gate-level simulation, mutants and coverage at 0.833 ns ran once, after
the release (run 011d), and are not part of ``make release`` or CI.

The bench checks the open register edge after a core reset where the
reset's edge and the register edge coincide exactly. The simulator then
always refused, so a bench error that allowed that edge 1 ps late would not
be seen. The drift run meets such a coincidence by chance (once in 30 to 38
window checks), and the fixed phases meet it on purpose. No run hits an
access that the core answered just before a core reset acted, or a request
whose second earlier edge coincides with the reset's entry.

The loss of setup at the visibility inputs and in the scatter loop
(section 1) was not split between the constraint change and the skipped
setup repair by further runs. The ECO stage no longer pads endpoints that
meet its margin, and it still extracts with one RC corner for SS and FF.

The views check's shift sessions read copies of the cell libraries without
the clock gate's conditional arcs. That change has no bad input of its own.
If it stopped working, the check's guards on register clock pins and scan
ports would fail it. The bad shift model is derived at SS only.

The read distance of a bank is the Manhattan distance from its macro's
centre to the mean centre of its lane's registers, a stand-in for the routed
wire. ``make equivalence-bad`` takes 3.5 minutes and runs with the own
checks, not in CI.
