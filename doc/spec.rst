.. ============================================================================
.. spec.rst  Block specification, floorplan and clocking
.. ============================================================================

=====================================
Ormskirk-MCE block specification
=====================================

1 Design
========

Ormskirk-MCE (``mce``) is the major-cycle engine of a radio imaging
accelerator, a flat ASAP7 block at 1.0 GHz, or 1.2 GHz in its faster speed
grade, of about 68,000 standard cells and 18 ``fakeram_256x64`` macros. For every visibility it predicts the sample from
the model tile (gather), subtracts the prediction, sends the residual out and
adds the weighted residual into the residual tile (scatter). Sixteen banks
hold a 64 x 32 model tile and a 64 x 32 residual tile, and two more macros
hold the kernel tables of the two units. Both units reach the banks through
one crossbar.

The ports, formats, registers and ordering rules are given in the interface
specification and are not repeated here.

1.1 Planned size
----------------

The planned size is that of the netlist that synthesis makes from the RTL at
four lanes: 68,128 standard cells and the 18 macros, 68,146 cells in all, with
14,984 registers and 22,811.0 um2 of Liberty area with the macros. The
requirements estimated about 50,000 standard cells. Since release 1.1 the
flow synthesizes for the 1.2 GHz grade's 833 ps (section 5.1), which builds
products and sums for speed; release 1.1's RTL gave 65,063 cells and
22,537.4 um2 for 1000 ps. The RTL is that of release 2.0, in which the
accumulation status of section 12 (five registers: a flag in each scatter
lane and the status bit) is part of the sources. Release 1.1's RTL gave
67,659 cells and 14,979 registers at 833 ps.

The figures in the next two tables come from ``make unit-size`` at commit
abf4e3e, which splits the flat netlist of ``make synth`` by unit. Registers
and macros keep their RTL names and are counted by them. Every other cell
counts with the unit whose registers it feeds, or, where it feeds several
units, with the unit that feeds it. The 20 cells that neither rule places go
to the one unit that both cones share or else to the unit most common among
their neighbours. Logic between two units thus counts with the unit that
registers its result. Macros count apart, and the logic in front of them
counts with the unit that holds them. The last column repeats the split on a
second synthesis that keeps every module as a group of cells. That run has
67,848 cells, so it only checks the split; it agrees to within 732 cells for
each unit and 724 for each part.

The next table gives the cells, registers, clock gates and area of each unit.

============================================  ======  =========  ===========  ==========  ===============
Unit                                          Cells   Registers  Clock gates  Area (um2)  Cells, kept run
============================================  ======  =========  ===========  ==========  ===============
Input stage                                   969     390        66           171.0       989
Gather unit and its lanes                     31,384  4,923      344          4,499.4     30,652
Subtract stage                                4,985   1,110      67           756.4       5,017
Scatter unit, in-flight table and forwarding  17,255  3,310      141          2,541.0     17,634
Crossbar and bank wrappers                    8,990   3,124      523          1,548.4     8,985
Tile engine                                   3,613   1,845      310          769.1       3,617
Clock gates and synchronizers                 63      14         7            9.6         63
Register port and configuration               869     268        14           132.6       873
Macros                                        18      0          0            12,383.5    18
Total                                         68,146  14,984     1,472        22,811.0    67,848
============================================  ======  =========  ===========  ==========  ===============

The gather, scatter and crossbar units hold 84% of the cells. The next table
splits them into their parts.

==============================================  ======  =========  ===========  ==========  ===============
Part                                            Cells   Registers  Clock gates  Area (um2)  Cells, kept run
==============================================  ======  =========  ===========  ==========  ===============
Gather lanes, partial products                  15,605  1,200      0            2,113.6     14,881
Gather lanes, half sums and products            5,912   1,256      0            890.8       5,905
Gather lanes, accumulators and hand-over        4,644   1,024      171          683.5       4,489
Gather lanes, weights                           2,457   384        0            343.2       2,440
Gather taps, footprint and control              2,766   1,059      173          468.3       2,937
Scatter lanes, partial products                 7,163   600        0            1,002.5     7,562
Scatter lanes, deltas and sums                  2,906   464        0            415.0       2,936
Scatter lanes, weights                          2,079   192        0            278.0       2,024
Scatter in-flight table and forwarding          2,794   1,136      0            438.1       2,810
Scatter taps, footprint, queue and control      2,313   918        141          407.4       2,302
Bank request multiplexers and wrappers          5,543   2,224      384          982.9       5,540
Crossbar return registers, selects and pointer  3,447   900        139          565.5       3,445
==============================================  ======  =========  ===========  ==========  ===============

The figures point to two causes of the excess over the estimate. The first
is the size of the multiply lanes. The four gather lanes hold 28,618 cells,
42% of the block, of which their 48 partial products of 12 x 13 bits take
15,605, the adders that join them 5,912, and their 64-bit accumulators and
hand-over registers 4,644. The scatter lanes hold 12,148 more. The second is
the cost of registers in the cell library. Every register is a ``DFFHQN``,
whose only output is inverted, so 7,387 inverters restore the true value
behind registers, and synthesis gates 1,465 groups of registers with clock
gates of its own. These inverters and clock gates come to 8,852 cells, about
half of the 18,128 standard cells above the estimate. The in-flight table and
forwarding (2,794 cells, 4.1%) and the crossbar's bank-side registers with
their request multiplexers (5,543 cells, 8.1%) are smaller shares. Scan flops
add no cells, because scan insertion swaps each flop for its scan twin in
the layout (section 10.1). The layout adds the clock trees, the repair
buffers, the 1,176 spare cells of section 13 and the 224 delay cells on
their scan links, 80,730 placed standard cells in all.

2 Parameters
============

The number of multiply lanes per unit is ``LANES`` (L) in ``mce_pkg``, set to
4 and legal from 3 to 5. The other sizes follow from it.

A footprint has 64 cells and a unit serves L of them a cycle, so a visibility
takes VISIBILITY_CYCLES = ceil(64/L) cycles in each unit. The slots beyond 64
in the last cycle are idle.

A scatter write follows its read by D = WRITE_DELAY cycles and must reach the
bank that the read used. The read of lane k addresses bank P + L + k when the
bank pointer is P, and the write of the same lane D cycles later addresses
(P + DL) + 2L + k. The two are equal when

::

    L (D + 1) = 0  (mod 16)

The sum is registered at age 5 (section 4.1), so D must also be at least 6. At
L = 4 the rule asks for D + 1 to be a multiple of 4, which gives D = 7. At odd
L, D + 1 must be a multiple of 16, which gives D = 15.

The bank latency is BANK_LATENCY = 4 cycles (section 3.3). The in-flight table
keeps every scatter operation to age INFLIGHT_AGES = D + 3 (section 4.3).

The derived values for each legal L are in the next table. Throughput is at
1.0 GHz with back-to-back visibilities.

======  ===================  ===========  ======  ==============  ===============
L       VISIBILITY_CYCLES    Idle slots   D       INFLIGHT_AGES   Visibilities/s
======  ===================  ===========  ======  ==============  ===============
3       22                   2            15      18              45.5 M
4       16                   0            7       10              62.5 M
5       13                   1            15      18              76.9 M
======  ===================  ===========  ======  ==============  ===============

3 Units and pipeline
====================

3.1 Units
---------

A visibility passes through the units in the next table in order. The gather
and scatter units work on different visibilities at the same time.

==============  =======================  ==============================================
Unit            Modules                  Function
==============  =======================  ==============================================
Input stage     ``mce_input``            Captures the visibility, decodes the footprint
                                         origin, phases and clip flag
Gather unit     ``mce_gather``           Fetches its taps, issues L model-cell reads a
                                         cycle, multiplies and accumulates in L lanes
Subtract stage  ``mce_subtract``         Adds the lane sums, rounds, forms the residual
                                         and status, feeds ``vis_out`` and the scatter
                                         queue
Scatter unit    ``mce_scatter``,         Fetches its taps, issues L residual-cell reads a
                ``mce_inflight``         cycle, adds the weighted residual with the
                                         bypass, writes the cells back
Crossbar        ``mce_crossbar``,        Bank pointer, per-bank arbiters, bank-side
                ``mce_bank`` x 16        request and read registers, the sixteen banks
Tile engine     ``mce_tile``             Tile load and unload, the drain fence
Register block  ``mce_register_port``,   Four-phase handshake on ``reg_clk``, core
                ``mce_config``           configuration and kernel writes
==============  =======================  ==============================================

Every bank has an arbiter over gather read, scatter read, scatter write, tile
load and tile unload. While visibilities are in flight the grants follow the
bank schedule of section 3.2, so scatter writes never wait. A tile transfer
starts only when the engine is drained and then owns all sixteen banks, one
beat a cycle at any L. The four cells of a beat lie in banks {lv[1:0], q} for
q = 0 to 3.

3.2 Bank schedule
-----------------

A cell (lu, lv) of a tile lies in one bank at one word address:

::

    bank    = {lv[1:0], lu[1:0]}
    address = {tile, lu[5:2], lv[4:2]}      tile 0 model, 1 residual

The crossbar holds a free-running bank pointer P (reset to 0), which advances
by L modulo 16 every cycle. In the cycle in which the pointer is P, lane k of
each requester addresses the bank in the next table. The three sets are the
3L consecutive banks from P, and 3L is at most 15, so gather reads, scatter
reads and scatter writes never meet at a bank.

====================  ======  ==================
Requester             OFFSET  Bank of lane k
====================  ======  ==================
Gather read           0       (P + k) mod 16
Scatter read          1       (P + L + k) mod 16
Scatter write         2       (P + 2L + k) mod 16
====================  ======  ==================

A visibility takes 64 consecutive pointer slots, which cover every bank four
times. Its base is s0 = P0 + OFFSET L, where P0 is the pointer in the
visibility's cycle 0. In its cycle c (0 to VISIBILITY_CYCLES - 1), lane k takes
slot n = cL + k, and a slot n of 64 or more is idle. Slot n names the cell

::

    b  = (s0 + n) mod 16
    q  = n div 16
    i  = ((b[1:0] - column[1:0]) mod 4) + 4 q[0]
    j  = ((b[3:2] - row[1:0]) mod 4) + 4 q[1]
    lu = column + i,    lv = row + j

where column = iu - 3 - ou and row = iv - 3 - ov are the signed 18-bit local
origin of the footprint. A cell is issued only when it is inside the tile
(0 <= lu <= 63, 0 <= lv <= 31) and the visibility is not masked. A cycle never
holds cells of two visibilities, and the next visibility starts on the next
edge, so the engine takes one visibility every VISIBILITY_CYCLES cycles. A
clipped visibility issues no scatter cell but takes its normal cycles.

At L = 4 the pointer stays a multiple of 4, so lane k always serves the banks
with lu mod 4 equal to k. At odd L every lane visits every bank.

3.3 Bank latency
----------------

A read that is in the lane request register in cycle c has its cell in the
lane data register in cycle c + 4. The stages are the lane request register,
the bank-side request register at the macro face, the macro, the bank-side
read register, and the lane data register. Every request path and every
return path has the same number of stages for every bank and every requester,
so the schedule holds at each macro, and the crossbar asserts that every read
returns exactly BANK_LATENCY cycles after its request. The limit is 5 cycles
for the farthest bank. The spare cycle is kept for a fifth stage, which would
go on every path alike (section 8.5).

4 Scatter read-modify-write
===========================

4.1 Timing by age
-----------------

The age of a scatter operation counts cycles from the cycle in which its read
is in the lane request register. Its stages are in the next table.

==========  ====================================================================
Age         Scatter operation
==========  ====================================================================
0           Read request in the lane request register, bank P + L + k
1           Bank-side request register
2           Macro output (the read sampled at the edge that began this cycle)
3           Bank-side read register, address compares against the in-flight
            table
4           Lane data register, forward select and add
5           Sum register, sat_32(cell + delta) per part
D           Write request register, same lane, bank and address as the read
D + 1       Bank-side request register
D + 2       Write lands in the array at the edge that begins this cycle
D + 3       Last age at which a younger operation can take the sum
==========  ====================================================================

The weighted residual is delta = rnd(res w, 14) per part, with w from the
scatter unit's own taps (interface specification, section Accumulation).

4.2 Bypass
----------

Let operation A be issued in cycle tA and operation B in cycle tB on the same
bank and word address. B's read samples the macro at the edge that begins
tB + 2, and A's write lands at the edge that begins tA + D + 2. A read sees
only writes landed at earlier edges, and in cycle tA + D the bank belongs to
the write set, so B cannot read it then. B therefore misses A's write exactly
when

::

    tA < tB <= tA + D - 1

In that case B takes, at its add, A's sum in place of its bank data. Where
several older operations match, the youngest wins, because its sum already
includes the others. The compare runs across all lanes and ages, since at odd
L the previous visit to a bank is always by another lane. The compares are
made at B's age 3 from registered addresses, against the entries then at ages
4 to D + 2, and the result is registered. The add, the forward select and the
sum register form the critical loop.

This follows the forwarding rules of the reference pipeline documents (the
B32P4 Pipeline page, section Forwarding): selects from registered compares
made a stage ahead, and the youngest producer wins.

4.3 In-flight table depth
-------------------------

At B's add, A is at age tB - tA + 4, which lies between 5 and D + 3. A must
therefore stay in the table until age D + 3, when the last read that sampled
before its write landed has passed its add. The table keeps (valid, bank,
address, sum) for L operations an age up to INFLIGHT_AGES = D + 3, which is 10
ages at L = 4 and 18 at L = 3 and 5.

A table that retires earlier loses updates. With entries only to age D + 1
(a depth of (D + 2)L), two reads of one cell 13 cycles apart at L = 5 lose the
older write. With a fifth stage the add moves to age 5, and A must stay to age
D + 4. A table to age D + 1 then fails even at L = 4, where footprint origins
(0, 0) then (4, 4) read one cell 4 cycles apart and need an entry at age 9.
The package derives INFLIGHT_AGES as D + BANK_LATENCY - 1, so it follows a
fifth stage.

4.4 Late results
----------------

A bank is visited once every 16 pointer slots, and the pointer moves L slots a
cycle, so two reads of one bank are at least floor(16/L) cycles apart, which
is 3 at L = 5, 4 at L = 4 and 5 at L = 3. A's sum exists from age 5, one cycle
after its add. At B's add, A is at age 7 or more, so the sum has existed for
at least two cycles.

The late-result stall of the reference pipeline documents (the B32P4 Pipeline
page, section The late-result stall, and the Data Hazards chapter, section The
limit of forwarding: the load-use hazard) holds a consumer that reaches the
forwarding point before its producer's result exists. That case cannot occur
here at any legal L, so no stall is built. The scatter unit instead asserts
that every selected forward source has its sum valid.

The scatter pipeline model (model/README.rst) checks the bypass and this
claim at L = 3, 4 and 5, with four and five bank stages. In every
configuration the older sum exists when the add needs it, so the stall is
unreachable. The least table depth that keeps every accumulation is d_max + S
ages, where S is the number of bank stages and d_max the largest distance up
to D at which two reads can meet one bank (11, 4 and 13 cycles at L = 3, 4 and
5). The design depth D + S - 1 is at or above it at every L, with 3, 2 and 1
ages to spare. A table kept only to age D + 1 loses accumulations at L = 5,
and at L = 4 with a fifth stage (origins (0,0) then (4,4) back to back). The
bypass run of the testbench carries both sequences.

5 Clocking
==========

5.1 Clocks
----------

The block has the two clocks in the next table. They are asynchronous to each
other.

=============  ===========  =========  ============================================
Clock          Period       Frequency  Domain
=============  ===========  =========  ============================================
``clk``        1.000 ns     1.0 GHz    Every unit, the banks and the port registers
``reg_clk``    10.000 ns    100 MHz    Register port handshake only
=============  ===========  =========  ============================================

In scan shift mode both clocks run at 10.000 ns.

The 1.2 GHz speed grade runs ``clk`` at 0.833 ns with the same ``reg_clk``,
port delays, outline and pins. One layout serves both grades: it is built
for 0.833 ns, and each grade is signed off on it under its own constraints
(``constraints/mce_func.sdc`` and ``mce_shift.sdc`` at 1.0 GHz,
``constraints/mce_1200_func.sdc`` and ``mce_1200_shift.sdc`` at 1.2 GHz).

5.2 Clock gates
---------------

Each unit has one clock gate (``mce_clock_gate``) high in the ``clk`` tree, as
listed in the next table. An enable is high while the unit holds work, while a
request waits for it, or during reset. A waiting request is always a
registered signal (a registered port valid, a registered request from another
unit, a synchronized register request or a staged kernel write), never a port
pin. Synthesis infers finer gates below the unit gates. Every gate takes
``scan_en`` on its test input, so all gates are open during scan shift.

==============  ================================================================
Gate            Clocks
==============  ================================================================
Input           Decode of the input stage
Gather          Gather unit and its kernel table
Subtract        Subtract stage
Scatter         Scatter unit, in-flight table and its kernel table
Crossbar        Crossbar, bank-side registers and the sixteen bank macros
Tile            Tile engine
Config          Core side of the register block
==============  ================================================================

The bank macros are on the crossbar's branch, so the gate's insertion delay is
common to each macro and its bank-side registers. The clock check of the
layout holds each macro's clock arrival within 50 ps (5% of the period) of
every bank-side register of its bank.

A few registers stay on the ungated clock. The port capture and ready
registers and the synchronizer stages are ungated, so an idle engine takes a
visibility, tile beat or register request on the cycle after it is offered.
The registered valid then opens the unit's gate for the next edge. Feeding the
port pin into the enable would put the gate's setup and insertion delay inside
the 450 ps that the visibility stream leaves the block.

The bank pointer is also ungated. The schedule ties each bank to a cycle, and a
scatter write finds its read's bank only if the pointer has advanced exactly
DL slots in between. An isolated visibility with one inside cell after idle
cycles leaves the crossbar with nothing to do between that cell's read and its
write. Were the pointer on the crossbar's clock it would stop there, and the
write would go to another bank. For the same reason the crossbar's enable
covers every lane request and every stage of its read and write paths.

5.3 Crossings
-------------

Every crossing between ``clk`` and ``reg_clk`` is a level through a two-stage
synchronizer (``mce_sync``) or a word held stable by the handshake, as listed
in the next table. The constraints bound every path between the two clocks
to one core period of the grade, 1000 ps or 833 ps, with no hold check,
rather than cutting them. The bound is the time that a level or a held word
may take to reach its first synchronizer stage or its sampling register, so
it follows the period that the destination samples at. The shift mode's
constraints keep the same bound as the functional ones of their grade: the
tester clocks of shift mode never run these paths faster, and one bound for
both modes keeps the layout's crossings the same in both.

==========================================  =========  ========  =================================
Signal                                      From       To        Method
==========================================  =========  ========  =================================
``request_level``                           reg_clk    clk       Two-stage synchronizer
``request_write``, ``request_address``,     reg_clk    clk       Held while request_level is high,
``request_data``                                                 sampled after its synchronized rise
``acknowledge_level``                       clk        reg_clk   Two-stage synchronizer
``response_data``, ``response_error``       clk        reg_clk   Held while acknowledge_level is
                                                                 high
``core_in_reset``                           clk        reg_clk   Two-stage synchronizer
``rst_n``                                   pin        clk       Reset synchronizer
``reg_rst_n``                               pin        reg_clk   Reset synchronizer
==========================================  =========  ========  =================================

The handshake is four-phase. A held word is stable for at least the two
destination cycles of the synchronizer before it is sampled, and it is not
changed until the acknowledge has been seen, so no word is sampled while it
changes. A register reset drops the handshake state but not the held words.

6 Resets
========

Both resets enter asynchronously and are asserted and released synchronously,
each through a synchronizer (``mce_reset_sync``) in its own domain. The reset
acts as a synchronous clear on plain scan flops. Each synchronizer has the two
outputs in the next table.

============  ==========================================  ===========================
Output        Asserted                                    Released
============  ==========================================  ===========================
Early         When the synchronized reset is seen         One cycle after late
Late          One cycle after early                       When the synchronized
                                                          release is seen
============  ==========================================  ===========================

The early output clears the ready registers (``vis_in_ready``,
``tile_in_ready``) and ``reg_ack``, and the late output clears the logic
behind them. Ready therefore falls one cycle before the logic enters reset and
rises one cycle after it leaves, so a transfer on that edge is taken and then
dropped as a whole, and no port accepts a transfer while the logic behind it
is in reset. The late output asserts on the third edge after the pin
changes, or the fourth where the change just misses an edge, which is within
the 4 cycles that the interface specification allows.

A core reset clears every valid bit and leaves the macros' contents. While it
is in force, ``core_in_reset`` (synchronized into ``reg_clk``) makes the
register port refuse every access. A register reset clears the handshake
state only. What each reset does at the ports is given in the interface
specification, section Resets.

In test mode both outputs of both synchronizers are held released, so the
scan flops are controlled from the chains alone.

7 Power
=======

7.1 Idle power
--------------

Standard-cell power with the engine idle must be at most 15% of full load,
both taken from testbench activity (the workload run for full load, and an
idle engine after it). When the engine is idle every unit gate is closed. The
clock then reaches only the tree above the gates, the bank pointer, the port
capture and ready registers and the synchronizers. Leakage is the same in both
states, which is one reason to keep SLVT cells few. SLVT is limited to at
most 25% of cells and used only on paths that need it. The measured ratio is
recorded in the floorplan record of the integration notes.

7.2 Power grid and IR drop
--------------------------

Power is carried on M8 and M9 only. The cell rails on M1 and M2 are joined to
the M8 and M9 mesh by via stacks. Each macro gets at least one VDD and one VSS
M9 strap across its width, joined by via stacks to each of its 56 M4 supply
stripes of that net. No strap is placed on M5 to M7.

The static IR drop must stay within 2.5% of the supply on each rail, 17.5 mV
at 0.70 V, with 2.5 mW for each of the 18 macros at 1.0 GHz, and 3.0 mW at
1.2 GHz. A macro then draws 3.6 mA (4.3 mA at 1.2 GHz), about 64 uA (77 uA)
for each via stack. A stack from M4 to M9 drops about 3 mV (0.43%) at 64 uA
and 3.6 mV (0.51%) at 77 uA, which leaves about 2.0% for the mesh and the
cell rails. The 2.5% is the block's own share, measured from its M9 pins.

8 Floorplan
===========

8.1 Outline
-----------

The core is a 2:1 rectangle, wider than tall, at 52% starting utilization,
counting standard cells, taps and macro footprints over the core. The outline
is fixed at RTL freeze, and section 11 gives the frozen figures. The first
estimate, made before synthesis, is in the next table.

====================================  ==============
Item                                  Area
====================================  ==============
Standard cells                        8,000 um2
Macros, 18 x 16.72 x 42.00 um         12,640 um2
Total                                 20,640 um2
Core at 52%                           39,692 um2
Core, 2:1                             282 x 141 um
====================================  ==============

The core size follows from W = 2H and 2H^2 = 39,692 um2, which gives
H = 140.9 um. The macro area is the LEF footprint (702.24 um2 each), not the
smaller Liberty area. At freeze the cell and tap area is taken from the
synthesized netlist and the outline recomputed the same way.

8.2 Macro placement
-------------------

The macros stand upright in two bands of three columns by three rows, against
the west and east core edges. A band is 3 x 16.72 = 50.2 um of macros plus a
shared pin channel and halos, about 61 um in all, and 3 x 42.00 = 126 um
tall. Every pin edge faces the centre or the shared channel. The bands hold
the macros in the next table.

======  ==============  ============================  ==========================
Band    lu mod 4        Banks                         Kernel table
======  ==============  ============================  ==========================
West    0 or 1          0, 1, 4, 5, 8, 9, 12, 13      Gather, at the north end
East    2 or 3          2, 3, 6, 7, 10, 11, 14, 15    Scatter, at the south end
======  ==============  ============================  ==========================

The bank positions inside each band are set by the floorplan script and listed
in the floorplan record.

8.3 Logic placement
-------------------

The logic fills the centre, about 160 um wide. The input stage, gather unit
and subtract stage sit in the north half under the visibility pins, the
scatter unit and the tile engine in the south half over the tile pins, and the
crossbar between them. The bank-side registers and source multiplexers sit at
the inner face of each band, so only each macro's own signals cross the band.
Lanes sit on the side of the banks that they serve (at L = 4, lanes 0 and 1
west and lanes 2 and 3 east). The register block sits west of centre, near
its pins.

8.4 Pins and layers
-------------------

The pins are on the edges in the next table.

======  ===============================================  ======  ============
Edge    Ports                                            Pins    Layer
======  ===============================================  ======  ============
North   Visibility input and residual output             164     M5 or M7
South   Tile load and tile unload                        519     M5 or M7
West    Register port, clocks, resets, test and scan     102     M6
======  ===============================================  ======  ============

The pins keep the shapes of the release 1.1 abstract in every later
release. The floorplan places them from ``flow/pins.txt``, which
``scripts/pin_table.py`` took from that abstract, because the pin placer
moves them with every new netlist.

Signals use M1 to M7. M1 to M4 are blocked over the macros, and M5 and M7 run
north to south, so M6 is the only layer that carries buses across a band. A
macro has 139 signal pins (8 address, 64 write data, 64 read data, clock, chip
enable and write enable). The inner column faces the centre directly, so the
six macros of the outer and middle columns send 6 x 139 = 834 wires across it.
The west band also carries the 102 west-edge pins. M6 has a 64 nm pitch, so
126 um holds 1,968 tracks, and about three quarters of them, about 1,470, are
usable between the via stacks of the supply. The demand is in the next table.

======  =================  ============  =========
Band    Wires across       Usable        Share
======  =================  ============  =========
West    834 + 102 = 936    1,470         64%
East    834                1,470         57%
======  =================  ============  =========

8.5 Bank latency budget
-----------------------

A gather read from the farthest bank must reach its lane register in at most 5
cycles without contention. The design uses 4 stages (section 3.3), each with a
whole cycle. The macro stage is the tightest. It holds the macro's
clock-to-output of 240 ps (218 ps derated by 10%) and the wire from an
outer-column macro back across the band to the bank-side read register, which
leaves about 730 ps of the 970 ps cycle for that wire and the register's
setup. If a path of the farthest bank still misses, a fifth stage is added on
every path alike, which meets the 5-cycle limit and changes INFLIGHT_AGES to
D + 4 (section 4.3). At 0.833 ns the cycle leaves 803 ps, and the same
limit of 5 cycles holds for the 1.2 GHz grade.

The farthest bank is the one whose read runs farthest, from its macro out to
the request registers of the lane that reads it and back from that lane's
data registers. Distance from the core's centre is no measure of it, because
the lanes sit beside the bands that they serve (section 8.3). The floorplan
record lists the read cycles and setup slack of every bank and names the
farthest. The bank with the least slack decides the verdict and gives the
recorded figure, since a nearer bank can be slower than the farthest.

9 Timing budgets
================

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, each with a 5%
on-chip variation derate. The clock uncertainty is 30 ps for setup and 10 ps
for hold. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 5 fF. The port budgets are in the next table, where the block's share
is the period less the external delay and the setup uncertainty.

====================  ========  ==============  ===============
Ports                 Period    External delay  Block's share
====================  ========  ==============  ===============
Tile load and unload  1.0 ns    400 ps          570 ps
Visibility streams    1.0 ns    550 ps          420 ps
Tile load and unload  0.833 ns  400 ps          403 ps
Visibility streams    0.833 ns  550 ps          253 ps
Register port         10.0 ns   5 ns            4,970 ps
====================  ========  ==============  ===============

The 0.833 ns rows are those of the 1.2 GHz grade, whose external delays are
the 1.0 GHz grade's. Its visibility share of 253 ps holds the port buffer,
the logic to the capture register and its setup, the 5% derates of both
clock paths and any hold buffer on the path, which is why the layout is
built for this grade (section 5.1).

Every input enters a flop through at most a few gates and every output comes
straight from a flop, so the share covers the clock insertion delay to the
port register, its clock-to-output or setup, and the wire to the pin.

The macros have a typical view only, with 218 ps clock-to-output and 50 ps
setup and hold. Timing takes it with the 10% derate that a typical-only view
gets, giving 240 ps and 55 ps, and every figure that rests on it is an
estimate.

There is no multicycle or false path inside a clock. Between ``clk`` and
``reg_clk`` the crossings of section 5.3 apply. ``test_mode`` and ``scan_en``
are 0 in functional mode.

10 Test
=======

10.1 Scan
---------

Full scan covers every flop, which is possible because both resets are
synchronous. Scan flops are inserted after floorplanning and stitched by
location after global placement, in eight chains (``scan_in[7:0]``,
``scan_out[7:0]``) with at least one chain per clock domain. No chain ends on
a synchronizer's first stage. In shift mode ``scan_en`` opens every clock gate
and ``test_mode`` holds the reset synchronizers released. A scan shift
simulation runs through every chain.

10.2 Verification
-----------------

The self-checking testbench is written from the interface specification
against a bit-exact reference model, by someone other than the RTL's author.
It runs on the RTL and on the netlists, in the simulator and in Verilator.
Its twelve runs are in the next table. They are the entries of design.json and
of design_1200.json, so sign-off's bench check and ``make bench`` run the same
list, at a ``clk`` period of 1.0 ns and of 0.833 ns. A run that joins tests
with ``+`` runs them in turn in one simulation.

The bench measures the ``clk`` edges that it drives, with the period rounded
to whole picoseconds, and treats ``reg_clk`` as asynchronous. A register
request sampled on a ``reg_clk`` edge is judged by the engine's reset state at
the second edge before it, as the interface specification, section 7.2,
states. Both outcomes are allowed only where that earlier edge falls exactly on
the ``clk`` edge at which the engine enters or leaves reset. At 0.833 ns the
register period is 12 core cycles and 4 ps, so in every run the phase drifts.

====================  ==============================================================
Run                   Content
====================  ==============================================================
workload              At least 500 back-to-back visibilities. Prints FIGURE
                      vis_cycles and FIGURE lanes, and gives the activity for power
reset_core            Core reset alone in mid-traffic, then an access in the first
                      cycle after it ends, and both ends of the register refusal
                      window with the engine leaving reset on each clk edge of a
                      register period
reset_reg             Register reset alone in mid-traffic, then an access in the
                      first cycle after it ends
edges                 Clipped visibilities at every tile edge, and isolated
                      visibilities with few inside cells after idle cycles
backpressure          ``vis_out_ready`` and ``tile_out_ready`` held low at random
registers             Register map, refused accesses, kernel and geometry writes
                      offered during traffic
tiles                 Loads and unloads at one beat a cycle, an unload command in
                      the cycle after the last residual, a load offered with
                      visibilities in flight
latency+wake          Residual latency for footprints at every bank alignment, then
                      a visibility, a tile beat and a register access offered in the
                      first idle cycle, with every gate closed
bypass                Repeated and overlapping footprints, one-cell origin steps,
                      origins four cells apart
cold_start+random 1   Power-up from random register and memory contents drawn from
                      seed 1, a short workload, then mixed random traffic. The run
                      refuses to start without a random start state
cold_start+random 2   The same with seed 2
phases+drift          Register accesses and both resets in mid-traffic with
                      ``reg_clk`` at 22 fixed phases behind ``clk`` (steps of a
                      twentieth of the period, and 1 ps either side of an edge),
                      then with the register period 3 ps longer than a whole number
                      of core cycles, so that the phase sweeps the core period
====================  ==============================================================

The runs check the assertions of the RTL throughout, including the bank
latency and the forward source. Each assertion is judged from the first reset
of its own clock domain on, so that a random start state does not trip it. A
short four-state simulation checks that no control output is unknown after
reset. Mutants are run from the first landing whose testbench passes, and
survivors get better tests. Coverage is collected from RTL freeze on.

The protocol is checked in two models before the scatter and crossbar RTL is
written (model/README.rst): the bank request and response messages with the
drain fence, and the scatter pipeline cycle by cycle with its tables, stalls
and bypass. They are run by ``make model``, outside CI, at L = 3, 4 and 5.

11 RTL freeze
=============

RTL freeze is declared on the RTL of run 007 (runs/007-rtl-freeze.rst). Its
synthesized netlist has 64,913 cells and 14,979 registers, before scan and
layout repair. From freeze on, an RTL change needs a reason from a report, a
review or a failing test, and is recorded in runs/ with that reason. The
changes since freeze are in the next table.

=========  ===================================  ========================================  ====================
Commit     Change                               Reason                                    Netlist
=========  ===================================  ========================================  ====================
c6410b9    Tile engine reads its unload         Synthesis's reference: the read of        65,063 cells (+150)
           buffer's head from a padded copy     ``buffer`` can pass the end of [4:0]
d2fde63    Assertions judged only after the     ``cold_start`` bench run from a random    unchanged
           first reset of their own domain      state failed on assertions
=========  ===================================  ========================================  ====================

Both are recorded in runs/008-closure.rst. The outline below was kept, and
the new netlist starts at 51.75% of the core. Release 1.1 changes no RTL. Its
netlist, synthesized for 833 ps (67,659 cells, run 012), starts at 52.27% of
the same core. Release 1.2 adds the accumulation status of section 12 to
the RTL. That release placed it as an ECO on the release 1.1 layout, and
from release 2.0 the block is laid out again from the merged RTL in the same
outline.

The outline is derived from the frozen netlist as section 8.1 describes. The
core height is rounded to a grid of 2.16 um, on which both the 0.27 um rows
and the macros' 0.048 um pin pitch fall, and the width to the 0.054 um site.
The figures are given in the next table.

======================================  ==========================
Item                                    Value
======================================  ==========================
Standard cells, LEF footprints          10,150.8 um2
Macros, 18 x 16.72 x 42.00 um           12,640.3 um2
Tap cells                               77.8 um2
Total                                   22,868.9 um2
Core at 52%                             43,978.7 um2
Core height, (43,978.7 / 2)^0.5         148.29 um, 149.040 um on the grid
Core width, twice the height            296.58 um, 296.568 um on the site
Core                                    296.568 x 149.040 um
Core area                               44,200.5 um2
Starting utilization                    51.74%
Die, 2.16 um margin on every side       300.888 x 153.360 um
Die area                                46,144.2 um2
======================================  ==========================

The flow holds the core at these dimensions (CORE_WIDTH and CORE_HEIGHT in the
Makefile), so that a later netlist moves neither the outline nor the pin
edges. The outline is a limit of the specification from freeze on.

12 Accumulation status
======================

The block keeps a sticky status bit ACC_SAT, which is set when a scatter
add limits, and its clear CLEAR_SAT (interface specification, sections 4.4
and 6.2). The ID register's version field reads 2. Release 1.2 added this
logic as an ECO on the release 1.1 routed database, and remains buildable
from its release commit 034a687. From release 2.0 the logic is part of the
RTL and is synthesized and laid out with the rest of the block.

12.1 Logic
----------

The overflow is the add's own limit condition, which also selects the
saturated sum. Each scatter lane registers a saturation flag beside its sum
registers, on the scatter unit's gated clock. The flags are ORed into the
status register a cycle later. The status register sits in the register
block but is clocked by the free-running core clock, because the block's
own gate opens only for register traffic and a flag can arrive at any time.
The next table gives the timing by age (section 4.1).

====  ==========================================================================
Age   Content
====  ==========================================================================
4     Add of the lane. A part limits when its 33-bit sum differs in its two top
      bits. The overflow is qualified by the age-4 valid entry with the reset
      applied (the next state of the age-5 entry)
5     Lane flag, cleared by the core reset
6     Status register, set by any flag and cleared by the core reset and by an
      accepted CTRL write with bit 3 set. A flag in the cycle of the clear wins
====  ==========================================================================

A flag reloads on every edge of the scatter clock, and that clock runs
until the last valid entry has passed age D (section 5.2), so a flag is low
whenever the gate is closed. A core reset that acts on one edge alone would
otherwise leave a flag loaded from the dropped add with the gate closed
after it (design review, E7). DRAINED can rise no earlier than 5 cycles
after the last add, while the status register is set 2 cycles after it.

The register block decodes the clear from the decided access (a listed
CTRL write with bit 3 set that is not refused). It adds the status to bit
3 of a STATUS read and the version to bits 8 and 9 of an ID read.

12.2 Verification
-----------------

The testbench checks ACC_SAT against the reference model at every STATUS
read that shows DRAINED, and reads ID as the literal 0x4D430204. The
directed run ``saturation`` is joined to the bypass run
(``+test=bypass+saturation`` in ``design.json`` and ``design_1200.json``),
because sign-off takes at most twelve runs. Its tests are in the next
table.

==========================================  ==================================================
Test                                        Outcome checked
==========================================  ==================================================
Limiting add with no register traffic       ACC_SAT set in a STATUS read after HELD
One visibility after idle, slot-0 cell      ACC_SAT set, at all four bank-pointer phases
limits
Clipped visibility after a real one, cells  ACC_SAT stays low
near the limits
Sums one short of, at and one past each     Set only one past, for each part, positive and
bound                                       negative
Clear as 0x9 and as 0xD while held          ACC_SAT low, HELD stays high
Refused clear (0xA during an unload)        ACC_SAT stays set
Clear swept against a visibility's adds     No add taken after the clear's acknowledge is lost
Clear during traffic                        Cleared, then set again by later limiting adds
Long idle after a clear, gates closed       ACC_SAT stays low
One-edge core resets over a visibility      ACC_SAT low after each reset and 200 cycles later
whose every cell limits
Register reset alone in traffic             ACC_SAT stays set, also in the first access after
Core reset alone in traffic                 ACC_SAT low in the first access after it
ID read                                     0x4D430204
==========================================  ==================================================

The same runs check the logic in sign-off's gate-level simulation of the
routed netlist.

13 Spare cells
==============

The block carries clusters of spare cells, so that a later change of
function can be made in metal alone, with every cell, filler and base layer
kept. A cluster holds gates that make any two-level function of a few
inputs, two scan flops behind a clock gate, and a tie cell of each
polarity. Every spare cell is named with the prefix ``spare_``, followed by
its cluster, its kind and its number (``spare_grid07_nand2_3``).

13.1 Make-up
------------

Every cluster holds the cells of the next table (``flow/spare_cells.txt``).
All are RVT. Inputs listed as high are tied to the cluster's TIEHI and every
other gate input to its TIELO, so that each output rests at a defined value
and a tied input already serves a narrower gate: an AND4 with two inputs
used is an AND2, an AOI22 with B1 used and B2 high is an AOI21, and an XOR2
with A used is an inverter.

=====  ====================  =====  ===========  ==============================
Kind   Cell                  Count  Tied high    Use
=====  ====================  =====  ===========  ==============================
flop   SDFHx1_ASAP7_75t_R    2      D low        Scan flop, QN on the chain
gate   ICGx1_ASAP7_75t_R     1      ENA          Clock gate of the two flops
nand2  NAND2x1_ASAP7_75t_R   4      A, B
nor2   NOR2x1_ASAP7_75t_R    2
aoi22  AOI22x1_ASAP7_75t_R   1      B2
oai22  OAI22x1_ASAP7_75t_R   1
xor2   XOR2x1_ASAP7_75t_R    1      B            Also an inverter
inv    INVx1_ASAP7_75t_R     4                   Every register has only QN
buf    BUFx4_ASAP7_75t_R     1                   Drives 50 um
and4   AND4x1_ASAP7_75t_R    1      A to D       Also AND2, AND3
or4    OR4x1_ASAP7_75t_R     1                   Also OR2, OR3
tiehi  TIEHIx1_ASAP7_75t_R   1
tielo  TIELOx1_ASAP7_75t_R   1
=====  ====================  =====  ===========  ==============================

A cluster is 21 cells, 9.45 um of row in three rows, and 2.55 um2. The
spare gates, the tie cells and the tie nets are dont_touch, so that no
repair or buffering stage removes, resizes or moves them, and every spare
gate output is left open.

The flops are made before the chains are stitched, with D tied low and a
net on QN, so that they are stitched, balanced and repaired as ordinary
sinks. Their clock gate hangs on the free-running clock (``reg_clk`` in
cluster ``port``) with its enable on the cluster's TIEHI and its test input
on ``scan_en``, as every other gate. The gate stands open, so the spare
flops are ordinary clocked sinks in both modes: in functional use they load
their tied-low D every cycle, and in shift they shift. Release 2.0 tied the
enable low, which saved the spare flops' clock power but left sign-off's
equivalence and constrained checks unable to prove or time them; release
2.0.1 opens the gates (design review, section 4).

In release 2.0 the timer saw no clock at a flop behind the closed gate, so
hold repair never saw the scan links into and out of a spare flop. Each of
those 224 links carries a delay cell (HB2xp67_ASAP7_75t_R, named ``link_``
with the flop's name), which is dont_touch. The cells stay with the gates
open (design review, P1).

13.2 Placement
--------------

The standard-cell area between the band keep-outs runs from x = 63.12 to
237.75 um and y = 2.16 to 151.20 um. A checkerboard of pitch R, with
points at (x0 + iR, y0 + jR) for i + j even, puts every point of the plane
within a Manhattan distance R of a lattice point, since the diamonds of
radius R round its points tile the plane. With R = 20 um, and the points
within 5 um of the area's edges moved inside it, the area takes 45 grid
clusters, against about 80 for a square grid of the same reach. The grid's
outer columns stand at the inner face of each band.

Two more clusters stand side by side (8 um apart) at the centre of the
register block's cells and at the centre of each scatter lane's cells,
where release 1.2's change needed its cells, and cluster ``port`` stands at
the centre of the register port. That is 56 clusters, 1,176 cells, and with
the link delay cells 1,400 cells and 159 um2.

Each cluster is placed, fixed, on the free sites of three consecutive rows
nearest its point, clear of the tap cells, of other clusters and of the
rows cut under the M8 straps. The registers' largest distance to the
nearest cluster centre, as built, is 21.0 um (the spare check's bound is
22 um). The next table gives each cluster's lower left corner (die
coordinates).

============  ========  ========  ============  ========  ========  ============  ========  ========  ============  ========  ========
Cluster         x (um)    y (um)  Cluster         x (um)    y (um)  Cluster         x (um)    y (um)  Cluster         x (um)    y (um)
============  ========  ========  ============  ========  ========  ============  ========  ========  ============  ========  ========
grid00           66.47      6.75  grid01          101.52      6.75  grid02          141.48      6.75  grid03          181.49      6.75
grid04          221.51      6.75  grid05           81.49     21.87  grid06          121.50     21.87  grid07          163.03     21.87
grid08          201.47     21.87  grid09          231.12     21.87  grid10           66.47     41.85  grid11          101.52     41.85
grid12          141.48     41.85  grid13          181.49     41.85  grid14          221.51     41.85  grid15           81.49     61.83
grid16          121.50     61.83  grid17          163.03     61.83  grid18          201.47     61.83  grid19          231.12     61.83
grid20           66.47     81.81  grid21          101.52     81.81  grid22          141.48     81.81  grid23          181.49     81.81
grid24          221.51     81.81  grid25           81.49    103.41  grid26          121.50    103.41  grid27          163.03    103.41
grid28          201.47    103.41  grid29          231.12    103.41  grid30           66.47    121.77  grid31          101.52    121.77
grid32          141.48    121.77  grid33          181.49    121.77  grid34          221.51    121.77  grid35           81.49    141.75
grid36          121.50    141.75  grid37          163.03    141.75  grid38          201.47    141.75  grid39          231.12    141.75
grid40           66.47    145.80  grid41          101.52    145.80  grid42          141.48    145.80  grid43          181.49    145.80
grid44          221.51    145.80  registers_a      88.18    139.32  registers_b      96.07    139.32  lane0_a         144.23    103.41
lane0_b         152.28    103.41  lane1_a         133.81    104.76  lane1_b         141.80    104.76  lane2_a         203.31    118.53
lane2_b         212.92    118.53  lane3_a         190.67     97.74  lane3_b         198.67     97.74  port             75.38    146.34
============  ========  ========  ============  ========  ========  ============  ========  ========  ============  ========  ========

13.3 Release 1.2 on the spares
------------------------------

Release 1.2's 44 cells map onto the spare kinds as the next table gives
(``scripts/spare_mapping.txt``). Wide ANDs become AND4s, or two NAND2 and a
NOR2 where AND4s run short, OR2s become OR4s, and the inverters that the
library's QN-only registers need come in numbers. The ten scan link buffers
of release 1.2 are not needed, because the spare flops are already on the
chains.

=========  ======================================================  ==================
Site       Cells                                                   Clusters in reach
=========  ======================================================  ==================
Registers  1 flop, 4 AND4, 10 NAND2, 6 NOR2, 3 OR4, 1 OAI22,       4
           1 AOI22, 12 INV
Each lane  1 flop, 1 OAI22, 1 INV, 1 OR4                           3 to 5
=========  ======================================================  ==================

Both registers are free: the status register and each lane's flag load
every cycle, so each takes a flop whose gate stays open on its TIEHI.

The spare check takes each site's cells from the nearest clusters within
20 um of the site's centre, and what one site takes is gone for the next.
A free register takes a flop of a cluster whose gate serves no enable, and
a gated one a cluster whose flops are both unused or serve the same
enable. The check counts the free and gated flops per gate: on the built
layout five gates serve one free flop each, and none a gated flop.
On the built layout the register block takes its cells from
``registers_a``, ``registers_b``, ``grid35`` and ``grid41``, and each lane
from one of its own two clusters.

13.4 Verification
-----------------

``make check-spares`` reads the final layout and checks every cluster of
the spare stage's record against the make-up (count of each kind), both
tie nets, every gate input on the tie that the make-up gives, every gate
output open, the tie cells within a micron of their cluster, every spare
flop behind its cluster's gate with D tied low, every gate's enable on its
cluster's TIEHI net (except the gates that an ECO configuration names in
``SPARE_ECO_GATES``, whose enable must have left the ties), every spare
flop on a chain of its cluster's clock, the registers' largest distance to
a cluster, and the mapping of section 13.3 with its free and gated flops
per gate. A copy of the layout with cluster ``grid07`` removed, an input of
``grid08`` left open and the enable of ``grid09``'s gate on its TIELO is
refused, with all three faults named (``make check-spares-bad``).

``make check-spare-timing`` times the shift paths into and out of every
spare flop at SS (setup) and FF (hold), through the open gates, and gives
at FF each link's hold less the delay of its link cell. The clock tree
check and the views check count the spare flops as clocked sinks. They
read the cell libraries without the clock gates' conditional output arcs,
since OpenROAD passes no rising edge through a gate whose enable or test
input is held at 1 (design review, O1). The scan shift simulation runs
every chain at its length, spare flops included, and both equivalence
checks, sign-off's and the project's own, prove the final netlist, spares
included, equal to the RTL.

13.5 Metal-only changes on the spare flops
------------------------------------------

A change that needs a register on the free-running clock uses a spare
flop as it stands: its D moves from the TIELO net onto the new logic, and
its QN, which stays on the scan chain, also feeds the new loads (through a
spare inverter where the function needs Q). Its gate stays open on the
TIEHI net.

A change that needs a gated register uses a cluster whose two flops are
both unused, or both need the same enable, and moves that gate's enable
from the TIEHI net onto the new enable, a data net. The clock net, the
gate's place on the tree and the leaf's balance stay untouched. The new
enable must stay true during reset, as every unit's enable does, so that a
register with a synchronous reset clears. The ECO's configuration names
the gate in ``SPARE_ECO_GATES``, so that the spare check accepts its
moved enable. A flop that must change clock domain is not taken from
another domain's cluster: cluster ``port`` serves ``reg_clk``.

13.6 Releases 2.1 and 2.2 on the spares
---------------------------------------

Release 2.1 (section 14) is the first change made on the spares, and
release 2.2 (section 15) adds the second to it. The two are one ECO on the
release 2.0.1 database. Together they use 16 spare cells of four clusters
and move four existing pins, as the next table gives
(``eco/clip_status/changes.txt`` and ``eco/unload_order/changes.txt``, one
row for each of the 48 pins that change). The dry run of section 13.3
placed the register block's cells in ``registers_a``, ``registers_b``,
``grid35`` and ``grid41``. As built, the flag takes ``grid41``, the cluster
nearest the decoder's hand-off (about 10 um from the decoded register), and
the status register and the read terms take the register block's two
clusters, so ``grid35`` stays whole. The refusal term takes ``grid41``
again, and the load start ``grid26``, the cluster nearest the tile
controller.

===========  ================================  =============================================
Cluster      Cells used                        Function
===========  ================================  =============================================
grid41       flop 0, AND4                      Flag: D = hand-off and clipped and not reset
grid41       NAND2 0, INV 0                    Busy term of the UNLOAD refusal (release 2.2)
registers_b  flop 0, AND4, 3 NAND2, 2 INV      Status register with its set, clear and reset
registers_a  AOI22, INV, OR4, AND4             STATUS bit 4 and ID bit 8 read terms
grid26       AND4                              Load request held back by an unload request
                                               (release 2.2)
===========  ================================  =============================================

The nets that the change reads exist in the 2.0.1 netlist. Each was found
in the netlist and its function is proved by both equivalence checks of
the ECO netlist against the patched RTL.

=================  =============================================================
Net                Function
=================  =============================================================
``_038273_``       Hand-off from the decoded register to the gather unit
                   (enable of the gather unit's next-visibility registers)
``_019877_``       ``decoded_clipped``
``net3336``        Core reset, low active (a buffer of the reset tree)
``_050948_``       Accepted CTRL write
``_000143_``       ``captured_data[4]``, complemented (the register's QN)
``_022931_``       Address index 2 (STATUS)
``_022574_`` ...   Address bits 0 to 2 (``_022574_``, ``_022575_``, ``_022576_``)
``_037742_``       No listed read decided (complement of the read qualifier)
``_037818_``       Read data bit 4 before its qualifier (moved input of
                   ``_106220_``, pin A1)
``_037744_``       Read data bit 8, qualified and complemented (moved input of
                   ``_095383_``, pin B1)
``_006323_``       ``busy_status``, complemented (the register's QN)
``net4162``        ``tile_busy``, complemented (a buffer of the register's QN)
``_022949_``       UNLOAD refusal term, complemented (output of ``_080017_``,
                   whose input B moves from ``_006323_``)
``_024140_``       ``load_request`` (an inverter of the register's QN)
``_024148_``       ``unload_request``, complemented
``_051335_``       Load start (output of ``_106617_``, whose input A moves from
                   ``_024140_``)
=================  =============================================================

The status register's next state is formed as
``AND4(reset_n, NAND2(flag_n, NAND2(clipped, NAND2(ctrl_write, data_4))))``,
so a flag wins over a clear in the same cycle. STATUS bit 4 becomes the OR
of the old read term and ``index 2 and clipped`` ahead of the response
register's qualifier (an AOI22 and an inverter), and ID bit 8 gains
``index 0`` at the qualified, complemented term of the response register
(an OR4 of the complemented qualifier and the three address bits, then an
AND4).

The UNLOAD refusal's busy input becomes
``INV(NAND2(busy_status_n, tile_busy_n))``, the complement of
``busy_status or tile_busy``, at input B of ``_080017_``. The load request
that the start term reads becomes ``AND4(load_request, unload_request_n)``
at input A of ``_106617_``. ``_024140_`` has no other load, and the only
other reader of the load request (``_094727_``) takes the register's QN and
is unchanged. No cell is added, removed, moved or resized, and
both spare flops keep their clock, scan input, scan enable and place on
their chain.

The spares left afterwards are those of the base except in the four
clusters of the next table (the spare check's count). Every other cluster
keeps its 21 cells.

===========  ====  ====  =====  ====  =====  =====  ====  ===  ===  ====  ===
Cluster      flop  gate  nand2  nor2  aoi22  oai22  xor2  inv  buf  and4  or4
===========  ====  ====  =====  ====  =====  =====  ====  ===  ===  ====  ===
grid26       2     1     4      2     1      1      1     4    1    0     1
grid41       1     1     3      2     1      1      1     3    1    0     1
registers_a  2     1     4      2     0      1      1     3    1    0     0
registers_b  1     1     1      2     1      1      1     2    1    0     1
Total left   110   56    220    112   55     56     56    220  56   52    55
===========  ====  ====  =====  ====  =====  =====  ====  ===  ===  ====  ===

The spare check reads the ECO's table on the ECO layout: every row's pin on
its new net (and an existing pin off its old one), every other spare pin
as section 13.1 gives, and the table above. A copy of the ECO layout with
``spare_registers_a_nand2_3/A`` moved onto a data net that the table does
not list is refused for that pin alone (``check-spares-eco-bad``).

14 Clipped-visibility status
============================

Release 2.1 adds the sticky status bit CLIPPED (STATUS[4]), its clear
CLEAR_CLIP (CTRL[4]) and the ID register's version 3 (interface
specification, sections 4.4 and 6.2). It is a metal-only ECO on the
release 2.0.1 database, made from the spares of section 13.6. The 2.0.1
sources, bench, model and flow stay as they are, and the change is a set
of patches in ``eco/clip_status`` that make applies to copies under
``build/eco/src``.

14.1 Logic
----------

The flag is taken where the decoded register hands a visibility to the
gather unit, so a visibility offered and not taken, a held input or a
bubble never sets it. It is registered beside the decoder and ORed into
the status register beside the register block a cycle later, both on the
free-running core clock, as ACC_SAT's status register is. The next table
gives the cycles from the hand-off.

=====  =========================================================================
Cycle  Content
=====  =========================================================================
0      Hand-off of a visibility whose footprint is clipped (``decoded_valid``,
       ``decoded_ready`` and ``decoded_clipped``)
1      Flag (``clipped_taken``), loaded with the hand-off gated by the core
       reset
2      Status register, set by the flag and cleared by the core reset and by
       an accepted CTRL write with bit 4 set. A flag in the cycle of the clear
       wins
=====  =========================================================================

Spare flops have no reset pin, so the flag's D is gated by the core reset.
Without it a one-edge core reset that meets a clipped hand-off would load
the flag during the reset and set the status register again in the first
cycle after it (design review, F2). The status register is set two cycles
after the hand-off, while the visibility is still in the gather unit, so
before DRAINED can rise (``clip_drained`` sweeps it).

14.2 Verification
-----------------

The locked bench checks release 2.0.1's ID literal and STATUS bits, so it
runs on the 2.0.1 RTL and netlist, and the patched bench and model run on
the ECO (design review, F1). The patched bench differs from the locked one
only in the ID literal (0x4D430304), the STATUS bit 4 rule and the tests of
the next table. Sign-off takes at most twelve runs, so the new tests join
four of them (``design_eco.json`` and ``design_1200_eco.json``).

================  ==================================================================
Test              Outcome checked
================  ==================================================================
``clip_edges``    Each edge and corner of the tile one cell outside sets CLIPPED,
                  and the cells just inside each edge do not. Bit 4 written to
                  other registers, refused writes and CTRL reads do not clear
``clip_handoff``  A clipped visibility offered while held, and one at each of six
                  places in a full engine with the output stalled, sets CLIPPED only
                  once handed to the gather unit
``clip_clear``    Clears as 0x09, 0x11, 0x15, 0x0D, 0x19 and 0x1D, a clear during
                  traffic, and the clear swept cycle by cycle against the flag's
                  arrival (the flag wins)
``clip_refused``  0x12 and 0x1F during an unload and 0x16 during a load do not clear
``clip_drained``  A STATUS read swept against the hand-off: CLIPPED is set in every
                  read that returns DRAINED after a clipped visibility was taken
``clip_resets``   A register reset alone in traffic keeps CLIPPED, a core reset
                  alone clears it, both seen in the first access after it
``clip_pulses``   One-edge core resets on every edge from the hand-off to 13
                  cycles after it leave CLIPPED low 30 and 200 cycles later
================  ==================================================================

Every new test fails on the 2.0.1 RTL. The patched bench passes all its
runs on the patched RTL and, in sign-off's gate-level simulation, on the
ECO netlist, at 1.0 and 0.833 ns.

15 Unload order
===============

Release 2.2 keeps an UNLOAD write from being taken while a load request
that the register block has not yet seen runs ahead of it (interface
specification, sections 5.3, 6.2 and 8). It is a metal-only change on the
spares of section 13.6, made in the same ECO as release 2.1, and its
patches are in ``eco/unload_order``.

15.1 Logic
----------

The register block decides a write in the cycle after it takes the
request, and ``unload_request`` is registered on the edge D that ends that
cycle. The tile controller sets ``tile_busy`` on the edge that first
samples ``tile_in_valid`` high, and its copy ``busy_status`` in the
register block follows one edge later. The refusal of an UNLOAD write
therefore reads ``busy_status or tile_busy``, and
``start_load`` also waits while ``unload_request`` is high. The next table
gives the outcome by the edge at which ``tile_in_valid`` is first sampled
high.

================  =====================================================================
Edge              Outcome of the UNLOAD write
================  =====================================================================
Before D-1        Refused (``busy_status`` set), the load runs
D-1               Refused (``tile_busy`` set), the load runs
D                 Taken. ``unload_request`` and the load request meet, and the unload
                  starts first
After D           Taken, the unload is pending and starts first
================  =====================================================================

A refused write has no effect, so CLEAR_SAT and CLEAR_CLIP in it are not
applied. STATUS TILE_BUSY still reads ``busy_status``.

15.2 Verification
-----------------

The patched bench's ``unload_race`` test prepares the residual tile with
data near the limits, sets ACC_SAT and CLIPPED, holds the engine and then
writes CTRL with HOLD, UNLOAD and UNLOAD_SEL (residual) and one or both
clears, against a 512-beat load of zeros into the same tile. The clk edge
that first samples ``tile_in_valid`` is swept from three edges before the
anchor (the clk edge at or before the ``reg_clk`` edge that samples the
write's request) to 13 edges after it, one edge a step, then four edges a
step to two offsets past the acknowledge. Each write must be refused with
the load run alone and both status bits kept, or taken with the unload
ended before the load's first beat, its 512 beats equal to the tile before
the load, and each status bit cleared where the write carries its clear.
Both outcomes must occur in the sweep. The test joins the ``tiles`` run of
``design_eco.json`` and ``design_1200_eco.json``.

The test fails on the release 2.1 RTL at both periods, where a write with
the load first sampled three edges after the anchor is taken and the load
runs first. On the patched RTL the writes are refused up to the offset +3
and taken with the unload first from +4, at 1.0 and 0.833 ns.
