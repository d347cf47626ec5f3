.. ============================================================================
.. 013-release-1.1.rst  Release 1.1 from a clean checkout
.. ============================================================================

=================
013 Release 1.1
=================

Release 1.1 signs off the 1.0 GHz and 1.2 GHz grades on one layout, built
for 833 ps as run 012 describes. It changes no RTL. Run 013 was ``make
release`` from a clean checkout of commit 07a508c with an empty build
folder, on 8 threads. It took 107 minutes (106 min 37 s), of which the
flow took about 3 minutes, the two sign-off runs about 20 minutes each,
the own checks 31 minutes at 1.0 GHz and 22 at 1.2 GHz, and the timing
record by path class about 10. The release record is ``runs/013-release-record.txt``, which
``make release`` wrote (``scripts/release_record.py``) and which is
committed as written.

Run 013 ran twice on this commit. The first run's build folder was lost
with its machine before its record was committed, so the run was repeated
from a new clean checkout of the same commit, and the committed record and
picture are the repeat's. Both runs gave RELEASE PASS with the same
``final.def`` and the same figures, as far as they were noted from the
first run (slacks, power, IR drop, the bank table and the own checks'
counts).

The layout is the one of runs 012d and 012f: the two ``final.def`` are equal
byte for byte (MD5 89c6933a6cc346ae119972d04ad6a800), so the figures that
run 012g wrote to ``runs/signoff.csv`` are this layout's, and the record
check of both configurations compared against them.

1 Verdict
=========

The release record gives the next verdicts (run 013).

=========================  ==========================================================
Step                       Result
=========================  ==========================================================
Commit                     07a508c, clean
Sign-off, ``mce``          SIGNOFF PASS under ``--release``: 30 passed, 4 not
                           applicable (frozen, antenna, levels, faults)
Sign-off, ``mce_1200``     SIGNOFF PASS under ``--release``: 30 passed, 4 not
                           applicable (frozen, antenna, levels, faults)
Lock                       the locked limits of both configurations and the locked
                           bench match the project's copies
Rebuilt views              the abstract and the four timing models equal the views
                           just built, in both configurations
Record                     22 figures of each configuration within 2% of
                           ``runs/signoff.csv`` (run 012g)
Equivalence                EQUIVALENCE PASS: the final netlist is equivalent to the
                           RTL
Own checks, 1.0 GHz        15 passed, 0 failed: seven checks, their seven bad
                           inputs and the equivalence job's bad netlist
Own checks, 1.2 GHz        6 passed, 0 failed
Release record             RELEASE PASS
=========================  ==========================================================

2 Figures
=========

The figures of the hand-off are in the next table, beside those of release
1.0.1 (run 011c).

===================================  ==================  ==================  ==================
Figure                               Release 1.0.1,      Release 1.1,        Release 1.1,
                                     1.0 GHz             1.0 GHz             1.2 GHz
===================================  ==================  ==================  ==================
Setup slack, SS                      +34.1 ps            +68.3 ps (reset)    +4.0 ps
Setup slack in ``clk``, SS           +34.1 ps            +171.1 ps           +4.0 ps
Hold slack, FF                       +16.1 ps            +9.7 ps             +9.7 ps
Hold slack, FF, ideal input edges    +13.5 ps            +9.8 ps             +9.8 ps
Power at TT (workload)               85.1 mW             85.5 mW             97.5 mW
Static IR drop, VDD                  0.68%               0.74%               0.79%
Cells after synthesis                65,045              67,641              67,641
Cell area after routing              12,621 um2          12,564 um2          12,564 um2
SLVT share                           5.80%               10.44%              10.44%
Idle ratio                           6.84%               7.63%               7.12%
Least bank read slack (bank)         +351.7 ps (11)      +449.3 ps (13)      +282.3 ps (13)
Farthest bank read (bank 6)          +484.4 ps           +467.5 ps           +300.5 ps
Mutants, control mutants             90%, 95%            90%, 95%            90%, 95%
Line and branch coverage             99.77%, 99.73%      99.77%, 99.73%      99.77%, 99.73%
ECO cells added, resized             1, 1                323, 35             323, 35
===================================  ==================  ==================  ==================

The synthesis for 833 ps costs 2,596 cells and 233 um2 of Liberty area
against the 1000 ps netlist, and nearly twice the SLVT share, well inside
the 25% limit. Hold fell by 6.4 ps, because the repair before routing now
keeps 5 ps in hand instead of 20 (run 012c). The ECO stage adds 323 cells,
which the extracted wires ask for under its 10 ps margin, where in release
1.0.1 the margin of 20 ps before routing had left it one.

3 What was not run
==================

The settings
of run 012 were each tried on one placement seed, and the grade study's
cures (c) and (d), a pipeline stage in the gather partial product and a
scatter add over two ages, were not tried, since the layout met without
them. The release record's branch for a grade that is OPEN has no bad input
of its own.
