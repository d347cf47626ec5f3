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
layout and its sign-off (016a). The release run from a clean clone
(``make release``) has not been run yet (section 5).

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
+9.0 ps (+8.2) and power 98.0 mW (97.7). Which path now sets the 1.2 GHz
setup figure was not read (section 5).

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

5 Not done
==========

- ``make release`` from a clean clone in the project's place: not run in
  this session, so release 2.0.1 is not released, and ``runs/signoff.csv``
  still holds release 2.0's figures.
- Timing by path class at 1000 and 833 ps beside release 2.0's, the
  clock tree's mean arrival from the release run, and the reading of the
  1.2 GHz grade's worst path in the new layout: not done.
- ``hold14921`` (an RVT port hold buffer on the 1.2 GHz worst path in
  release 2.0): not judged on the new layout.
- The own checks at both periods, mutants, coverage, the four-state run
  and the scan shift simulation on the final netlist: not run on the
  trial layout apart from those in section 3.
