.. ============================================================================
.. 002-placement-trial.rst  First placement on the designed floorplan
.. ============================================================================

===========================================
002 First placement on the designed floorplan
===========================================

The 4-lane netlist was placed on the floorplan of the specification's section
8 by ``make repair``: outline from the netlist, macro bands on the west and
east edges, power grid, scan flop swap, timing-driven global placement, scan
stitching by location, and detailed placement with repair. Timing is at the
slow corner with ideal clocks, scan flops and clock gates in, 5% derates, the
10% derate on the macros and 30 ps setup uncertainty.

The outline was derived from the synthesized netlist:

    (10,180.7 cells + 12,640.3 macros + 77.8 taps) / 0.52 = 44,036 um2

At 2:1 that gives a height of 148.4 um. On the 2.16 um grid that fits both the
rows and the macro pins, the core is 296.784 x 149.040 um and the die
301.104 x 153.360 um, at 51.79% utilization.

After global placement the worst path missed by 392 ps (TNS -835 ps). All of
the failing paths were long unbuffered wires from the lane registers to the
bank-side registers and back, which placement repair buffers. After repair:

    worst slack max 31.56
    tns max 0.00

The global-route estimate showed no overflow after layer adjustment. M6 is
19% used overall, and its tightest edge 88%. On M6, 807 nets cross the west
band and 661 the east band, against 2,328 tracks (35% and 28%), so the
specification's band budget holds with room to spare.

=====================  ============  ============
Figure                 After global  After repair
=====================  ============  ============
WNS (ps)               -392          +31.6
TNS (ps)               -835          0
=====================  ============  ============

Clock tree, hold, routing and parasitics were not part of this run, so these
slacks are estimates that rest on the macros' typical view.
