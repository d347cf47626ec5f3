.. ============================================================================
.. design_review.rst  Review findings, fixes and covering runs
.. ============================================================================

=============================
Ormskirk-MCE design review
=============================

1 Findings
==========

The findings in the next table came from reviews of the plan and from later
reading of it. Each was shown with a concrete failing case, and the plan was
fixed for each. A cover named here is a run of the project: a testbench run
(block specification, section Verification), a protocol model run (at the
lane counts given), or a layout check. Later changes to the architecture are
reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - At L = 4 an unload command just after the last residual misses that
       visibility's scatter writes, which land 25 or more cycles later. A
       residual-tile beat written between a scatter read and its write is
       overwritten. A model load during a gather mixes old and new cells in
       one prediction.
     - Serious
     - A transfer starts only when the engine is drained, ``vis_in_ready``
       stays low while it runs, and STATUS shows DRAINED.
     - tiles, bank protocol model
   * - R2
     - The write delay rule had the wrong sign. It gave D = 5 at L = 4, which
       writes a bank while the gather unit owns it. At L = 5 a one-cell
       origin step puts the older sum in another lane's entry.
     - Serious
     - L(D + 1) = 0 mod 16 (D = 7 at L = 4, 15 at L = 3 and 5), and the
       bypass compares across all lanes.
     - bypass, pipeline model at L = 3, 4, 5
   * - R3
     - A transport register on the farthest bank's path alone brings lane 0's
       reads of a far and a near bank back on one edge, and puts a tile beat
       and a gather request on one bank together.
     - Serious
     - Every request and return path has the same stages for every bank and
       requester.
     - latency, the crossbar's latency assertion in every run, farthest-bank
       slack in the floorplan record
   * - R4
     - At L = 5 the tile ports found one free bank a cycle, never the four of
       a beat, so ``tile_in_ready`` could stay low for good.
     - Serious
     - With the drain fence of R1 a transfer owns all sixteen banks at any L.
     - tiles, bank protocol model at L = 5
   * - R5
     - A throughput bound of 1.04 x 64/L passed a design that loses a cycle
       on every second visibility (16.5 cycles at L = 4).
     - Serious
     - The bound is exactly ceil(64/L), measured between residuals after the
       first.
     - workload (FIGURE vis_cycles, held by the locked goal)
   * - R6
     - Straps on M5 over the macros broke the rule of power on M8 and M9
       only, and were not needed. A via stack from M4 to M9 carries about
       64 uA for 3 mV (0.43%).
     - Serious
     - M9 straps across each macro, joined to its M4 stripes by via stacks.
     - floorplan check script in CI (layers), sign-off drop analysis
   * - R7
     - With every gate closed, a visibility offered to an idle engine found
       its capture register unclocked and was lost or deadlocked the port.
       A register request into a gated synchronizer did the same.
     - Serious
     - Port capture and ready registers and synchronizers on the ungated
       clock, and enables only from registered requests, held work or reset.
     - wake
   * - R8
     - Asynchronous reset kept every cleared flop out of the scan chains,
       since the kit's scan flops have no reset pin. A reset just before an
       edge dropped a transfer that the sender saw taken, and a write enable
       cleared close to a macro edge tore a word.
     - Serious
     - Both resets asserted and released through synchronizers, synchronous
       clears, ready and ``reg_ack`` cleared one cycle before the logic.
     - reset_core, reset_reg, scan shift simulation
   * - R9
     - A kernel write between a unit's four tap reads gave a kernel that
       never existed, and the two units' tables changed at different times.
     - Minor
     - Kernel and geometry writes only while HELD, else ``reg_err``.
     - registers
   * - R10
     - The macro area used the Liberty figure (687.97 um2), not the LEF
       footprint (702.24 um2).
     - Minor
     - 12,640 um2 of macros and about 282 x 141 um at 52%, recomputed from
       the footprints and taps at RTL freeze.
     - floorplan check script in CI (utilization)
   * - R11
     - Only M6 crosses a macro band. The west band needs 936 wires against
       about 1,470 usable tracks, which holds only with the bank-side
       multiplexers at the band's inner face.
     - Minor
     - Bank-side registers and multiplexers placed at the inner face.
     - global-route congestion over the bands
   * - S1
     - The in-flight table of (D + 2)L entries retired an operation before a
       younger one that had read the old cell reached its add. At L = 5 this
       happens to reads 13 cycles apart, and at L = 4 with a fifth return
       stage to origins (0, 0) then (4, 4).
     - Serious
     - The table keeps every operation until every read that sampled before
       its write landed has passed its add (age D + 3, or D + 4 with five
       stages).
     - bypass, pipeline model at L = 3, 4, 5 with 4 and 5 stages
   * - S2
     - The bank pointer stopped with the crossbar clock between a scatter
       read and its write, for an isolated visibility with one footprint cell
       inside the tile, so the write went to another bank.
     - Serious
     - The pointer is on the ungated clock, and the crossbar's enable covers
       every request and stage.
     - edges (isolated visibilities with few inside cells after idle), wake
   * - S3
     - A visibility near a tile edge got a partial prediction, and its wrong
       residual would have been scattered.
     - Serious
     - Tiles overlap by seven cells and each visibility goes to one tile that
       holds its whole footprint. A clipped visibility is flagged in the
       status bits and not scattered.
     - edges
   * - S4
     - A waiting tile transfer did not stop new visibilities, so it could
       wait forever or start mid-stream. A visibility taken on the edge at
       which the transfer started needed banks that the tile engine owned.
     - Serious
     - A pending transfer first lowers ``vis_in_ready``, every visibility
       taken drains, and then the transfer starts. Unload goes before load.
     - tiles, bank protocol model

2 Review of the release 1.2 ECO
===============================

The accumulation saturation status (interface specification, sections 4.4
and 6.2) was planned as an ECO on the release 1.1 database. The plan was
read for faults once (E1 to E6), and after it was fixed, a second review
worked concrete cases through it against the release 1.1 RTL before the RTL
patch was written (E7 to E9). The next table gives both. The saturation run
is the patched testbench's run of that name (``eco/acc_sat/tb.patch``), and
run 014 is the ECO's trial and sign-off record.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - A status register clocked with CTRL loses a set between register
       accesses: with HOLD low and no access in progress the register
       block's gate is closed, so a limiting add leaves no trace, and a
       STATUS read after HELD shows ACC_SAT low.
     - Serious
     - The status register is on the free-running core clock. No lane flag
       enters a gate enable.
     - saturation (limiting add with no register traffic, read after HELD)
   * - E2
     - Qualifying the overflow with the lanes' write enables pairs each add
       with the operation at age 7. One unclipped visibility after idle
       whose slot-0 cell limits is missed, and a clipped visibility after a
       real one sets the bit from the lanes' free-running add.
     - Serious
     - The overflow is qualified by the add age's own valid entry (age 4,
       with the reset applied).
     - saturation (slot-0 limit after idle, clipped visibility after a real
       one)
   * - E3
     - One cycle from the add through the qualifier, an OR of eight and the
       set and clear gate to a register in the register block, over 100 um
       or more, can't meet 833 ps beside the scatter loop's +29.9 ps.
     - Serious
     - A flag register beside each lane at age 5 on the scatter clock, ORed
       into the status register a cycle later.
     - run 014, setup of the new paths at 833 ps and 1000 ps
   * - E4
     - A CTRL write also writes HOLD and UNLOAD_SEL, so a clear written as
       0x8 while held releases HOLD.
     - Minor
     - The interface specification tells the host to clear with 0x9 (0xD
       with the residual tile selected) while held.
     - saturation (clear as 0x9 while held, HELD stays high)
   * - E5
     - The bench and the reference model compared ID with the package
       constant, so a wrong version field would pass.
     - Minor
     - The patched bench and model read ID as the literal 0x4D430204.
     - saturation, registers
   * - E6
     - A nets-rerouted goal taken from the changed nets alone would be
       exceeded, since the router also moves neighbouring wires.
     - Minor
     - The goal is a ceiling from a trial ECO run with a margin of 20%.
     - frozen goals of ``signoff/mce_eco.toml`` and ``mce_1200_eco.toml``
   * - E7
     - A core reset that acts on one edge only, while an add that limits is
       at age 4, clears the status register but loads the lane flag with 1.
       The scatter gate then closes, the flag stays 1, and it sets ACC_SAT
       again at every edge, also after a clear.
     - Serious
     - Each lane flag is cleared by the core reset. The reset term of the
       scatter unit's clock enable opens the gate for that edge.
     - saturation (one-edge core resets swept over a limiting visibility)
   * - E8
     - "Every visibility taken before the read" had no boundary: a
       visibility taken on the edge after the core sampled DRAINED for a
       STATUS read counts as taken before the read, yet none of its adds
       can be in it.
     - Minor
     - The interface specification counts visibilities taken before
       ``reg_req`` rose for the read, and leaves one taken during the read
       open.
     - saturation (reads after HELD)
   * - E9
     - The lane flag is a new endpoint with the whole add behind it, which
       the path classes of the timing record would have put into the rest.
     - Minor
     - The ECO's class table adds a flag step to the scatter loop and a
       class for the status register (``eco/acc_sat/path_classes.patch``).
     - timing by path class on the ECO's database (run 014)

The second review also worked these cases through and found them to hold:
a clear meeting a flag in the cycle in which it acts, a clear during
traffic, a core reset of two or more cycles and a register reset alone in
mid-traffic, cells outside the tile and clipped visibilities, long idle
after a clear, the cycle count from an add to a STATUS read that shows
DRAINED (four cycles of margin), and scan and test mode. It read the RTL
and ran a copy of it with the release 1.1 bench and a run of its own at 1.0
ns. It did not check 3 or 5 lanes, 833 ps, the netlist or the layout.
