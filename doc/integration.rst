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

The Makefile builds the views in the next table from the routed database.
Until sign-off every view is built from the best routed database, and the
README states whether the block is signed off.

=======================  ==========================================================
View                     Content
=======================  ==========================================================
GDS                      Layout with the macros and cells merged
LEF abstract             Outline, pin shapes, supply straps and routing
                         obstructions
Liberty                  Timing model of the block, one file per corner (SS and
                         FF)
Netlist                  Gate-level Verilog with scan, macros as instances
SPEF                     Extracted parasitics for each corner
SDC                      The block's constraints in functional and shift mode
=======================  ==========================================================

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

The next table is the record handed over with the views. Its figures are
filled from the layout runs, and none has been measured yet.

====================================  ===============================
Item                                  Value
====================================  ===============================
Core outline                          To be fixed at RTL freeze
                                      (estimate 282 x 141 um)
Bank positions                        To be filled from the layout
Farthest bank and its read path       To be filled from the layout
Farthest-bank path slack              To be filled from the layout
Idle ratio (idle over full load)      To be measured, limit 15%
====================================  ===============================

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
- The block is not yet signed off, and RTL freeze has not been declared.
