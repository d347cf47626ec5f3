.. ============================================================================
.. 001-lanes-trial.rst  Trial synthesis at three lane counts
.. ============================================================================

=====================================
001 Trial synthesis at 3, 4 and 5 lanes
=====================================

The RTL was synthesized at the slow corner with LANES set to 3, 4 and 5 by
``make lanes-count``, which copies the package into the build folder and
changes only that parameter. Cell counts include every buffer that synthesis
placed. The area column includes the 18 macros at their Liberty area of
12,384 um2. Slacks are synthesis estimates with ideal clocks and fan-out
wires, before any layout repair.

=====  ======  =========  ==========  ===========  =============
LANES  Cells   Registers  Area (um2)  WNS (ps)     Cycles a vis.
=====  ======  =========  ==========  ===========  =============
3      61,106  15,047     22,014      -235         22
4      65,213  14,979     22,564      -182         16
5      92,014  20,822     26,613      -415         13
=====  ======  =========  ==========  ===========  =============

The lane count sets less of the area than the plan expected. At 3 lanes the
write delay D is 15 instead of 7, so the scatter unit carries every sum twice
as far and keeps a deeper in-flight table, and every lane meets every bank, so
the crossbar's multiplexers are 16-way. Those costs nearly cancel the saved
lane. At 5 lanes both costs stay and a lane is added.

LANES stays at 4. Three lanes is nearer the planned 50,000 cells by 4,100
cells (6%), but takes 22 cycles a visibility instead of 16, so its product of
area and time is 29% worse. Four lanes is the plan's value and the one that
the throughput goal of the specification is written for. Both counts are
within the specification's ceiling of 100,000 cells.
