.. ============================================================================
.. 009-release.rst  Release 1.0 from a clean checkout
.. ============================================================================

=======================
009 Release 1.0
=======================

Run 009 is ``make release`` from a clean checkout of commit f6c71af with an
empty build folder. It built every result from the committed files: the
layout with its ECO stage, the GDS, the hand-off views, the picture and the
timing record by path class. It ran sign-off with ``--release``, the
equivalence of the final netlist against the RTL and the project's own
checks. The run took 47 minutes on 8 threads, of which sign-off took 19.
Its record, written by the release target, is
``runs/009-release-record.txt``.

1 Verdict
=========

The release record gives the next verdicts.

=======================  ==========================================================
Step                     Result
=======================  ==========================================================
Commit                   f6c71af, clean
Sign-off, release bars   SIGNOFF PASS: 30 passed, 4 not applicable (frozen, antenna,
                         levels, faults)
Lock                     the locked limits match the project's copy
Rebuilt views            ``views/mce.lef``, ``mce_slow.lib`` and ``mce_fast.lib``
                         equal the views just built
Record                   22 figures within 2% of ``runs/signoff.csv`` (run 008)
Equivalence              final netlist equivalent to the RTL, ``golden_x: free``
Own checks               14 of 14 steps passed: seven checks and the refusal of
                         each one's bad input
=======================  ==========================================================

The own checks' part of the record lists the PASS lines of the seven checks
and then the FAIL lines with which each refused its bad input. The four
checks that were
not applicable have no input in this design: no frozen configuration, no
antenna rules in the kit, no hardened block among the macros and no
``[[fault]]`` entry.

2 Figures
=========

The figures of the hand-off are in the next table. The layout and its DEF are
the same as in run 008.

=======================  ==================  ======================================
Figure                   Run 009             Source
=======================  ==================  ======================================
Setup slack, SS          +39.9 ps            sign-off, gather partial product
Hold slack, FF           +17.3 ps            sign-off, scan hop
Hold at FF, ideal edges  +11.5 ps            views check, ``reg_wdata[26]``
Clock skew               33.9 ps             sign-off, ``clk``
Clock latency            321.7 ps            sign-off, ``clk`` at SS
Port register skew       17.3 ps             sign-off, limit 50
IR drop                  0.72%               sign-off, VDD, limit 2.5%
Power                    85.2 mW             sign-off, TT workload, macros 67.9
Cell area                12,690 um2          sign-off, no fill or taps
Die area                 46,144.2 um2        sign-off, goal 46,143 to 46,145
Router and DRC           0 and 0             sign-off
Idle ratio               7.05%               own check, 2.509 / 35.564 mW
SLVT share               7.77%               own check, of 80,999 cells
Farthest bank            13, 4 cycles,       own check, bank path
                         +507.3 ps
Least bank slack         4, 4 cycles,        own check, bank path
                         +334.1 ps
Mutants caught           90%, control 95%    sign-off
Coverage                 99.77% lines,       sign-off
                         99.73% branches
=======================  ==================  ======================================

The timing record by path class in the release record agrees with the one
in runs/008-closure.rst, section 3, which names what limits each class.

3 Views read back
=================

The views check passed on the release's views. The abstract loads with the
technology LEF, has the die's size, and holds all 785 signal pins on their
specified edge and layer, with the supply on M9. A chip-top session with the
timing models under the specification's budgets reads every port group
within the tolerance of doc/integration.rst, section 9, and every group's
setup and hold is positive at SS and FF, with the specified drivers and with
ideal input edges. The worst input hold at FF with an ideal edge is +11.51 ps
at ``reg_wdata[26]``, in the block and at the top alike. The views of the
layout before the ECO stage had failed the same check at -1.08 ps.
