.. ============================================================================
.. integration.rst  Notes for the chip integrator
.. ============================================================================

=================================
Ormskirk-MCE integration notes
=================================

1 Design
========

``mce`` is one flat ASAP7 hard block, the major-cycle engine of the imaging
accelerator, and the chip carries 32 of them. It runs on ``clk`` at 1.0 GHz
and on ``reg_clk`` at 100 MHz. Its ports, registers and reset behaviour are
given in the interface specification, and its floorplan, clocking and port
budgets in the block specification. These notes give what the chip needs
beyond them. Figures marked run 011 come from the run of ``make release``
for release 1.0.1 at commit fb03d95, whose layout is the one handed off.

2 Hand-off views
================

``make views`` writes the views in the next table into ``build/views/`` from
the routed database. The abstract and the four timing models are also
committed under ``views/``, and sign-off checks that they equal each rebuild
(``[[rebuilt]]`` in ``signoff/mce.toml``). Two builds from one database give
the same bytes.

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
``mce_func.sdc``              SDC           Functional constraints, without input drivers
``mce_shift.sdc``             SDC           Scan shift constraints, without input drivers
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
``constraints/mce_shift.sdc``, which keeps the budgets of the functional
ports, so a chip in shift mode still times the paths through them. The arcs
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
``test_mode`` holds open through their test input. The ASAP7 gate has a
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
to its first cell, and they span the ranges in the next table (run 011, SS).

====================  ==================
Inputs                Capacitance (fF)
====================  ==================
``clk``               9.08
``reg_clk``           11.33
``tile_in_*``         0.70 to 21.11
``vis_in_*``          up to 1.66
``reg_*``             10.25 to 18.16
``scan_in``           6.78 to 12.87
``rst_n``             7.82
``reg_rst_n``         10.61
====================  ==================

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
each rail, measured from its M9 straps with 2.5 mW for each of its 18 macros.
The routed block reads 0.68% on VDD and 0.49% on VSS (run 011, sign-off).
The drop of the chip grid down to the straps comes on top and must be
budgeted at the chip level.

6 Clocks
========

``clk`` and ``reg_clk`` are asynchronous to each other, and every crossing
between them is inside the block. The port budgets count from the mean clock
arrival at the block's registers, so the insertion delay in the next table is
part of every port's timing (run 011, views check).

======  ===========  ====================  ====================  ====================
Corner  Clock        Model arcs,           Mean arrival,         Mean arrival,
                     ideal edge (ps)       ideal edge (ps)       BUFx4 driver (ps)
======  ===========  ====================  ====================  ====================
SS      ``clk``      265.6 to 317.3        291.6                 319.5
SS      ``reg_clk``  84.7 to 107.4         92.5                  124.5
FF      ``clk``      165.3 to 195.2        178.2                 188.9
FF      ``reg_clk``  54.0 to 67.3          58.5                  70.1
======  ===========  ====================  ====================  ====================

The model arcs are the ``min_clock_tree_path`` and ``max_clock_tree_path``
groups of each model's clock pins. They give the early and late arrival, and
their midpoint lies within 4 ps of the mean. The shift models give the same
arcs for the rising clock edge, and arcs for the falling edge within 0.4 ps
of the functional ones. The block has the same arrivals in shift mode
(run 011, views check). Sign-off reads a clock arrival of 325.2 ps for
``clk`` and 124.1 ps for ``reg_clk`` at SS with its derates (run 011).
The project's clock check (``scripts/check_clocks.tcl``) reads a mean of
340.3 ps for ``clk`` and 131.8 ps for ``reg_clk`` at SS, and a global skew
of 49.9 ps and 17.4 ps, on OpenROAD's extraction (run 011).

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
The block bounds that path to 500 ps from the mean clock arrival, and it met
the bound with 81.0 ps to spare for ``rst_n`` at SS (run 011, views check).
The chip should time its reset distribution as asynchronous up to the pins.
The models carry a setup arc for each reset with the synchronizer's clock
insertion delay inside it, so a chip top that repeats the block's bound
reads it about 270 ps (SS) and 170 ps (FF) looser than the block does
(section 9), and the arc is no check of that path.

8 Floorplan record
==================

The banks stand in two bands of macros against the west and east core edges,
with the kernel tables at the north end of the west band (gather) and the
south end of the east band (scatter). Their positions are in the next table,
as macro centres from the die origin, with the read distance and the worst
setup slack of each bank's gather read at SS (``scripts/check_bank_path.tcl``,
run 011). The read is timed in four hops, from the lane request register
through the bank-side request register, the macro and the bank-side read
register to the lane data register (block specification, sections 3.3 and
8.5), and the worst slack is the least of the four. The read distance is the
sum of two runs from the macro centre, out to the request registers of the
lane that reads the bank and back to that lane's data registers.

======  ====  ========  =======  ======  ======  ======  ======  ==========  ======
Bank    Band  x (um)    y (um)   Orient  Out     Back    Read    Worst read  Cycles
                                         (um)    (um)    (um)    slack (ps)
======  ====  ========  =======  ======  ======  ======  ======  ==========  ======
0       West  50.44     129.00   MY      66.0    148.3   214.3   +556.2      4
1       West  50.44     75.00    MY      104.8   34.4    139.2   +546.2      4
2       East  250.43    129.00   R0      134.0   64.9    199.0   +475.4      4
3       East  250.43    75.00    R0      170.3   72.3    242.7   +383.4      4
4       West  50.44     23.16    MY      156.3   82.1    238.5   +492.3      4
5       West  33.72     129.00   R0      85.8    97.7    183.5   +551.6      4
6       East  250.43    23.16    R0      225.4   148.7   374.1   +484.4      4
7       East  267.15    129.00   MY      149.9   143.1   293.0   +395.2      4
8       West  33.72     75.00    R0      121.2   111.1   232.3   +545.1      4
9       West  33.72     23.16    R0      173.4   102.9   276.3   +539.1      4
10      East  267.15    75.00    MY      190.3   113.5   303.9   +479.9      4
11      East  267.15    23.16    MY      238.9   119.1   358.0   +351.7      4
12      West  10.52     75.00    MY      144.4   134.3   278.7   +546.5      4
13      West  10.52     23.16    MY      196.6   126.1   322.7   +530.5      4
14      East  290.35    129.00   R0      173.9   104.9   278.8   +481.2      4
15      East  290.35    75.00    R0      210.3   112.3   322.5   +387.0      4
======  ====  ========  =======  ======  ======  ======  ======  ==========  ======

Every bank's read takes 4 cycles, against the limit of 5. The farthest bank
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
Farthest bank (longest gather read)   Bank 6, 374.1 um out and back, 4 cycles
                                      (limit 5), +484.4 ps (run 011)
Least read path slack                 Bank 11, 358.0 um out and back, 4 cycles,
                                      +351.7 ps (run 011)
Idle ratio (idle over full load)      6.84% of standard-cell power, limit 15%
                                      (``scripts/check_idle.tcl``, run 011)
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
``build/checks/views_check.txt``.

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
ideal edges no group reads more than 0.1 ps better at the top (run 011).
With the drivers the group bound is 10 ps. The model gives each input's wire
as one lumped pin capacitance, so the driver at the top sees a lumped load
where the block's driver sees the wire's resistance, and both the driver's
delay and the slew that it hands on differ.

The worst slack of each group with the drivers is in the next table (run 011,
ps). The top reads better where the difference is positive.

==========  ======  =========  ========  ========  ==========
Group       Check   Corner     Block     Top       Top-block
==========  ======  =========  ========  ========  ==========
Tile        setup   SS         62.31     63.49     +1.18
Tile        hold    SS         63.50     61.61     -1.89
Tile        setup   FF         315.69    316.80    +1.11
Tile        hold    FF         26.45     25.01     -1.44
Visibility  setup   SS         51.50     45.59     -5.91
Visibility  hold    SS         73.65     72.34     -1.31
Visibility  setup   FF         225.61    224.80    -0.81
Visibility  hold    FF         30.59     29.45     -1.14
Register    setup   SS         4483.77   4483.29   -0.48
Register    hold    SS         60.92     62.29     +1.37
Register    setup   FF         4725.72   4725.62   -0.10
Register    hold    FF         23.03     24.29     +1.26
Scan        setup   SS         235.77    232.95    -2.82
Scan        hold    SS         78.75     78.19     -0.56
Scan        setup   FF         410.43    407.81    -2.62
Scan        hold    FF         29.60     29.39     -0.21
Resets      setup   SS         80.99     354.67    not compared
Resets      setup   FF         258.21    424.19    not compared
==========  ======  =========  ========  ========  ==========

With ideal input edges (run 011) every group agrees within 1 ps but the
visibility group, whose setup reads 7.1 ps (SS) and 1.9 ps (FF) worse at the
top, and no port reads more than 3 ps better at the top. The register port's
worst hold at FF is then +13.53 ps in the block and +13.54 ps at the top
(``reg_wdata[3]``), the least input hold of the block at FF, and every
group's hold is positive at both corners with and without the drivers. The
layout's hold repair times the data inputs with ideal edges from the clock
tree on, and the ECO stage added one buffer and resized one cell (run 011).
The ports that differ by more than 3 ps are of the following kinds.

- ``rst_n`` and ``reg_rst_n``. The block bounds them with
  ``-ignore_clock_latency``, while the model's setup arc holds the
  synchronizer's clock insertion delay, which no top constraint can take out.
  They are reported but not compared.
- ``vis_out_ready`` setup at SS, 5.9 ps worse at the top with the drivers
  and 7.1 ps with ideal edges. The model's arc lies above the worst path that
  the block's own session reports, on the safe side. ``vis_in_valid`` setup
  at SS is 4.8 ps (drivers) and 5.8 ps (ideal) worse for the same reason.
  Both pins feed unit clock-gate enables.
- ``vis_in_valid``, ``tile_in_sel``, ``vis_out_valid`` and 69
  ``vis_in_data`` bits, 3 to 11.2 ps worse at the top, mostly in hold. The
  ``vis_in_data`` bits differ at FF only. The layout tool's own timing of the
  database agrees with the model within 1 ps at these inputs, so the
  difference lies between that tool and OpenROAD, which times the block in
  the check.
- ``tile_in_data``, ``scan_in``, ``reg_wdata``, ``reg_addr`` and ``reg_we``
  bits with 9 to 21 fF of wire behind the pin, with the drivers only. The top
  reads setup up to 9.5 ps worse and hold up to 7.7 ps better
  (``tile_in_data[186]`` at SS). These pins agree within 3 ps with ideal
  edges.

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
(run 011, ps). The top reads better where the difference is positive.

======  ======  ======  ========  ========  ==========  =================
Check   Corner  Inputs  Block     Top       Top-block   Worst port
======  ======  ======  ========  ========  ==========  =================
Setup   SS      BUFx4   7635.77   7632.95   -2.82       ``scan_in[2]``
Hold    SS      BUFx4   78.75     78.19     -0.56       ``scan_in[6]``
Setup   FF      BUFx4   7810.44   7807.81   -2.63       ``scan_in[2]``
Hold    FF      BUFx4   29.60     29.39     -0.21       ``scan_in[6]``
Setup   SS      Ideal   7665.61   7665.65   +0.04       ``scan_in[2]``
Hold    SS      Ideal   56.48     56.50     +0.02       ``scan_in[6]``
Setup   FF      Ideal   7822.34   7822.43   +0.09       ``scan_in[2]``
Hold    FF      Ideal   21.15     21.16     +0.01       ``scan_in[6]``
======  ======  ======  ========  ========  ==========  =================

The scan paths are the functional ones. Their hold slack equals that of the
functional sessions, and their setup slack is 7400 ps larger, which is the
longer period less the larger budget. The tile, visibility and register
groups read the block slacks of the functional sessions, with 9000 ps more
setup at the ports of ``clk``, and at the top their worst hold lies within
0.8 ps of the functional figures. Every group passes at both corners, with
the drivers and with ideal edges, and the ports that differ by more than 3 ps
are of the kinds listed above.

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
   landed, so no wait is needed before the command.

A residual with ``clipped`` set has a partial prediction, and its visibility
added nothing to the residual tile. The host should send that visibility again
to a tile that holds its whole footprint.

11 Known limitations
====================

- Hold read from the models with the specified driver can be better than
  the block's own by up to 7.7 ps at the ``tile_in_data`` pins and 3.8 ps at
  the ``scan_in`` and register port pins (section 9). The chip should keep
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
