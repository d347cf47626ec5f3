.. ============================================================================
.. 018-release-2.2.rst  Release 2.2, the unload order and the macro checks
.. ============================================================================

=================
018 Release 2.2
=================

Release 2.2 mends two faults of release 2.1: an UNLOAD write that a load
requested while the write is decided could overtake (block specification,
section 15; design review, H1 and H2), and the macros' setup and hold
checks, which the constraints timed at 50 ps instead of 55 ps (H3). The
first is a second change on the spares, made in the same metal-only ECO on
the release 2.0.1 database as release 2.1's. Run 018 covers the trial
(018a, sections 1 to 4) and the release run from a clean clone (018b,
sections 5 to 8).

1 ECO stage (018a)
==================

``make eco-layout`` on the release 2.0.1 final database (DEF MD5
3eacfddb..., rebuilt by ``make final`` from ``constraints/layout_2.0.1.sdc``)
ran the stage on the 48 rows of both changes' tables in about 30 s on 8
threads. The stage's record:

::

    cells added                           0
    cells removed                         0
    cells moved                           0
    cells resized                         0
    nets changed                         39
    nets created                         14
    antenna violations                    0
    ECO paths, setup at SS (ps)        98.5
    ECO paths, hold at FF (ps)         35.9

The router laid 430 um of wire (M2 86, M3 151, M4 176, M5 17 um) and 729
vias with no violation. The ECO paths are timed on the stage's own
extraction at 833 ps under the new constraints (section 2). The least
setup slack is ``u_tile.tile_busy`` into ``u_config.scale[4]`` through the
new refusal term, and the least hold slack is still
``u_config.response_data[8]`` into itself. The paths through the load
start keep +267.7 ps of setup (from ``u_config.unload_request``) and
+97.1 ps of hold (from ``u_tile.load_request``).

Two earlier tables failed (design review, H4 and H5):

- Taking ``busy_status`` from the D net of ``tile_busy`` through the spare
  buffer of ``grid26`` made it a path from ``tile_in_valid``: -95.0 ps of
  hold at FF at ``u_config.busy_status/D``, with the port buffer, two
  inverters and the OR3 of the tile flag's next state (115.2 ps of data
  against 210.1 ps of required time).
- The OR4 of ``grid26`` read ``net1689`` (``unload_request``), which the
  base routes on M6 and M7. The stage routed it again on M2 to M5, and
  sign-off's frozen check failed on M6, M7, V5 and V6, one via each.

2 Macro check derate
====================

The four SDCs now carry ``set_timing_derate -cell_check`` 1.10, early and
late, on the macro. One path into ``ce_in`` of a bank, timed on the base
database with placement parasitics under each constraint file:

=======================  ====================  ====================
Figure                   layout_2.0.1.sdc      mce_1200_func.sdc
=======================  ====================  ====================
Library setup time       50.00 ps              55.00 ps
Library hold time        50.00 ps              55.00 ps
Setup slack at SS        +543.73 ps            +538.73 ps
Hold slack at FF         +17.83 ps             +12.83 ps
=======================  ====================  ====================

``make final`` reads ``constraints/layout_2.0.1.sdc``, the copy of the
constraints that the release 2.0.1 layout was built with, and gave the same
final DEF (MD5 3eacfddb0153a241876dbb095fa18f52). The base's views,
written again under the new constraints, equal the committed ones.

3 Trial sign-off (018a)
=======================

``signoff run signoff/mce_1200_eco.toml`` on the database of the second
table gave ``SIGNOFF FAIL mce_1200_eco: 28 passed``, failed on ``frozen``
(H5), ``equiv`` (seven registers' next states against a stale reference,
H6) and ``rebuilt`` (views not yet copied). Its ``slack`` group passed, with
setup +11.4 ps and hold +7.9 ps. The least hold is now a macro check:

::

    Startpoint: u_crossbar.g_bank[0].u_bank.bank_data[57]$_DFFE_PP_
    Endpoint: u_crossbar.g_bank[0].u_bank.u_sram.u_macro
                              0.0550    0.2643   library hold time
                                        0.0079   slack (MET)

With the stamp fixed, ``make eco-equivalence`` proved the ECO netlist
against the patched RTL in 30 s.

4 Bench
=======

``make eco-bench`` passed its 24 runs at 1.0 and 0.833 ns. The new test
``unload_race`` gave:

::

    1.0 ns    7 writes refused, the last at 3, 16 taken with the unload first,
              the first at 4, and 0 breaking the order
    0.833 ns  7 writes refused, the last at 3, 18 taken with the unload first,
              the first at 4, and 0 breaking the order

The patched bench on the release 2.1 RTL fails it at both periods:

::

    BENCH FAIL ordering: UNLOAD write 0000001f taken, but the load offered 3
    edges after the anchor ran first, its first beat on edge 5: the unload
    must run first or the write be refused

5 Release run (018b)
====================

``make release`` ran from a clean clone of commit abd25aa in the project's
place, with an empty build folder, from 11:28 to 13:57 (149 min) on 8
threads. It built the release 2.0.1 database (final DEF MD5
3eacfddb0153a241876dbb095fa18f52) and the ECO on it (final DEF MD5
e53b3e74935865021737f98c853443f0, the trial's), then ran the sign-off
stream and the own-check stream side by side.

::

    SIGNOFF PASS mce: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mce_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mce_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mce_1200_eco: 31 passed; not applicable: antenna, levels, faults
    EQUIVALENCE PASS final netlist: equivalent to the RTL
    EQUIVALENCE PASS ECO netlist: equivalent to the RTL
    MASKS 8 changed: M2 V1 V2 M3 V3 M4 V4 M5
    RELEASE PASS

Each configuration ran under ``--release`` and the new constraints, and
``tb/pending`` is empty. The own checks passed 19 of 19 and 8 of 8 on the
2.0.1 database, and 13 of 13 and 10 of 10 on the ECO database, with the
spare check of the 48-row table and its bad input, the scan shift of
every chain, the four-state run, the views read back, the mask list's two
tests and the ECO's equivalence bad input (refused, no answer). The ECO
configurations' ``frozen`` group passed 15 of 15 with 39 nets rerouted
(ceiling 46), and ``record`` passed against the rows of the ``--record``
runs of section 4's database, whose DEF is the release run's. The record
is ``runs/018-release-record.txt``.

=======================  ==========  ==========  ==========  ==========
Figure                   2.0.1 1.0   ECO 1.0     2.0.1 1.2   ECO 1.2
=======================  ==========  ==========  ==========  ==========
Setup at SS (ps)         +71.2       +75.0       +7.1        +11.1
Hold at FF (ps)          +7.9        +7.9        +7.9        +7.9
Power at TT (mW)         85.93       85.93       98.00       98.00
Static IR drop           0.92%       0.92%       0.99%       0.99%
Port registers' skew     11.5 ps     11.5 ps     11.5 ps     11.5 ps
Nets rerouted            --          39          --          39
=======================  ==========  ==========  ==========  ==========

The mask list against release 2.0.1 gave M2 207, V1 115, V2 297, M3 196,
V3 162, M4 94, V4 42 and M5 21 polygons of XOR. Against release 2.1's
GDS, rebuilt from commit d8d1d06 (ECO DEF MD5 1dfaab93..., as released),
the same eight layers differ, since the stage routes release 2.1's nets
again.

6 Timing by path class
======================

The next table gives the worst slack of each class, from the release run's
class record on each configuration's sign-off parasitics (setup at SS, hold
at FF), beside release 2.1's (run 017b).

=============  ======  ======  ======  ======  ======  ======  ======  ======
Class          Setup 1.0               Setup 1.2               Hold
-------------  ----------------------  ----------------------  --------------
               2.1     2.0.1   ECO     2.1     2.0.1   ECO     2.1     ECO
=============  ======  ======  ======  ======  ======  ======  ======  ======
ports          +71.5   +71.2   +75.0   +7.5    +7.1    +11.1   +13.2   +13.4
crossings      +790.3  +790.7  +790.3  +623.3  +623.7  +623.3  --      --
clock_gates    +289.9  +289.9  +289.9  +122.9  +122.9  +122.9  +64.4   +64.4
bank_read      +437.2  +437.2  +437.2  +270.2  +270.2  +270.2  +15.7   +10.7
scatter_loop   +203.1  +203.1  +203.1  +36.1   +36.1   +36.1   +12.6   +7.9
status         +406.0  +406.0  +362.9  +239.0  +239.0  +195.9  +19.5   +19.6
clipped        +489.6  --      +320.5  +322.6  --      +153.5  +32.0   +32.1
unload_order   --      --      +279.2  --      --      +112.2  --      +46.0
crossbar       +330.1  +330.1  +330.0  +163.1  +163.1  +163.0  +16.4   +11.4
rest           +185.7  +185.7  +185.7  +18.7   +18.7   +18.7   +9.0    +9.0
=============  ======  ======  ======  ======  ======  ======  ======  ======

The macro check derate takes 5.0 ps of hold from ``bank_read`` (bank 13,
``addr_in[0]``) and ``crossbar`` (bank 4, ``we_in``), and 4.7 ps from
``scatter_loop``, whose worst is now bank 0's ``wd_in[57]`` at +7.9 ps,
the block's least hold. The base's hold classes are within 0.2 ps of the
ECO's except the ports (+11.1 ps), and its setup figures are release
2.0.1's.

The unload order's refusal term feeds the register block's write enable,
so the classes ``status`` and ``clipped``, whose clears read that enable,
lose 43 ps and 169 ps of setup at both periods (their worst paths now
start at ``u_tile.tile_busy``). The least is ``clipped`` at +153.5 ps at
833 ps. The class ``unload_order`` keeps +112.2 ps of setup at 833 ps
(``u_tile.tile_busy`` into ``u_config.scale[4]``) and +46.0 ps of hold
(``u_config.unload_request`` into ``u_tile.unload_tile``, a path of the
base).

The ports' setup gains 3.8 ps at both periods on the ECO database. The
worst paths are those of the base (the reset's bound at 1.0 GHz,
``vis_in_data[80]`` into ``u_input.tail_data[80]`` at 1.2 GHz), but the
port budgets count from the register whose clock arrival lies nearest the
mean, and on the ECO database the sign-off constraints pick
``u_gather.g_lane[3].u_lane.u_weight.weight[9]`` (360.9 ps at SS) where
the base's pick arrives at 364.7 ps. Why the pick moved was not read, and
the gain is not counted as margin.

7 The ECO's own paths
=====================

The ECO stage's report on its own extraction at 833 ps (section 1) and the
class record on sign-off's parasitics agree in their worst paths:

============  ===================================================  ==========  ========
Step          Worst setup endpoint and start                       Setup SS    Hold FF
============  ===================================================  ==========  ========
refusal       ``u_config.scale[4]`` from ``u_tile.tile_busy``      +112.2 ps   +50.0 ps
start         ``u_tile.beat[7]`` from ``u_config.unload_request``  +272.8 ps   +46.0 ps
============  ===================================================  ==========  ========

The worst hold of each step is a path of the base: ``u_tile.tile_busy``
into ``u_config.busy_status`` and ``u_config.unload_request`` into
``u_tile.unload_tile``.

No path needed a spare buffer. The refusal's run from ``rebuffer4162`` to
cluster ``grid41`` is about 33 um, and the load start's from the tile
controller to ``grid26`` about 19 um each way.

8 What failed, was noticed or is open
=====================================

- The first table (H4) failed hold by 95 ps at ``busy_status``, and the
  second (H5) failed the frozen check on ``net1689``'s M6 and M7 vias.
- The reference synthesis of the patched RTL was stale after the patch
  changed (H6): the equivalence job gave no answer after 16 minutes, and
  sign-off's ``equiv`` group found seven registers changed.
- The ID register reads version 3 in releases 2.1 and 2.2, so software can
  not tell them apart from the ID. The job asked for no function change,
  and the ID was left as it is.
- STATUS TILE_BUSY still reads ``busy_status``, one edge behind the tile's
  flag. The bench's register checks allow either value near a transfer
  event, as before.
- ``unload_race`` places the load by clk edges from the anchor, using the
  bench's knowledge of the register port's synchronizer, as
  ``clip_drained`` does. Its outcome checks read the ports alone.
- The macro check derate leaves the block's least hold at +7.9 ps on a
  macro's data pin (1.1 ps below release 2.1's worst).
- Not run: a ``--record`` run of the base configurations under the new
  constraints. Their ``record`` group passed against the rows of release
  2.0.1, within 2% of the period for the slacks.
