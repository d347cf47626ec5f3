.. ============================================================================
.. integration.rst  Notes for the chip integrator
.. ============================================================================

=================================
Ormskirk-MCE integration notes
=================================

1 Design
========

``mce`` is one flat ASAP7 hard block, the major-cycle engine of the imaging
accelerator, and the chip carries 32 of them. It runs on ``clk`` at 1.0 GHz,
or at 1.2 GHz (833 ps) in the faster speed grade, and on ``reg_clk`` at 100
MHz. One layout and one set of views serve both grades (section 2). Its
ports, registers and reset behaviour are given in the interface
specification, and its floorplan, clocking and port budgets in the block
specification. These notes give what the chip needs beyond them. Figures
marked run 013 come from the run of ``make release`` for release 1.1 at
commit 07a508c. Release 2.0 hands off a new layout with the same outline,
pins, macro placement and constraints, and section 14 gives what it
changes. Releases 2.1 and 2.2 are metal-only ECOs on the release 2.0.1
layout, and the views of release 2.2 stand under ``views/eco/`` (section
15). The figures of run 013 elsewhere in these notes are release 1.1's.
Where a figure differs
between the grades, both are given, and the 1.2 GHz grade's alone is in
section 12.

2 Hand-off views
================

``make views`` writes the views in the next table into ``build/views/`` from
the routed database. The abstract and the four timing models are also
committed under ``views/``, and sign-off checks that they equal each rebuild
(``[[rebuilt]]`` in ``signoff/mce.toml`` and ``signoff/mce_1200.toml``). Two
builds from one database give the same bytes.

The views are written under the 1.2 GHz grade's constraints
(``constraints/mce_1200_func.sdc`` and ``mce_1200_shift.sdc``) and serve
both grades. Written under the 1.0 GHz constraints instead, the functional
models differ in one value only, the minimum period of ``clk``, which is
854.3 ps there and 833.0 ps here, and the abstract and the shift models are
equal byte for byte (run 012). The arcs of the models do not depend on the
period. The shift model at SS states a minimum period of 854.3 ps for
``clk`` from either constraints, against the 10 ns of the shift clocks. The views check reads them back under each grade's own constraints
(section 9). The two SDC files of the table are the 1.2 GHz grade's; a 1.0
GHz chip takes ``constraints/mce_func.sdc`` and ``mce_shift.sdc`` of the
repository, without their ``set_driving_cell`` lines.

============================  ============  ==================================================
File                          View          Content
============================  ============  ==================================================
``mce.lef``                   LEF abstract  Outline, pin shapes, supply straps, obstructions
``mce_slow.lib``              Liberty       Functional mode at SS, 0.63 V, 100 C
``mce_fast.lib``              Liberty       Functional mode at FF, 0.77 V, 0 C
``mce_shift_slow.lib``        Liberty       Scan shift mode at SS, 0.63 V, 100 C
``mce_shift_fast.lib``        Liberty       Scan shift mode at FF, 0.77 V, 0 C
``mce.gds``                   GDS           Layout with the cells and macros merged
``mce.v``                     Netlist       Gate-level Verilog with the scan chains
``mce_slow.spef``             SPEF          Parasitics of both SS models
``mce_fast.spef``             SPEF          Parasitics of both FF models
``mce_func.sdc``              SDC           Functional constraints at 833 ps, without input
                                            drivers
``mce_shift.sdc``             SDC           Scan shift constraints of the 1.2 GHz grade,
                                            without input drivers
============================  ============  ==================================================

Each timing model comes from a session with its own corner alone, under the
constraints of its mode with their ``set_driving_cell`` lines removed, so the
chip's drivers are counted once, at the chip. The shift session of a corner
reads the SPEF that the functional session of that corner extracted, so both
modes rest on the same parasitics. Every model holds one cell, ``mce``, in a
library of the file's name (``mce_slow``, ``mce_fast``, ``mce_shift_slow``
and ``mce_shift_fast``), so a chip can load all four. The models carry no
arc for the bounds between ``clk`` and ``reg_clk``, which lie wholly inside
the block.

2.1 Scan shift models
---------------------

In scan shift mode both clocks run at 10 ns, ``test_mode`` and ``scan_en``
are held at 1, and the eight chains shift from ``scan_in`` to ``scan_out``
(block specification, section 10.1). The shift models time the block under
``constraints/mce_1200_shift.sdc``, which differs from
``constraints/mce_shift.sdc`` only in the bound of the crossings inside the
block, and both keep the budgets of the functional ports, so a chip in
shift mode still times the paths through them. The arcs
of the shift models are given in the next table.

==============================  =====================  ====================================================
Ports                           Clock                  Arcs
==============================  =====================  ====================================================
``scan_in[6:0]``                ``clk``                Setup and hold at the first flop of chains 0 to 6
``scan_in[7]``                  ``reg_clk``            Setup and hold at the first flop of chain 7
``scan_out[6:0]``               ``clk``                Clock to output from the last flop of chains 0 to 6
``scan_out[7]``                 ``reg_clk``            Clock to output from the last flop of chain 7
``tile_*``, ``vis_*``           ``clk``                Setup, hold and clock to output
``reg_*``                       ``reg_clk``            Setup, hold and clock to output
``rst_n``, ``reg_rst_n``        ``clk``, ``reg_clk``   Setup only (section 7)
``clk``, ``reg_clk``                                   Clock tree paths (section 6)
``test_mode``, ``scan_en``                             None, because both are held at 1
==============================  =====================  ====================================================

A chip times its shift mode with the shift models in place of the functional
ones, in one session for each corner, as the models were written. Its shift
constraints must hold ``test_mode`` and ``scan_en`` at 1 at the block's pins
and give each scan port the tester's budget against the clock of its chain.
As in functional mode, the 2.0 ns scan budgets count from the mean clock
arrival at the block's registers, and the shift models give the same clock
tree paths as the functional ones (section 6). Every model holds the cell
``mce``, so a tool that keeps the libraries of both modes loaded in one
session must bind the instance to the library of the mode that it times.

The first and last flop of every chain sit behind clock gates that
``scan_en`` holds open through their test input. The ASAP7 gate has a
falling-only output arc whose condition then holds, and OpenROAD disables the
gate's unconditional arc for it, so no rising edge passes the gate. A chip
that times the block flat in shift mode in OpenROAD, from ``mce.v`` and the
SPEF, therefore leaves the chains untimed, unless it reads a copy of the cell
libraries without the gates' conditional output arcs, as the views check does
(section 9). The timer that wrote the shift models passes both edges, and the
models hold every arc of the table.

3 Pins
======

The pins are on the edges and layers in the next table. Every input is
timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 5 fF load.
Exact positions are in the abstract, and the outline and pin edges are fixed
since RTL freeze.

======  ====================================  ====  =====  ====================  ================  ======================  =========
Edge    Ports                                 Pins  Layer  Extent along edge     Shape (um)        Input driver            Load
======  ====================================  ====  =====  ====================  ================  ======================  =========
North   ``vis_in_*``, ``vis_out_*``           164   M5     x 67.488 to 154.368   0.024 x 0.084     ``BUFx4_ASAP7_75t_R``   5 fF
South   ``tile_in_*``, ``tile_out_*``         519   M5     x 67.488 to 233.376   0.024 x 0.084     ``BUFx4_ASAP7_75t_R``   5 fF
West    ``reg_*``, clocks, resets,            102   M6     y 1.024 to 152.192    0.069 x 0.032     ``BUFx4_ASAP7_75t_R``   5 fF
        ``test_mode``, ``scan_*``
======  ====================================  ====  =====  ====================  ================  ======================  =========

The input capacitances of the models include the block's wire from each pin
to its first cell, and they span the ranges in the next table (run 013, SS).

=================================  ==================
Inputs                             Capacitance (fF)
=================================  ==================
``clk``                            9.22
``reg_clk``                        12.18
``tile_in_*``, ``tile_out_ready``  0.70 to 23.86
``vis_in_*``, ``vis_out_ready``    up to 1.03
``reg_*``                          8.49 to 16.83
``scan_in``                        9.36 to 14.70
``scan_en``, ``test_mode``         10.03, 8.37
``rst_n``                          7.97
``reg_rst_n``                      10.84
=================================  ==================

``test_mode`` and ``scan_en`` must be tied or driven to 0 in functional use,
and held at 1 during scan shift.
``vis_in_data[32]`` and ``vis_in_data[56]`` are not read (the lowest fraction
bits of u and v), so they have no timing arc.

4 Keep-outs and layers
======================

The block uses M1 to M7 for signals, M4 to M7 for its clock trees and M1, M2,
M8 and M9 for power. The abstract obstructs M1 to M9 and the threshold
implant layers over the whole outline, so the chip may place and route
nothing inside it. Pins are reached from outside the outline only, on M5 at
the north and south edges and on M6 at the west edge. The east edge has no
pins. The core stands 2.16 um inside the outline on every side.

5 Power
=======

VDD and VSS are pins on M9 only, as straps that run north to south. Their
positions are in the next table, as centre lines from the block's origin.

======  ======  ======  ==========  ===========================  ====================
Net     Layer   Straps  Width (um)  Centre lines x (um)          Extent y (um)
======  ======  ======  ==========  ===========================  ====================
VSS     M9      35      0.48        4.32 + 8.64 k, k = 0 to 34   2.120 to 151.240
VDD     M9      34      0.48        8.64 + 8.64 k, k = 0 to 33   2.151 to 151.209
======  ======  ======  ==========  ===========================  ====================

Each net's straps are 8.64 um apart, and a VDD strap stands 4.32 um east of
each VSS strap. Inside the block two pairs of M8 straps, 0.48 um wide, cross
the core from west to east between the macro rows (VSS at y = 48.36 and
101.28 um, VDD at y = 49.32 and 102.24 um). Each is joined to every M9 strap
of its net that crosses it, and none is a pin. The cell rails on M1 and M2 reach
M9 through via stacks (``flow/pdn.tcl``).

The chip grid meets the block on its M9 straps only, and the chip's M9
straps over the block are the block's own. Each strap stops about 2.15 um
inside the outline, and the chip joins it by continuing it on M9 across the
north or south edge at the same x and width. Only these straps stand on M9
inside the block, so the continuation meets no other metal, although the
abstract obstructs all of M8 and M9 over the outline. Every strap of both
nets must be joined, since the block's share of the drop is measured from
all its M9 pins.

The specification gives the block a static IR drop of 2.5% of the supply on
each rail, measured from its M9 straps with 2.5 mW for each of its 18 macros
at 1.0 GHz and 3.0 mW at 1.2 GHz. The routed block reads 0.74% on VDD and
0.52% on VSS at 1.0 GHz, and 0.79% and 0.62% at 1.2 GHz (run 013,
sign-off). Its power in the workload at TT is 85.5 mW at 1.0 GHz and 97.5
mW at 1.2 GHz (run 013, sign-off).
The drop of the chip grid down to the straps comes on top and must be
budgeted at the chip level.

6 Clocks
========

``clk`` and ``reg_clk`` are asynchronous to each other, and every crossing
between them is inside the block. The port budgets count from the mean clock
arrival at the block's registers, so the insertion delay in the next table is
part of every port's timing (run 013, views check). The tree is the same in
both grades.

======  ===========  ====================  ====================  ====================
Corner  Clock        Model arcs,           Mean arrival,         Mean arrival,
                     ideal edge (ps)       ideal edge (ps)       BUFx4 driver (ps)
======  ===========  ====================  ====================  ====================
SS      ``clk``      281.7 to 325.4        303.3                 331.2
SS      ``reg_clk``  127.4 to 138.7        132.7                 166.0
FF      ``clk``      171.5 to 199.7        184.9                 195.3
FF      ``reg_clk``  80.1 to 86.5          83.2                  94.9
======  ===========  ====================  ====================  ====================

The model arcs are the ``min_clock_tree_path`` and ``max_clock_tree_path``
groups of each model's clock pins. They give the early and late arrival, and
their midpoint lies within 1 ps of the mean for ``clk`` and 0.5 ps for
``reg_clk``. The block has the same arrivals in shift mode (run 013, views
check). Sign-off reads a mean arrival of 333.2 ps for ``clk`` and 166.5 ps
for ``reg_clk`` at its port registers at SS, with every port register of
``clk`` within 15.1 ps of the mean, against its limit of 5% of the period
(50 ps at 1.0 GHz, 41.7 ps at 1.2 GHz), and a clock-pin slew of at most
36.4 ps at TT (run 013). The project's clock check
(``scripts/check_clocks.tcl``) reads a mean of 347.6 ps for ``clk`` and
176.5 ps for ``reg_clk`` at SS, and a global skew of 36.7 ps and 7.5 ps, on
OpenROAD's extraction (run 013).

The chip's tree must clock the registers that face ``mce`` at the block's
mean arrival. It must therefore reach the ``clk`` pin earlier than those
registers by the block's insertion delay, and the same holds for
``reg_clk``. A tree builder that reads the models' clock tree arcs balances
the pin as a sink with that delay. Any skew that remains counts against the
external delay of each port for setup. For hold the minimum external delay is
0, so a chip register clocked later than the block's mean arrival must make
up the difference with its own clock-to-output and wire.

7 Resets
========

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins. The chip's reset
and clock control must follow the power-up sequence of the interface
specification (section 7.1), and the effect of each reset is given there
too.

Inside the block each reset goes from its pin to a two-flop synchronizer.
The block bounds that path to 500 ps from the mean clock arrival in both
grades, since the bound is no share of the period, and it met the bound with
70.3 ps to spare for ``rst_n`` at SS (run 013, views check; sign-off reads
68.3 ps). The chip top repeats the 500 ps bound at both grades.
The chip should time its reset distribution as asynchronous up to the pins.
The models carry a setup arc for each reset with the synchronizer's clock
insertion delay inside it, so a chip top that repeats the block's bound
reads it about 283 ps (SS) and 174 ps (FF) looser than the block does
(section 9), and the arc is no check of that path.

8 Floorplan record
==================

The banks stand in two bands of macros against the west and east core edges,
with the kernel tables at the north end of the west band (gather) and the
south end of the east band (scatter). Their positions are in the next table,
as macro centres from the die origin, with the read distance and the worst
setup slack of each bank's gather read at SS in each grade, in ps
(``scripts/check_bank_path.tcl``, run 013). The read is timed in four hops, from the lane request register
through the bank-side request register, the macro and the bank-side read
register to the lane data register (block specification, sections 3.3 and
8.5), and the worst slack is the least of the four. The read distance is the
sum of two runs from the macro centre, out to the request registers of the
lane that reads the bank and back to that lane's data registers.

======  ====  ========  =======  ======  ======  ======  ======  ==========  ==========  ======
Bank    Band  x (um)    y (um)   Orient  Out     Back    Read    Slack at    Slack at    Cycles
                                         (um)    (um)    (um)    1000 ps     833 ps
======  ====  ========  =======  ======  ======  ======  ======  ==========  ==========  ======
0       West  50.44     129.00   MY      54.7    176.5   231.2   +512.6      +345.6      4
1       West  50.44     75.00    MY      99.2    63.5    162.7   +503.8      +336.8      4
2       East  250.43    129.00   R0      146.1   108.2   254.3   +462.5      +295.5      4
3       East  250.43    75.00    R0      193.9   84.0    277.9   +457.5      +290.5      4
4       West  50.44     23.16    MY      153.4   72.2    225.6   +492.1      +325.1      4
5       West  33.72     129.00   R0      71.5    134.2   205.7   +484.6      +317.6      4
6       East  250.43    23.16    R0      247.2   112.1   359.3   +467.5      +300.5      4
7       East  267.15    129.00   MY      166.8   154.7   321.5   +455.0      +288.0      4
8       West  33.72     75.00    R0      118.3   139.2   257.5   +509.8      +342.8      4
9       West  33.72     23.16    R0      167.8   81.8    249.6   +466.4      +299.4      4
10      East  267.15    75.00    MY      212.1   77.0    289.1   +467.1      +300.1      4
11      East  267.15    23.16    MY      262.5   79.1    341.6   +452.4      +285.4      4
12      West  10.52     75.00    MY      141.5   162.4   303.9   +507.9      +340.9      4
13      West  10.52     23.16    MY      191.0   105.0   296.0   +449.3      +282.3      4
14      East  290.35    129.00   R0      186.0   148.1   334.2   +464.7      +297.7      4
15      East  290.35    75.00    R0      233.8   123.9   357.7   +455.2      +288.2      4
======  ====  ========  =======  ======  ======  ======  ======  ==========  ==========  ======

Every bank's read takes 4 cycles in both grades, against the limit of 5, and
each slack at 833 ps is the one at 1000 ps less 167 ps. The farthest bank
is the one whose gather read runs farthest, out and back, and not the one
farthest from the core's centre, because the lanes sit beside the bands that
they serve (block specification, section 8.5). Every bank is timed, and the
bank with the least slack decides the verdict, since a nearer bank can be
slower than the farthest.

The record's summary is in the next table.

====================================  ==========================================
Item                                  Value
====================================  ==========================================
Outline (die)                         300.888 x 153.360 um, core 296.568 x
                                      149.040 um, fixed at RTL freeze
Farthest bank (longest gather read)   Bank 6, 359.3 um out and back, 4 cycles
                                      (limit 5), +467.5 ps at 1000 ps and
                                      +300.5 ps at 833 ps (run 013)
Least read path slack                 Bank 13, 296.0 um out and back, 4 cycles,
                                      +449.3 ps at 1000 ps and +282.3 ps at
                                      833 ps (run 013)
Idle ratio (idle over full load)      7.63% of standard-cell power at 1.0 GHz
                                      and 7.12% at 1.2 GHz, each from the
                                      workload run at its period, limit 15%
                                      (``scripts/check_idle.tcl``, run 013)
====================================  ==========================================

9 Views read back
=================

``make views-check`` reads the views back as the chip top does. The abstract
is loaded with the technology LEF, and its size, pin edges, pin layers and
supply layers are checked against the specification, and its pins against
those of each model. A small top then holds ``mce`` as one black box from the
abstract and the model of one mode and corner, under the block's own
constraints of that mode applied at the top's ports. This section gives the
functional mode, and section 9.1 the shift mode. Inside the block those
constraints count each port delay from a reference register's clock arrival,
which the model lacks, so the top adds that arrival, late for setup and early
for hold, to each input delay and takes it off each output delay. The top's
slack at each port is compared with the block's own, from the routed netlist
with the views' SPEF under the same constraints, at each corner, with the
``BUFx4_ASAP7_75t_R`` drivers and again with ideal input edges. The report is
``build/checks/views_check.txt``. ``make check-own-1200`` runs the same
check under the 1.2 GHz grade's constraints into
``build/checks/1200/views_check.txt`` (section 12).

The top may read a port group's worst slack, or with ideal edges any port's
slack, at most 3 ps better than the block. ``write_timing_model`` builds each
check arc as a table over the input's slew and the clock's slew, eight points
each from 0 to about 310 ps, and each output arc over the clock's slew and
the load, whose first point is the pin's own wire capacitance. At every
point the arc is the worst of the block's paths through that pin with that
slew at the pin. With ideal edges the top reads the check
arcs at their first point, where they were computed, so only the load axis
of the output arcs (the 5 fF load falls between its first two points),
rounding to 0.01 ps and the two timers separate the top from the block. With
ideal edges no group reads more than 0.2 ps better at the top (run 013).
With the drivers the group bound is 10 ps. The model gives each input's wire
as one lumped pin capacitance, so the driver at the top sees a lumped load
where the block's driver sees the wire's resistance, and both the driver's
delay and the slew that it hands on differ.

The worst slack of each group with the drivers under the 1.0 GHz
constraints is in the next table (run 013, ps). The top reads better where
the difference is positive.

==========  ======  =========  ========  ========  ==========
Group       Check   Corner     Block     Top       Top-block
==========  ======  =========  ========  ========  ==========
Tile        setup   SS         231.61    232.98    +1.37
Tile        hold    SS         45.14     43.60     -1.54
Tile        setup   FF         372.11    373.40    +1.29
Tile        hold    FF         14.54     13.57     -0.97
Visibility  setup   SS         170.58    170.78    +0.20
Visibility  hold    SS         29.16     22.16     -7.00
Visibility  setup   FF         278.59    279.53    +0.94
Visibility  hold    FF         12.75     9.54      -3.21
Register    setup   SS         4471.88   4472.60   +0.72
Register    hold    SS         54.92     52.69     -2.23
Register    setup   FF         4720.59   4721.68   +1.09
Register    hold    FF         21.43     21.09     -0.34
Scan        setup   SS         278.06    276.08    -1.98
Scan        hold    SS         51.29     51.65     +0.36
Scan        setup   FF         425.72    422.67    -3.05
Scan        hold    FF         23.09     23.99     +0.90
Resets      setup   SS         70.29     353.22    not compared
Resets      setup   FF         251.17    425.33    not compared
==========  ======  =========  ========  ========  ==========

With ideal input edges (run 013) every group agrees within 1.3 ps but the
visibility group's hold, which reads 5.3 ps (SS) and 1.6 ps (FF) worse at
the top, and no port reads more than 3 ps better at the top. The least input
hold at FF is then +9.84 ps in the block and +9.78 ps at the top
(``tile_in_data[28]``), and every group's hold is positive at both corners
with and without the drivers. The layout's hold repair times the data inputs
with ideal edges from the clock tree on, with a margin of 5 ps before
routing and 10 ps in the ECO stage, which added 323 cells and resized 35
(run 013). The ports that differ by more than 3 ps are of the following
kinds.

- ``rst_n`` and ``reg_rst_n``. The block bounds them with
  ``-ignore_clock_latency``, while the model's setup arc holds the
  synchronizer's clock insertion delay, which no top constraint can take out.
  They are reported but not compared.
- ``vis_in_data`` bits and ``vis_out_ready`` in hold, 3 to 15.7 ps worse at
  the top, at SS more than at FF, with the drivers and with ideal edges. The
  model is the more pessimistic there, on the safe side (``tools/README.rst``
  lists the same difference between the two timers).
- ``tile_in_sel``, up to 5.5 ps worse at the top in setup and hold, with the
  drivers and with ideal edges, also on the safe side.
- ``tile_in_data``, ``scan_in``, ``reg_wdata`` and ``reg_addr`` bits with 10
  to 24 fF of wire behind the pin, with the drivers only. The top reads hold
  up to 10.9 ps better (``tile_in_data[184]`` at SS; 5.7 ps at FF,
  ``tile_in_data[188]``) and setup up to 14.3 ps worse. These pins agree
  within 3 ps with ideal edges.

9.1 Shift mode
--------------

The shift models are read back in the same way, under
``constraints/mce_shift.sdc`` and with the same tolerances. Every port group
is compared as in functional mode. The scan ports are what the shift models
are for. The tile, visibility and register ports stay in the comparison
because the shift constraints keep their budgets, so a chip in shift mode
times them from these models. The resets are reported but not compared, for
the reason given above. ``test_mode`` and ``scan_en`` are held at 1, so no
path starts at them on either side, and the check requires instead that no
model of either mode carries an arc at them.

In OpenROAD the registers behind the clock gates would lose their clock in
shift mode (section 2.1), so the block's shift sessions read copies of the
cell libraries without the gates' conditional output arcs. In every session
the check requires that each register clock pin of the block sees a rising
edge, and that each scan port is timed for setup and hold on both sides,
because a port left untimed on both sides would pass the comparison. ``make
views-check-bad`` reads a shift model at SS from which
``tests/cases/bad_views_shift.sed`` has taken the arcs of ``scan_out[3]``,
together with the bad abstract, and passes only if the check refuses both.

The worst slack of the scan group in shift mode is given in the next table
(run 013, ps). The top reads better where the difference is positive.

======  ======  ======  ========  ========  ==========  =================
Check   Corner  Inputs  Block     Top       Top-block   Worst port
======  ======  ======  ========  ========  ==========  =================
Setup   SS      BUFx4   7678.06   7676.08   -1.98       ``scan_in[0]``
Hold    SS      BUFx4   51.29     51.65     +0.36       ``scan_in[6]``
Setup   FF      BUFx4   7825.72   7822.67   -3.05       ``scan_in[3]``
Hold    FF      BUFx4   23.09     23.99     +0.90       ``scan_in[5]``
Setup   SS      Ideal   7720.38   7720.23   -0.15       ``scan_in[0]``
Hold    SS      Ideal   28.24     28.33     +0.09       ``scan_in[6]``
Setup   FF      Ideal   7841.72   7841.79   +0.07       ``scan_in[3]``
Hold    FF      Ideal   11.78     11.77     -0.01       ``scan_in[5]``
======  ======  ======  ========  ========  ==========  =================

The scan paths are the functional ones. Their hold slack equals that of the
functional sessions, and their setup slack is 7400 ps larger, which is the
longer period less the larger budget. The tile and visibility groups read
the block slacks of the functional sessions, with 9000 ps more setup at the
ports of ``clk``. The register group keeps its functional setup slack, and
its hold at SS with the drivers reads +60.13 ps in the block and +60.27 ps
at the top, against +54.92 ps and +52.69 ps in functional mode, since the
held scan enable selects other paths in the register port. Every group
passes at both corners, with the drivers and with ideal edges, and the
ports that differ by more than 3 ps are of the kinds listed above.

10 Host software sequence
=========================

The host grids its visibilities tile by tile. The tiles overlap by seven
cells, so the tile origins step by 57 columns and 25 rows, and each visibility
is sent to the one tile that holds its whole 8 x 8 footprint (iu - 3 - ou from
0 to 56 and iv - 3 - ov from 0 to 24). The residual grid is then the sum of
the residual tiles over their overlaps. ORIGIN is unsigned, so a visibility
less than 3 cells from u = 0 or v = 0 is always clipped, and the host must
keep visibilities at least 3 cells in. For each tile the host does the
following.

1. Write CTRL with HOLD set and poll STATUS until HELD is high.
2. Write ORIGIN and SCALE, and on the first tile the kernels. A table is
   written by setting KADDR once and then writing KDATA_LO and KDATA_HI for
   each word, since KADDR increments after each KDATA_HI.
3. Load the model tile (``tile_in_sel`` 0) and clear the residual tile
   (``tile_in_sel`` 1, zero cells), 512 beats each, the last beat of each load
   marked with ``tile_in_last``.
4. Clear HOLD and stream the tile's visibilities on ``vis_in``, taking one
   residual per visibility, in order, from ``vis_out``.
5. Write CTRL with UNLOAD and UNLOAD_SEL set (residual tile), and take its 512
   beats from ``tile_out``. The unload waits until every scatter write has
   landed and all but two residuals have been taken, so no wait is needed
   before the command.

A residual with ``clipped`` set has a partial prediction, and its visibility
added nothing to the residual tile. The host should send that visibility again
to a tile that holds its whole footprint.

11 Known limitations
====================

- Hold read from the models with the specified driver can be better than
  the block's own by up to 10.9 ps at the ``tile_in_data`` pins and 3.6 ps
  at the ``scan_in`` and register port pins (section 9). The chip should keep
  that much hold margin there, or time those pins from the netlist and SPEF.
- The models' reset arcs are no check of the path to the synchronizers
  (section 7).
- ``test_mode`` and ``scan_en`` are held constant in each mode, so no model
  carries an arc at them, and the block's paths from these pins to the scan
  flops and the clock gates are timed in neither mode. The chip must let
  them settle between shift and capture, and the block gives no figure for
  the time that this takes.
- The abstract obstructs every metal layer over the whole outline, M8 and M9
  too, although only the supply straps stand there. The chip can route
  nothing over the block, and a tool that honours the obstruction cannot
  reach the M9 straps from outside (section 5).
- Timing that passes through the bank macros rests on their typical-only view
  with a 10% derate, so those figures in the models are estimates.

12 The 1.2 GHz grade
====================

The 1.2 GHz grade runs ``clk`` at 833 ps on the same layout, netlist and
views as the 1.0 GHz grade, with the same ``reg_clk``, outline, pins, port
delays, drivers, loads, uncertainty and derates. Sign-off passes both
configurations, ``signoff/mce.toml`` and ``signoff/mce_1200.toml``, on the
layout of release 1.1 (run 013).

What the chip top repeats for the grade:

- ``clk`` at 833 ps, with 30 ps of setup and 10 ps of hold uncertainty, and
  its tree reaching the block's ``clk`` pin the block's insertion delay
  (section 6) ahead of the registers that face the block.
- The same external delays as at 1.0 GHz, which now leave the block the
  shares of the block specification, section 9: 400 ps at the tile ports
  (403 ps for the block), 550 ps at the visibility ports (253 ps) and 5 ns
  at the register port, each counted from the block's mean clock arrival.
- The 500 ps bound of the resets (section 7), unchanged.
- In shift mode the same 10 ns clocks and 2.0 ns scan budgets. The bounds
  between ``clk`` and ``reg_clk`` lie inside the block and are 833 ps in
  both modes of the grade.

Which views serve which grade:

=====================================  =========================================================
Files                                  Grades
=====================================  =========================================================
``mce.lef``, ``mce.gds``, ``mce.v``    both
``mce_slow.lib``, ``mce_fast.lib``     both
``mce_shift_slow.lib``,                both
``mce_shift_fast.lib``
``mce_slow.spef``, ``mce_fast.spef``   both
``mce_func.sdc``, ``mce_shift.sdc``    1.2 GHz; at 1.0 GHz the chip takes
(written beside the views)             ``constraints/mce_func.sdc`` and ``mce_shift.sdc``
=====================================  =========================================================

The functional models state the block's minimum period of ``clk`` as
833.0 ps at SS and 479.0 ps at FF, so they admit both grades. The shift
model at SS states 854.3 ps, against the 10 ns of the shift clocks. The
ports with the least setup slack at SS at 833 ps are in the next table (run
013, sign-off's SPEF, ``make timing-classes-1200``).
The port with the least margin is ``vis_out_ready``, the same-cycle load
enable of the visibility output register, which has two hold buffers on its
path.

==================  ============  =====  ====================================================
Port                Setup (ps)    Cells  Register at the far end
==================  ============  =====  ====================================================
``vis_out_ready``   +4.05         7      ``u_subtract.vis_out_data[48]``
``vis_in_data``     +11.11        5      ``u_input.tail_data[65]``
``vis_in_valid``    +15.01        8      ``u_input.vis_in_ready``
``tile_out_ready``  +66.95        9      ``u_tile.outstanding[1]``
``rst_n``           +68.29        1      the reset synchronizer's first stage
``vis_out_data``    +72.52        2      ``u_subtract.vis_out_data[39]``
``tile_in_valid``   +87.64        4      a clock gate's enable
``vis_in_ready``    +93.45        1      ``u_input.vis_in_ready``
``tile_in_data``    +136.65       4      ``u_tile.tile_request_data[180]``
``tile_out_data``   +207.24       2      ``u_tile.tile_out_data[246]``
==================  ============  =====  ====================================================

Hold does not depend on the period, and is the same as at 1.0 GHz
(section 9). The views check under the grade's constraints
(``build/checks/1200/views_check.txt``) compares the top and the block as
in section 9, with the same tolerances, and passed (run 013). Its setup
figures are those of the 1.0 GHz check less 167 ps at the ports of ``clk``.

13 Release 1.2
==============

Release 1.2 adds the accumulation status ACC_SAT (STATUS bit 3) and its
clear CLEAR_SAT (CTRL bit 3), and the ID register reads version 2
(0x4D430204). The interface specification, sections 4.4 and 6.2, gives
their function, and the block specification, section 12, the logic. Ports,
pins, constraints and every other register are those of release 1.1.

Host software clears ACC_SAT with 0x9 written to CTRL while the engine is
held, before a tile is scattered, and reads it with STATUS after the last
visibility of the tile has drained.

Release 1.2 was made as an ECO on the release 1.1 routed database. It added
44 cells and kept the outline, the pins, the clock trees, the power grid and
the placement of every release 1.1 cell, so a chip top that moved to it
changed no constraint, pin or placement. Its views are built from its
release commit 034a687, in which the abstract and the four timing models
are committed under ``views/eco/``. From release 2.0 the status logic is
part of the RTL, and the block's views come from its own layout as section
2 describes.

14 Release 2.0
==============

Release 2.0 is a new layout of the release 1.2 function, built by the same
flow at 833 ps, with spare cells for later metal-only changes (block
specification, section 13). For the chip top, the next table gives what it
changes against release 1.2.

==========================================  ==================================================
Item                                        Release 2.0 against release 1.2
==========================================  ==================================================
Function, registers, ID (0x4D430204)        equal
Outline, pins (shape, layer and order)      equal, ``mce.lef`` is byte for byte release 1.1's
Macro placement, keep-outs, power grid      equal
Constraints and port budgets                equal (``constraints/``)
``mce_slow.lib``, ``mce_fast.lib``,         the same 785 pins; new values, and 1,927 arcs at SS
``mce_shift_slow.lib``,                     and 1,925 at FF against 1,929 and 1,938 (counted as
``mce_shift_fast.lib``                      ``related_pin`` entries)
``mce.gds``, ``mce.v``, SPEF                new layout, with the spare cells
==========================================  ==================================================

The chip top therefore keeps its floorplan, pin access and constraints, and
takes the new GDS, netlist, parasitics and timing models. Section 14.1
gives the figures of the new layout.

The block carries 56 clusters of spare cells for metal-only ECOs: 45 on a
checkerboard over the standard-cell area that puts every register within
about 20 um of one, two beside the register block and beside each scatter
lane, and one on ``reg_clk`` beside the register port. Each holds 21 cells:
two scan flops behind a clock gate with its enable tied low, logic gates
with every input tied and every output open, and a TIEHI and a TIELO. All
are named ``spare_``. The 112 spare flops are on the scan chains, which
now hold 2,143 or 2,144 flops each on ``clk`` and 93 on ``reg_clk`` (two of
them spares). A metal-only change uses them with every base layer
kept. The top needs no constraint for them: their gates are closed in
functional mode, and in shift mode they shift with the rest.

14.1 Figures of the new layout
------------------------------

The next table gives sign-off's figures of the release run 015d (``make
release`` from a clean clone of commit abf4e3e). Both configurations ended
SIGNOFF OPEN on two tool rows (equivalence and constrained, both on the
spare flops), so release 2.0 is not signed off; every other check passed.

=============================  ==============  ==============
Figure                         1.0 GHz         1.2 GHz
=============================  ==============  ==============
Setup at SS                    +72.0 ps        +4.1 ps
Hold at FF                     +8.2 ps         +8.2 ps
Clock arrival at SS (clk)      334.3 ps        334.3 ps
Power at TT                    85.7 mW         97.7 mW
Static IR drop                 0.79%           0.84%
=============================  ==============  ==============


14.2 Release 2.0.1
------------------

Release 2.0.1 ties each spare clock gate's enable to its cluster's TIEHI
net (block specification, section 13), so that the spare flops are clocked
in both modes and sign-off proves and times them. It is signed off at
both grades: the release run 016b (``make release`` from a clean clone of
commit 3e79084) gave SIGNOFF PASS under ``--release`` for ``mce`` and
``mce_1200``, with setup +71.2 ps at 1.0 GHz and +7.1 ps at 1.2 GHz, hold
+9.0 ps, power 85.9 and 98.0 mW at TT, and static IR drop 0.92% and 0.99%.
Release 2.0 stays as it was released, not signed off. For the chip top,
against release 2.0 and release 1.2:

==========================================  ==================================================
Item                                        Release 2.0.1 against release 2.0 and 1.2
==========================================  ==================================================
Function, registers, ID (0x4D430204)        equal to both
Outline, pins (shape, layer and order)      equal to both, ``mce.lef`` is byte for byte release
                                            1.1's
Macro placement, keep-outs, power grid      equal to both
Constraints and port budgets                equal to both (``constraints/``)
Scan chains                                 equal to release 2.0 (lengths and order)
``mce_slow.lib``, ``mce_fast.lib``,         the same 785 pins; new values, since the layout is
``mce_shift_slow.lib``,                     built again from the spare stage on
``mce_shift_fast.lib``
``mce.gds``, ``mce.v``, SPEF                new layout: the same cells and sites for the spares,
                                            the gates' enables on TIEHI, repair and routing
                                            done again
Clock arrival at SS, mean                   ``clk`` 336.4 ps, ``reg_clk`` 126.5 ps (334.3 and
                                            142.2 in release 2.0), sign-off's figures of run
                                            016b
Idle power                                  the spare flops are clocked: standard-cell power
                                            at idle 3.174 mW at 1.0 GHz and 3.576 mW at 1.2
                                            GHz (2.996 and 3.349 in release 2.0), idle ratio
                                            8.73% and 8.26% (8.23% and 7.73%), run 016b
==========================================  ==================================================

The top still needs no constraint for the spare cells: the spare flops
are clocked sinks of the block's own tree, in functional mode they load a
constant, and in shift mode they shift with the rest. A metal-only change
that uses a spare flop as a gated register moves its gate's enable onto a
data net, which must stay true during reset (block specification, section
13.5).

15 Releases 2.1 and 2.2
=======================

Release 2.1 adds the clipped-visibility status CLIPPED (STATUS bit 4) and
its clear CLEAR_CLIP (CTRL bit 4), and the ID register reads version 3
(0x4D430304). The interface specification, sections 4.4, 6.2 and 7, gives
their function, and the block specification, sections 13.6 and 14, the
logic and its mapping onto the spare cells.

Release 2.2 refuses an UNLOAD write, or runs the unload first, when a load
is requested while the write is decided (interface specification, section
8, and block specification, section 15). Releases 2.0.1 and 2.1 could take
such a write, run the load first and then unload the loaded tile, so a host
that clears the residual tile with a load right after its UNLOAD write
needs release 2.2. The ID register reads version 3 in releases 2.1 and 2.2.
Release 2.2 also times the macros' setup and hold checks with their 10%
derate, at 55 ps (block specification, section 9).

Both changes are one metal-only ECO on the release 2.0.1 database: 16
spare cells and four existing pins are wired again, and no cell is added,
removed, moved or resized.

Host software clears CLIPPED with 0x11 written to CTRL while the engine is
held (0x19 to clear ACC_SAT too), before a tile is scattered, and reads
it with STATUS after the last visibility of the tile has drained. A set
CLIPPED means that at least one visibility of the tile fell partly outside
it and added nothing to the residual tile.

For the chip top, the next table gives what release 2.2 changes against
release 2.0.1.

==========================================  ==================================================
Item                                        Release 2.2 against release 2.0.1
==========================================  ==================================================
Register map and ID                         CTRL bit 4 and STATUS bit 4 added, ID 0x4D430304
                                            (0x4D430204)
UNLOAD write met by a load request          refused, or the unload first (interface
                                            specification, section 8); release 2.0.1 may
                                            run the load first
Outline, pins (shape, layer and order)      equal, ``views/eco/mce.lef`` equals
                                            ``views/mce.lef`` apart from its note
Placement, clock tree, scan chains          equal (every cell, filler and tap in its place;
                                            chain lengths and order as release 2.0.1)
Power grid, keep-outs, macro placement      equal (M8, M9, V7 and V8 unchanged)
Constraints and port budgets                port budgets equal, the macros' checks derated
                                            by 10% (``constraints/``)
``mce_slow.lib``, ``mce_fast.lib``,         the same 785 pins; new values from the ECO's
``mce_shift_slow.lib``,                     extracted wires, under ``views/eco/``
``mce_shift_fast.lib``
``mce.gds``, ``mce.v``, SPEF                the ECO database: 39 nets wired again on M2 to M5
Masks                                       M2, M3, M4, M5 and V1 to V4 change; every other
                                            layer, M1 and M6 to V8 among them, is unchanged
                                            (``make mask-list``)
==========================================  ==================================================

The chip top keeps its floorplan, pin access, power connection and
constraints, and takes the ECO's GDS, netlist, parasitics and timing
models. A chip that is already taped out with release 2.0.1 or 2.1 needs
new masks for the eight layers of the mask list alone. The base database
and its views (``views/``) are rebuilt from the same commit by ``make final
views``, and the ECO's by ``make eco eco-views``. Release 2.1's database
is not rebuilt from this commit. Its sources are those of commit f2180b6.
