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
and on ``reg_clk`` at 100 MHz. Its ports and registers are given in the
interface specification, and its floorplan, clocking and budgets in the block
specification.

2 Hand-off views
================

``make views`` builds the views in the next table under ``build/views/``
from the routed database. Each timing model and its SPEF come from a session
with one corner loaded, and from the constraints without their
``set_driving_cell`` lines, so that neither the other corner's delays nor the
input driver are counted into the arcs. The README states whether the
database that they come from is signed off.

============================  ============  ==================================================
File                          View          Content
============================  ============  ==================================================
``mce.gds``                   GDS           Layout with the cells and macros merged
``mce.lef``                   LEF abstract  Outline, pin shapes, supply straps and routing
                                            obstructions
``mce_slow.lib``              Liberty       Timing model at SS, 0.63 V, 100 C
``mce_fast.lib``              Liberty       Timing model at FF, 0.77 V, 0 C
``mce.v``                     Netlist       Gate-level Verilog with the scan chains, macros
                                            as instances
``mce_slow.spef``             SPEF          Parasitics extracted for the SS model
``mce_fast.spef``             SPEF          Parasitics extracted for the FF model
``mce_func.sdc``              SDC           Functional mode constraints, without drivers
``mce_shift.sdc``             SDC           Scan shift constraints, without drivers
============================  ============  ==================================================

The port budgets count from the mean arrival of each clock at the block's
registers, so the models' setup and hold arcs carry the clock insertion
delay. At FF, for example, the hold requirement at ``tile_in_valid`` is about
112 ps after the ``clk`` edge at the port.

The register port's inputs need the specified driver (``BUFx4_ASAP7_75t_R``)
or a slower one. With an ideal input edge their hold at FF reads -1.5 ps in
the view session, while sign-off with the driver meets it. The models leave
out the maximum-delay exceptions between ``clk`` and ``reg_clk``, which bound
crossings inside the block and have no port arc.

Timing that passes through the bank macros rests on their typical-only view
with a 10% derate, so those figures in the Liberty views are estimates.

3 Pins and layers
=================

The pins are on fixed edges, as the next table shows. Exact positions are in
the LEF abstract, and the outline and pin edges do not change after RTL
freeze.

======  ================================================  ========
Edge    Ports                                             Layer
======  ================================================  ========
North   ``vis_in_*``, ``vis_out_*``                       M5 or M7
South   ``tile_in_*``, ``tile_out_*``                     M5 or M7
West    ``reg_*``, clocks, resets, ``test_mode``,         M6
        ``scan_en``, ``scan_in``, ``scan_out``
======  ================================================  ========

The block uses M1 to M7 for signals and M8 and M9 for its supply mesh, which
leaves no routing layer free over it. The port budgets
assume that the tile DMA sits beside the south edge (400 ps outside the block)
and that the visibility distribution network reaches the north edge with
550 ps outside the block. Each input must be driven no weaker than
``BUFx4_ASAP7_75t_R`` and each output sees at most 5 fF.

4 Clocks and resets
===================

``clk`` (1.0 GHz) and ``reg_clk`` (100 MHz) are independent and asynchronous
to each other, and every crossing between them is inside the block. Both must
run during reset. In scan shift both run at 100 MHz.

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the boundary,
and each is synchronized inside the block. Both must be asserted together at
power-up, for at least 8 cycles of their own clocks. Either may later be
asserted alone, with the effects given in the interface specification
(section Resets). ``test_mode`` and ``scan_en`` must be tied or driven to 0 in
functional use.

5 Power
=======

VDD and VSS are brought up as straps on M8 and M9, which the chip grid must
join over their length. The block's static IR drop is within 2.5% of the
supply on each rail, measured from its M9 straps with 2.5 mW for each of its
18 macros. That is the block's share only. The drop of the chip grid down to
those straps adds to it and must be budgeted at the chip level.

6 Floorplan record
==================

The record in the next table comes from the routed layout of run 007 (the
project's bank path and idle checks). The block's outline is 300.888 x
153.360 um (die) with a 296.568 x 149.040 um core, fixed at RTL freeze.

====================================  ==========================================
Item                                  Value
====================================  ==========================================
Farthest bank from the core centre    Bank 13, 193.4 um, read path 4 cycles
                                      (limit 5), worst setup slack +590.3 ps
Least read path slack                 Bank 5, 169.0 um, 4 cycles, +585.8 ps
Idle ratio (idle over full load)      7.78% (2.471 / 31.742 mW of standard-cell
                                      power), limit 15%
====================================  ==========================================

The bank positions are given in the next table, as macro centres from the die
origin, with the worst setup slack of each bank's read path at SS. Each path
runs from the lane request register through the bank-side registers and the
macro to the lane data register (block specification, sections 3.3 and 8.5).

======  ====  ========  =======  ======  ========  ===========
Bank    Band  x (um)    y (um)   Orient  From      Read path
                                         centre    slack (ps)
                                         (um)
======  ====  ========  =======  ======  ========  ===========
0       West  50.44     129.00   MY      152.3     +612.3
1       West  50.44     75.00    MY      101.7     +590.3
2       East  250.43    129.00   R0      152.3     +591.9
3       East  250.43    75.00    R0      101.7     +596.3
4       West  50.44     23.16    MY      153.5     +613.4
5       West  33.72     129.00   R0      169.0     +585.8
6       East  250.43    23.16    R0      153.5     +592.1
7       East  267.15    129.00   MY      169.0     +596.3
8       West  33.72     75.00    R0      118.4     +613.1
9       West  33.72     23.16    R0      170.2     +590.2
10      East  267.15    75.00    MY      118.4     +592.1
11      East  267.15    23.16    MY      170.2     +596.3
12      West  10.52     75.00    MY      141.6     +613.3
13      West  10.52     23.16    MY      193.4     +590.3
14      East  290.35    129.00   R0      192.2     +591.9
15      East  290.35    75.00    R0      141.6     +596.3
======  ====  ========  =======  ======  ========  ===========

The kernel tables stand at the north end of the west band (gather) and the
south end of the east band (scatter).

7 Host software sequence
========================

The host grids its visibilities tile by tile. The tiles overlap by seven
cells, so the tile origins step by 57 columns and 25 rows, and each visibility
is sent to the one tile that holds its whole 8 x 8 footprint (iu - 3 - ou from
0 to 56 and iv - 3 - ov from 0 to 24). The residual grid is then the sum of
the residual tiles over their overlaps. For each tile the host does the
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

8 Known limitations
===================

- Kernel, origin and scale writes are refused unless the engine is held and
  drained, so they cost a drain.
- A tile transfer stops the visibility stream while the engine drains and the
  transfer runs, which takes at least 512 cycles for each tile moved.
- A core reset during traffic leaves the residual cells of the footprints in
  flight, and the cells of a load in progress, unknown.
- ORIGIN is unsigned, so a visibility with iu or iv below 3 is always
  clipped. The host must keep visibilities at least 3 cells in from u = 0 and
  v = 0.
- Throughput is one visibility every ceil(64/L) cycles (16 at L = 4), and a
  stalled ``vis_out`` stalls the engine.
- Figures that rest on the bank macros' typical-only view are estimates.
