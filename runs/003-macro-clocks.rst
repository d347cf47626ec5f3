.. ============================================================================
.. 003-macro-clocks.rst  Macro clock pins on the clock tree
.. ============================================================================

=================================
003 Macro clock pins and the tree
=================================

The 18 macros are clocked from the crossbar, gather and scatter unit gates.
The usual advice for ASAP7 blocks is to take the memories' clock pins off the
net before the tree is built and to hang them on the register tree after it,
because the tree builder tends to clock a separate macro tree well ahead of
the registers. Three ways were tried in ``make cts``, each with the same
tree settings (BUFx12 in LVT, clock wires estimated on M5, a skew bound of
30 ps) and the same repair at both corners.

In the first, each macro was joined to the leaf net of its own gate's branch
whose driver lay nearest to it. Up to five macros landed on one leaf, 30 to
110 um from its buffer, and were clocked up to 549 ps against 181 to 378 ps
at the registers:

    181.79         network latency u_scatter.u_footprint.table_held[9]$_DFF_P_/CLK
           548.88  network latency u_crossbar.g_bank[15].u_bank.u_sram.u_macro/clk

In the second, each macro got a BUFx12 of its own beside its clock pin, fed
from the net above the nearest leaf. That net then ran 100 um or more to the
bands, and the macros were still clocked up to 452 ps. In the third, the
macros were left on their gate's branch as sinks of the tree. The builder
balanced them with the registers (largest macro latency 394 ps, registers
185 to 412 ps), and hold repair had a quarter of the work of the first way.

The next table compares the three ways before and after repair at the slow
and fast corners together.

===========================  ============  ===========  ============  ============
Way                          Macro (ps)    Hold WNS     Hold TNS      Hold buffers
                                           before (ps)  before (ps)
===========================  ============  ===========  ============  ============
Hung on nearest leaf         549           -156         -113,924      12,847
Own buffer beside macro      452           -70          -57,815       9,826
Sinks of their branch        394           -70          -20,563       5,342
===========================  ============  ===========  ============  ============

The macros stay sinks of their gate's branch, which also keeps each bank's
macro on the crossbar gate with its bank-side registers, as section 5.2 of
the specification asks. After repair the tree meets setup by 23 ps and hold
by 10 ps at placement. The registers on port paths are within 12.4 ps of the
mean arrival at both corners, inside the window that sign-off allows on ASAP7.
