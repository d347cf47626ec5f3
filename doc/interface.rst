.. ============================================================================
.. interface.rst  Ports, formats, registers and ordering rules
.. ============================================================================

=====================================
Ormskirk-MCE interface specification
=====================================

1 Overview
==========

The engine ``mce`` takes calibrated visibilities, predicts each one from the
model tile (gather), subtracts the prediction, sends the residual out and adds
the weighted residual into the residual tile (scatter). Everything that can be
observed at the ports and registers is specified here, fully enough to verify
the block from its ports alone. The number of multiply lanes per unit is the
package parameter ``LANES`` (written L below), legal from 3 to 5 and set to 4.

This edition describes release 2.2. It differs from release 2.0.1 in the
clipping status CLIPPED and its clear CLEAR_CLIP (sections 4.4, 6.2 and 7),
in the ID register's version field, which reads 3 where release 2.0.1 reads
2, and where a load is requested while an UNLOAD write is decided (section
8): releases 2.0.1 and 2.1 may take the write and run the load first.
Ports, formats, throughput, latency and every other register are the same.
Release 2.1 reads the same ID as release 2.2. Release 2.0.1 has the
function of release 1.2, which added the accumulation status ACC_SAT and
its clear CLEAR_SAT to release 1.1 (version field 1).

Every port except the register port and the test inputs is synchronous to the
rising edge of ``clk``. A transfer on a valid/ready port happens on a rising
edge at which both ``valid`` and ``ready`` are high. A source that raises
``valid`` must hold it and its data unchanged until the transfer. The engine
may raise and lower ``ready`` at any time, and never waits for ``valid``
before raising ``ready``, except ``tile_in_ready``, which rises only once a
load requested by ``tile_in_valid`` starts (section 5.3).

2 Ports
=======

The block has the ports in the next table. Pin edges and port delays are
given in the block specification, sections Floorplan and Timing budgets.

========================  =====  ======  ========  =============================================
Port                      Dir    Width   Clock     Function
========================  =====  ======  ========  =============================================
``clk``                   in     1                 Core clock, 1.0 GHz
``rst_n``                 in     1       async     Core reset, active low
``vis_in_valid``          in     1       clk       Visibility offered
``vis_in_ready``          out    1       clk       Visibility taken on this edge
``vis_in_data``           in     96      clk       Visibility word (table 3.1)
``vis_out_valid``         out    1       clk       Residual offered
``vis_out_ready``         in     1       clk       Residual taken on this edge
``vis_out_data``          out    64      clk       Residual word (table 3.2)
``tile_in_valid``         in     1       clk       Tile beat offered
``tile_in_ready``         out    1       clk       Tile beat taken on this edge
``tile_in_data``          in     256     clk       Four cells of one tile row (table 3.3)
``tile_in_sel``           in     1       clk       Tile written by this beat: 0 model, 1 residual
``tile_in_last``          in     1       clk       Last beat of a load
``tile_out_valid``        out    1       clk       Tile beat offered
``tile_out_ready``        in     1       clk       Tile beat taken on this edge
``tile_out_data``         out    256     clk       Four cells of one tile row (table 3.3)
``tile_out_last``         out    1       clk       Last beat of an unload (beat 511)
``reg_clk``               in     1                 Register clock, 100 MHz, asynchronous to ``clk``
``reg_rst_n``             in     1       async     Register port reset, active low
``reg_req``               in     1       reg_clk   Access request, four-phase
``reg_we``                in     1       reg_clk   1 write, 0 read
``reg_addr``              in     12      reg_clk   Register word address
``reg_wdata``             in     32      reg_clk   Write data
``reg_ack``               out    1       reg_clk   Access complete
``reg_rdata``             out    32      reg_clk   Read data, valid while ``reg_ack`` is high
``reg_err``               out    1       reg_clk   Access refused, valid while ``reg_ack`` is high
``test_mode``             in     1       static    0 in functional use
``scan_en``               in     1       static    0 in functional use
``scan_in``               in     8                 Scan chain inputs
``scan_out``              out    8                 Scan chain outputs
========================  =====  ======  ========  =============================================

3 Formats
=========

3.1 Visibility word
-------------------

A visibility word holds the measured sample, its grid position and a tag.
Sample parts are two's complement. The coordinates u and v are unsigned
grid positions with 8 fraction bits.

=========  =======  ==================================================
Bits       Field    Meaning
=========  =======  ==================================================
15:0       re       Real part, signed
31:16      im       Imaginary part, signed
55:32      u        Grid column, unsigned, 16 integer and 8 fraction bits
79:56      v        Grid row, unsigned, 16 integer and 8 fraction bits
95:80      tag      Returned unchanged with the residual
=========  =======  ==================================================

3.2 Residual word
-----------------

A residual word is sent for every visibility, in the order in which the
visibilities were taken.

=========  =======  ==================================================
Bits       Field    Meaning
=========  =======  ==================================================
15:0       re       Real part of the residual, signed
31:16      im       Imaginary part of the residual, signed
47:32      tag      Tag of the visibility
48         clipped  The footprint was not wholly inside the tile
49         sat      The prediction or the residual was saturated
63:50      (zero)
=========  =======  ==================================================

3.3 Tile beats and cells
------------------------

A grid cell holds a complex value as two signed 32-bit parts, real part in
bits 31:0 and imaginary part in bits 63:32. A tile holds 64 columns (lu) by
32 rows (lv). A beat carries four cells of one row, cell q (0 to 3) in bits
64q+63 to 64q. Beat n (0 to 511) of a transfer holds row lv = n div 16 and
columns lu = 4(n mod 16) + q, so a whole tile is 512 beats in raster order.

3.4 Kernel words
----------------

The kernel is separable, with 8 taps and 128 phases. Each unit has its own
table of 256 words, gather table 0 and scatter table 1. Word 2p holds taps 0
to 3 of phase p and word 2p+1 holds taps 4 to 7. Tap t of a word is in bits
12(t mod 4)+11 to 12(t mod 4), as a signed 12-bit value. Bits 63:48 are not
used.

4 Function
==========

4.1 Footprint
-------------

For a visibility at (u, v), with tile origin (ou, ov) from the ORIGIN
register, the integer column is iu = u[23:8] and the phase is pu = u[7:1];
iv and pv follow from v alike. The footprint has 8 x 8 cells. Cell (i, j),
with i and j from 0 to 7, lies at tile-local column and row

    lu = iu - 3 + i - ou,    lv = iv - 3 + j - ov

computed without wrap-around. A cell is inside the tile when 0 <= lu <= 63
and 0 <= lv <= 31. A visibility is *clipped* when any of its 64 cells is
outside.

4.2 Weights
-----------

Unit x (gather or scatter) reads its own table K_x. Its u taps are
a_i = K_x[pu][i] and its v taps are b_j = K_x[pv][j]. The weight of cell
(i, j) is the exact product w_ij = a_i b_j, a signed value of up to 24 bits.

4.3 Prediction and residual
---------------------------

Rounding by s bits, written rnd(x, s), is (x + 2^(s-1)) shifted right
arithmetically by s for s > 0, and x for s = 0. sat_n(x) limits x to the
range of an n-bit signed number. For each of the real and imaginary parts,
with M the model tile and s the prediction shift from the SCALE register:

    S    = sum over inside cells of M[lu][lv] w_ij        (exact)
    pred = sat_16(rnd(S, s))
    res  = sat_16(vis - pred)

Cells outside the tile count as zero. The ``sat`` status bit is set when
either part of pred or res was limited.

4.4 Accumulation
----------------

A visibility that is not clipped adds its residual, weighted by the scatter
table, into the residual tile R, for each part:

    R[lu][lv] = sat_32(R[lu][lv] + rnd(res w_ij, 14))

A clipped visibility adds nothing. Its residual is still sent, with the
``clipped`` bit set, because its prediction is partial. The host is expected
to cut its grid into tiles that overlap by seven cells, and to send each
visibility to one tile that holds its whole footprint. In release 2.1 every
clipped visibility that the engine takes also sets the sticky status bit
CLIPPED (section 6.2).

Accumulation follows the order in which visibilities were taken. Every update
of a cell sees every earlier update of that cell, including those still in
flight inside the engine. The result is therefore exactly the serial result
of the formulas above, in visibility order.

An update limits a part when the exact sum R[lu][lv] + rnd(res w_ij, 14) lies
outside -2^31 to 2^31 - 1, so that sat_32 stores the nearer bound. A sum of
exactly -2^31 or 2^31 - 1 is not limited. Every update that limits either
part of a cell sets the sticky status bit ACC_SAT (section 6.2). Only the
updates defined above count: cells outside the tile and every cell of a
clipped visibility are not updated, so they never set it, whatever values
the engine's adders hold at the time.

4.5 Throughput and latency
--------------------------

The engine takes one visibility every ceil(64/L) cycles (16 at L = 4) when
visibilities are offered back to back, ``vis_out_ready`` is high and no tile
transfer is pending. The throughput figure is the average number of cycles
between successive residual transfers after the first, over a run of at
least 500 back-to-back visibilities, and it equals ceil(64/L) exactly.

The latency from the edge that takes a visibility to the edge that raises
``vis_out_valid`` with its residual, with the engine idle before, depends
neither on the footprint's position nor on the banks that its cells use. Its
value at L = 4 is given in section 9.

5 Tile transfers
================

5.1 Load
--------

A load is requested by ``tile_in_valid`` high while no transfer runs. A load
writes beats in raster order from beat 0, each beat into the tile that its
``tile_in_sel`` names, and ends with the beat that carries ``tile_in_last``.
A load of fewer than 512 beats leaves the remaining cells unchanged. A load
of more than 512 beats wraps to beat 0.

5.2 Unload
----------

An unload is requested by a CTRL write with UNLOAD set. It sends beats 0 to
511 of the tile that UNLOAD_SEL names, with ``tile_out_last`` on beat 511,
and follows ``tile_out_ready``. It does not change the tile.

5.3 Order against visibilities
------------------------------

A transfer and the visibility stream are ordered as follows.

1. ``vis_in_ready`` falls within two cycles of a transfer request (a
   ``tile_in_valid`` sampled high, or the acknowledged CTRL write), and stays
   low until the transfer has ended. A visibility taken before it falls,
   including one taken on the same edge as the request, belongs before the
   transfer.
2. The transfer starts when the engine is drained: every visibility taken
   has sent its residual into the output buffer, which holds two residuals,
   and every one of its scatter writes has landed in the banks.
   ``tile_in_ready`` (load) or ``tile_out_valid`` (unload) is low until then.
3. While a transfer runs, it owns every bank and moves one beat a cycle when
   the other side is ready.
4. When an unload and a load are both pending, the unload runs first.
5. Visibilities taken after the transfer has ended see its result.

Every visibility taken before a transfer is therefore gathered from and
scattered into the tiles as they were before it, and every visibility taken
after it uses the tiles as it left them.

6 Register port
===============

6.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds them
until ``reg_ack`` is high. The block raises ``reg_ack`` with ``reg_rdata``
and ``reg_err``, which stay valid while ``reg_ack`` is high. The host then
lowers ``reg_req``, and the block lowers ``reg_ack``. The host raises the
next request only after ``reg_ack`` is low. A refused access has no effect
and returns ``reg_err`` high and ``reg_rdata`` zero.

6.2 Register map
----------------

Addresses are word addresses. Addresses that the next table does not list
are refused. A write to a read-only register is refused. Reads of listed
registers are never refused, except as section 7 says.

=======  ==========  ====  ==========  =============================================
Addr     Name        Type  Reset       Fields
=======  ==========  ====  ==========  =============================================
0x000    ID          RO    0x4D430300  [31:16] 0x4D43, [15:8] version 3, [7:0] L
0x001    CTRL        RW    0           [0] HOLD, [1] UNLOAD (reads 0), [2] UNLOAD_SEL,
                                       [3] CLEAR_SAT (reads 0), [4] CLEAR_CLIP (reads 0)
0x002    STATUS      RO    --          [0] DRAINED, [1] HELD, [2] TILE_BUSY, [3] ACC_SAT,
                                       [4] CLIPPED
0x003    ORIGIN      RWH   0           [15:0] ou, [31:16] ov
0x004    SCALE       RWH   30          [5:0] prediction shift s
0x005    KADDR       RWH   0           [7:0] word, [8] table (0 gather, 1 scatter)
0x006    KDATA_LO    RWH   0           [31:0] kernel word bits 31:0
0x007    KDATA_HI    RWH   0           [15:0] kernel word bits 47:32
=======  ==========  ====  ==========  =============================================

The ID register's low byte is L, so ID reads 0x4D430304 at L = 4. Unlisted
bits read 0 and are ignored on writes.

The table gives release 2.1. Release 2.0.1 differs in the three values of the
next table and is otherwise the same.

==========================  ==========================  ==========================
Value                       Release 2.1                 Release 2.0.1
==========================  ==========================  ==========================
ID version field, [15:8]    3 (ID 0x4D430304 at L = 4)  2 (ID 0x4D430204 at L = 4)
CTRL bit 4                  CLEAR_CLIP, reads 0         unlisted, reads 0, ignored
STATUS bit 4                CLIPPED                     unlisted, reads 0
==========================  ==========================  ==========================

- HOLD high stops the engine taking visibilities (``vis_in_ready`` low)
  before the write is acknowledged.
- UNLOAD written as 1 requests an unload of the tile that UNLOAD_SEL names
  (0 model, 1 residual). Such a write is refused while a transfer is
  pending or running.
- DRAINED is high when no visibility is inside the engine (section 5.3) and
  every scatter write has landed. Up to two residuals waiting on ``vis_out``
  do not count.
- HELD is HOLD and DRAINED together.
- TILE_BUSY is high while a transfer is pending or running.
- ACC_SAT is set by every accumulation update that limits a part (section
  4.4) and stays set until it is cleared. Its reset value is 0.
- CLEAR_SAT written as 1 clears ACC_SAT when the write takes effect. An
  update whose status arrives in that same cycle leaves ACC_SAT set, so a
  limited cell is never missed. Updates still in flight when the write takes
  effect may set ACC_SAT again afterwards, so the host clears while HELD to
  start a tile with ACC_SAT low. A CTRL write also writes HOLD and
  UNLOAD_SEL, so a clear while held is written as 0x9 (0xD with the residual
  tile selected for unload). A refused CTRL write does not clear.
- A STATUS read that returns DRAINED high returns ACC_SAT set if any update
  of a visibility taken before ``reg_req`` rose for that read limited a part
  since the last clear or core reset. A visibility taken while the read is
  in progress may or may not be counted.
- CLIPPED (release 2.1) is set by every clipped visibility (section 4.1)
  that the engine takes, and stays set until it is cleared. Its reset value
  is 0. The engine sets it when the visibility passes from its input stage
  to the gather unit, which is after the visibility was taken on ``vis_in``
  and before the engine reports DRAINED. A visibility that is offered and
  not taken never sets it, and neither does one that a core reset drops
  before it reaches the gather unit.
- CLEAR_CLIP (release 2.1) written as 1 clears CLIPPED when the write takes
  effect. A clipped visibility that reaches the gather unit in that same
  cycle leaves CLIPPED set. Clipped visibilities still in the input stage
  when the write takes effect set CLIPPED again afterwards, so the host
  clears while HELD to start a tile with CLIPPED low. A CTRL write also
  writes HOLD, UNLOAD_SEL and CLEAR_SAT, so a clear of CLIPPED while held is
  written as 0x11, and of both status bits as 0x19 (0x15 and 0x1D with the
  residual tile selected for unload). A refused CTRL write does not clear.
- A STATUS read that returns DRAINED high returns CLIPPED set if any
  visibility taken before ``reg_req`` rose for that read was clipped since
  the last clear or core reset. A visibility taken while the read is in
  progress may or may not be counted.
- Registers of type RWH take a write only while HELD is high, and refuse it
  at other times, so that no visibility sees a partial kernel or geometry
  change.
- A write to KDATA_HI writes the kernel word {16'h0, KDATA_HI[15:0],
  KDATA_LO} into word KADDR[7:0] of table KADDR[8], and then increments
  KADDR[7:0], wrapping from 255 to 0. The write lands before the access is
  acknowledged.

7 Resets
========

7.1 Power-up
------------

Both resets must be low together at power-up for at least 8 cycles of
``reg_clk``, with both clocks running, and may then be released in either
order. The core samples the register side's request level as soon as it
leaves reset, so the register side must have been reset first. The contents
of the tiles and the kernel tables are unknown until they are loaded.

7.2 Core reset
--------------

``rst_n`` is asynchronous. A low pulse of ``rst_n`` that no rising edge of
``clk`` samples may be ignored. The reset acts within 4 ``clk`` cycles of a
change, and does the following while it is in force.

- ``vis_in_ready`` and ``tile_in_ready`` are low, and ``vis_out_valid`` and
  ``tile_out_valid`` are low. No port takes a transfer.
- Every visibility, residual and pending or running transfer inside the
  engine is dropped. A transfer taken on the last edge before the reset acted
  may be dropped too, but is never half taken.
- Scatter writes not yet landed are dropped. Cells of the residual tile in
  the footprint of a visibility in flight are therefore unknown afterwards.
  All other cells of both tiles, and the kernel tables, keep their contents.
- A beat of a load already taken may or may not have been written, so the
  cells of that load's beats are unknown afterwards.
- The core's registers (CTRL, ORIGIN, SCALE, KADDR, KDATA_LO, KDATA_HI)
  return to their reset values, and ACC_SAT and CLIPPED are cleared. An
  update dropped by the reset does not set ACC_SAT, and a visibility dropped
  by it does not set CLIPPED, also when the reset is in force for a single
  ``clk`` edge.
- The register port sees the reset through a two-stage synchronizer on
  ``reg_clk``, and refuses (``reg_err``) every request that it samples while
  the synchronized level is high. An access already passed to the core ends
  with the core's answer if the core answered it before the reset acted, and
  is refused otherwise. The register port itself keeps working.

When ``rst_n`` rises, the engine leaves reset within 4 ``clk`` cycles. The
register port keeps refusing until the release has passed its synchronizer.
A request sampled on a ``reg_clk`` edge is refused if the engine was still in
reset at the second ``reg_clk`` edge before it, and is served otherwise. Where
the release falls next to a ``reg_clk`` edge, the synchronizer may take it
one edge later. The ready outputs rise only after the logic behind them is
out of reset.

7.3 Register reset
------------------

``reg_rst_n`` is asynchronous and must stay low for at least 4 ``reg_clk``
cycles. It acts within 4 ``reg_clk`` cycles of a change. While it is in
force ``reg_ack`` is low and ``reg_req`` is ignored. An access in progress
when it started may or may not have taken effect in the core, and is never
acknowledged. The core and its traffic are not affected, and ACC_SAT and
CLIPPED keep their values. After it ends, the next access is served
normally, including one already requested in the first cycle after the
reset.

8 Meeting requests
==================

The next table collects every case in which requests meet on one address or
resource, and the outcome.

===============================================  ==================================================
Case                                             Outcome
===============================================  ==================================================
Scatter updates of one cell by several           Applied in visibility order, each seeing all
visibilities in flight                           earlier ones (section 4.4)
Load or unload requested while visibilities      Drained first, as section 5.3 says
are in flight
Load and unload pending together                 Unload first
Load requested (``tile_in_valid`` sampled high)  The write is refused with no effect and the load
between the request and the acknowledge of an    runs, or the write is taken and the unload runs
UNLOAD write                                     first, returning the tile as it was before the
                                                 load (release 2.2)
UNLOAD written while a transfer is pending or    Refused
running
Kernel, geometry or scale write while not HELD   Refused, no effect
Register access during a core reset              Refused
Register access in progress at a register reset  May take effect, never acknowledged
Visibility offered in the same cycle as a load   Taken if ``vis_in_ready`` was high, then drained
request                                          before the load
Gather read of the model tile and scatter write  No interaction (different tiles)
of the residual tile in the same cycle
Limiting update whose status arrives in the      ACC_SAT stays set
cycle in which a CLEAR_SAT write takes effect
CLEAR_SAT written while visibilities are in      Clears the updates that arrived before the
flight                                           write took effect, later ones set it again
Clipped visibility that reaches the gather unit  CLIPPED stays set (release 2.1)
in the cycle in which a CLEAR_CLIP write takes
effect
CLEAR_CLIP written while visibilities are in     Clears the clipped visibilities that reached the
flight                                           gather unit before the write took effect, later
                                                 ones set it again (release 2.1)
CLEAR_CLIP written with UNLOAD while a transfer  Refused, CLIPPED unchanged (release 2.1)
is pending or running
===============================================  ==================================================

9 Measured figures
==================

The figures in the next table are measured on the RTL at L = 4 by the
testbench runs workload (throughput) and latency.

====================================================  =============
Figure                                                Value
====================================================  =============
Cycles between residuals, sustained                   16.0
Latency from visibility taken to residual offered     40 cycles
====================================================  =============
