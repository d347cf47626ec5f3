.. ============================================================================
.. 017-release-2.1.rst  Release 2.1, the clipped status as a metal ECO
.. ============================================================================

=================
017 Release 2.1
=================

Release 2.1 adds the clipped-visibility status CLIPPED (STATUS bit 4), its
clear CLEAR_CLIP (CTRL bit 4) and the ID register's version 3, as a
metal-only ECO on the release 2.0.1 final database (block specification,
sections 13.6 and 14; design review, section 5). Run 017 covers the trial
ECO run and its sign-off (017a, sections 1 to 4) and the release run from a
clean clone (017b, sections 5 to 8).

1 ECO stage (017a)
==================

``make eco-layout`` on the release 2.0.1 final database (DEF MD5
3eacfddb...) ran the stage's three sessions and its splice in 18 s on 8
threads: the 38 pin moves of ``eco/clip_status/changes.txt``, the routing
of the 31 touched nets with every other net held as special wires, and the
final database from the spliced DEF. The stage's record:

::

    cells added                           0
    cells removed                         0
    cells moved                           0
    cells resized                         0
    nets changed                         31
    nets created                         11
    antenna violations                    0
    ECO paths, setup at SS (ps)       248.2
    ECO paths, hold at FF (ps)         35.9

The router laid 309 um of wire (M2 71, M3 108, M4 123, M5 6 um) and 635
vias with no violation, and reached no layer above M5. The ECO paths are
timed on the stage's own extraction at 833 ps with the open-gate libraries.
The least setup slack is ``u_config.scale[4]`` into
``u_config.response_data[4]`` through the new read term, and the least
hold slack is ``u_config.response_data[8]`` into itself through the moved
pin of ``_095383_``.

Before the timing and tests were refined, sign-off's ``frozen`` and
``equiv`` groups ran on this first database, each with its own ``--out``:

::

    PASS  frozen       15 of 15 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 102 s

``frozen`` gave 0 changes for base layers, placement, clock tree, ports,
pins, pin order and outline, and for the layers M6, M7, M8, M9, V5, V6, V7
and V8, with 31 nets rerouted. The ceiling of rerouted nets was then set at
37 (31 with 20%). A second run with M1 also held failed on it:

::

    fail layer/M1: 26 changes: _000143_ (VIA12 new at 98.901 139.941), ...

The check counts each new M1-M2 via's landing as M1, while the M1 mask of
the GDS is unchanged (section 3), so M1 is not held (design review, G2).

2 Views and abstract
====================

``make eco-views`` wrote the ECO's abstract and four timing models. The
first abstract listed VDD and VSS ahead of the signal pins, because the
ECO's database is read from DEF, whose PINS section begins with the
supply pins. The final session now makes the supply pins again after the
signal pins (design review, G1), and ``views/eco/mce.lef`` equals
``views/mce.lef`` apart from its two note lines. The models keep the 785
pins. The arcs counted as ``related_pin`` entries are 1,933 at SS and 1,931
at FF, against 1,930 and 1,933 in release 2.0.1.

3 Mask list
===========

``scripts/mask_list.py`` compared the base and ECO GDS layer by layer in
75 s (a hierarchy screen, then a tiled XOR of the layers that it could not
prove equal):

::

    20/0 M2 183 0.8668 | 21/0 V1 100 0.0324 | 25/0 V2 269 0.0872 | 30/0 M3 172 1.9331
    35/0 V3 140 0.0605 | 40/0 M4 78 3.5688 | 45/0 V4 30 0.0173 | 50/0 M5 15 0.1905
    MASKS 8 changed: M2 V1 V2 M3 V3 M4 V4 M5

Each line gives the layer, the XOR's polygon count and its area in um2.
M1 was compared by XOR, since the via instances changed, and is equal.
The script found no layer on the base GDS against itself, and exactly
M5 with one rectangle of 0.5 um2 on a copy with one added shape.

4 Sign-off on the trial ECO database
====================================

``signoff run signoff/mce_eco.toml --record`` on the trial database gave
``SIGNOFF PASS mce_eco: 30 passed``, with setup +71.5 ps, hold +9.0 ps and
85.9 mW, the figures of release 2.0.1 within 0.3 ps. The bench passed 16
of 16 items and the gate-level runs 24 of 24 on the ECO netlist, the new
tests among them. Its mutants kept the base's three survivors, none in the
new logic. ``signoff run signoff/mce_1200_eco.toml --record`` after it gave
``SIGNOFF PASS mce_1200_eco: 30 passed``, with setup +7.5 ps (+7.1 in
release 2.0.1), hold +9.0 ps and 98.0 mW. Both runs wrote the ECO
configurations' rows of ``runs/signoff.csv``.

5 Release run (017b)
====================

``make release`` ran from a clean clone of commit f2180b6 in a folder of
its own, with an empty build folder, from 23:25 to 01:55 (150 min) on 8
threads. It built the release 2.0.1 database (final DEF MD5
3eacfddb0153a241876dbb095fa18f52, as in release 2.0.1) and the ECO on it
(final DEF MD5 1dfaab9395ea278f008f931651ba74b9, the trial's), then ran the
sign-off stream and the own-check stream side by side.

::

    SIGNOFF PASS mce: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mce_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mce_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mce_1200_eco: 31 passed; not applicable: antenna, levels, faults
    EQUIVALENCE PASS final netlist: equivalent to the RTL
    EQUIVALENCE PASS ECO netlist: equivalent to the RTL
    MASKS 8 changed: M2 V1 V2 M3 V3 M4 V4 M5

Each configuration ran under ``--release``, and ``tb/pending`` is empty.
The own checks passed 19 of 19 and 8 of 8 on the 2.0.1 database, and 13 of
13 and 10 of 10 on the ECO database. The ECO's runs include the spare
check of the ECO's table with its bad input, the scan shift of every chain
at its length with the two used spare flops, the four-state run, the views
read back, the mask list's two tests and the ECO's equivalence bad input
(refused, no answer after about ten minutes). ``runs/signoff.csv`` holds
the ECO configurations' rows from the ``--record`` runs on the trial
database, whose DEF is the release run's, and sign-off's ``record`` group
passed against them.

The next table gives sign-off's figures of both layouts in the release
run.

=======================  ==========  ==========  ==========  ==========
Figure                   2.0.1 1.0   ECO 1.0     2.0.1 1.2   ECO 1.2
=======================  ==========  ==========  ==========  ==========
Setup at SS (ps)         +71.2       +71.5       +7.1        +7.5
Hold at FF (ps)          +9.0        +9.0        +9.0        +9.0
Power at TT (mW)         85.93       85.93       98.00       98.00
Static IR drop           0.92%       0.92%       0.99%       0.99%
Port registers' skew     11.5 ps     11.5 ps     11.5 ps     11.5 ps
Nets rerouted            --          31          --          31
=======================  ==========  ==========  ==========  ==========

6 Timing by path class
======================

The next table gives the worst slack of each class before (2.0.1) and after
the ECO, from the release run's own class record on each configuration's
sign-off parasitics (setup at SS, hold at FF).

=============  =========  =========  =========  =========  =========  =========
Class          Setup 1.0             Setup 1.2             Hold
-------------  --------------------  --------------------  --------------------
               2.0.1      ECO        2.0.1      ECO        2.0.1      ECO
=============  =========  =========  =========  =========  =========  =========
ports          +71.2      +71.5      +7.1       +7.5       +11.1      +13.2
crossings      +790.7     +790.3     +623.7     +623.3     --         --
clock_gates    +289.9     +289.9     +122.9     +122.9     +64.4      +64.4
bank_read      +437.2     +437.2     +270.2     +270.2     +15.7      +15.7
scatter_loop   +203.1     +203.1     +36.1      +36.1      +12.6      +12.6
status         +406.0     +406.0     +239.0     +239.0     +19.5      +19.5
clipped        --         +489.6     --         +322.6     --         +32.0
crossbar       +330.1     +330.1     +163.1     +163.1     +16.4      +16.4
rest           +185.7     +185.7     +18.7      +18.7      +9.0       +9.0
=============  =========  =========  =========  =========  =========  =========

No class moved by more than 0.4 ps at either period, except the ports'
hold, which gained 2.1 ps at ``u_input.tail_data[34]``. The input
registers stand beside the decoder, where the touched nets run, but the
paths behind these small changes were not read. The 1.2 GHz worst path is
still ``vis_in_data[80]`` into ``u_input.tail_data[80]``, now +7.5 ps.

7 The ECO's own paths
=====================

The class ``clipped`` gives the ECO's three steps at 833 ps:

============  ==========================================  ==========  ========
Step          Worst endpoint and start                    Setup SS    Hold FF
============  ==========================================  ==========  ========
flag          ``spare_grid41_flop_0/D`` from the gather   +394.7 ps   +46.6 ps
              unit's fetch state (setup), from
              ``u_input.decoded_clipped`` (hold)
status        ``spare_registers_b_flop_0/D`` from the     +322.6 ps   +43.7 ps
              address register (setup), from the flag
              (hold, the run from the decoder's cluster)
response      ``u_config.response_data[4]/D`` (setup),    +518.8 ps   +32.0 ps
              the status flop's scan link (hold)
============  ==========================================  ==========  ========

The flag's run from cluster ``grid41`` to cluster ``registers_b`` is about
12 um and needs no spare buffer. The moved read pins keep the ECO stage's
figures, on that stage's own extraction: +248.2 ps of setup at
``u_config.response_data[4]`` through the new read term (from
``u_config.scale[4]``) and +35.9 ps of hold at ``u_config.response_data[8]``. No path of the ECO needed another spare,
another route or a buffer.

8 What failed, was noticed or is open
=====================================

- The project's equivalence job ended without an answer (exit 2) on the
  first ECO netlist, with the patched synthesis's hints, after 14 minutes,
  and so did runs without hints, with the numbered nets renamed, with nets
  matched to the patched synthesis's names, and against the patched
  synthesis alone. The patched synthesis maps the design again (hundreds of
  cells of a kind differ), and the two used spare flops had no name that
  the reference knows. With them renamed in the job's copy of the netlist,
  the proof takes 33 s (design review, G3).
- The ECO's equivalence bad input (a wrong ID term) is refused only as no
  answer, after about ten minutes: the tool's random runs do not complete a
  register access, so it finds no trace.
- The first views of the ECO listed the supply pins ahead of the signal
  pins (G1), and a frozen run with M1 held failed on the new vias (G2).
- ``timing_classes.tcl`` read the stock libraries, and its first run on the
  ECO refused the class ``clipped`` for want of a timed path into the flag
  (F5). It now reads the open-gate libraries on both layouts, which changed
  no figure of release 2.0.1's classes.
- Not run: a separate ``--record`` run of the release build (the rows come
  from the trial build of the same DEF). The patched bench's runs with
  other start states and seeds (160 runs at both periods) ran outside
  sign-off, on the patched RTL only.
