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
is the testbench's run of that name (in release 1.2, ``eco/acc_sat/tb.patch``), and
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

3 Review of the new base (release 2.0)
======================================

Release 2.0 takes the release 1.2 function into the sources and lays the
block out again with spare cells for metal-only changes (block
specification, section 13). The plan was read against the requirements, the
flow's scan and tree stages and the release 1.2 ECO stage, and a metal-only
redo of release 1.2 was worked through the planned spares (S1 to S9). Rows
N1 to N5 came from building it. Run 015 is the record of the trials and the
release run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Release 1.2's register-block logic (24 gates and the sticky flop)
       takes 40 to 47 NAND2, NOR2 and inverters, while the four or five
       clusters of ten gates within 20 um of a point hold 8 to 10 NAND2.
       Each lane flag needs an OAI22 of its own.
     - Serious
     - The make-up is sized by mapping release 1.2's 44 cells onto the
       spare kinds (``scripts/spare_mapping.txt``), with AND4 and OR4 gates
       that serve as 2-, 3- and 4-input gates through their tied inputs.
       Two clusters stand beside the register block and beside each
       scatter lane.
     - ``make check-spares``, mapping lines (run 015)
   * - S2
     - With no spare flop on ``reg_clk``, a fix of the register port's
       handshake would move a core-clock spare onto the ``reg_clk`` tree,
       leaving it in a core-clock chain.
     - Minor
     - Cluster ``port`` hangs its gate and flops on ``reg_clk`` beside the
       register port, in that domain's chain.
     - ``make check-spares`` (chain of its own clock), ``check-floorplan``
   * - S3
     - One tie cell a cluster can't give an XOR2 used as an inverter, or an
       AOI22 used as an AOI21, its logic 1.
     - Minor
     - Each cluster has a TIEHI and a TIELO. AND, NAND and the AOI22's B2
       and the XOR2's B input are tied high, the rest low.
     - ``make check-spares`` (every input on the tie the make-up gives)
   * - S4
     - Spares made at the head of the repair stage come after the chains
       are written, so no spare flop is stitched. Clusters on a plain grid
       can land on the rows cut under the straps or on tap cells.
     - Minor
     - The spare stage runs between global placement and the stitching, and
       places each cluster on consecutive rows of free sites.
     - ``make check-spares``, sign-off placement check
   * - S5
     - The lock holds release 1.2's bench and model, so CI fails until the
       sources take in the patches, and a sign-off of 034a687 fails its lock
       check.
     - Minor
     - The fold-in is the first commit of the release (c8fc105, CI 12
       passed). The README says that an older commit is judged against the
       lock of its own time.
     - CI at c8fc105 (run 015)
   * - S6
     - An unmatched spare flop left to a record would stop the release,
       since only a clean equivalence verdict passes.
     - Serious
     - Both equivalence checks must pass with the spares. The project's
       own job proves the final netlist, spares included, without cutting
       them. Sign-off's check leaves 59 spare flops undecided, which stands
       as a tool row in ``tb/pending`` (N4).
     - ``make equivalence-final`` (run 015)
   * - S7
     - Spare flops with QN open break the stitching, and once stitched
       every spare flop drives a scan input, so "every output open" can't
       hold for them.
     - Serious
     - Spare flops get a QN net when made. "Output open" is checked for
       spare gates only.
     - ``make check-spares``, ``check-scan`` (every chain at its length)
   * - S8
     - All spare flops on the free-running clock can't serve a lane flag on
       the scatter unit's gated clock without unbalancing two leaves.
     - Serious
     - Each cluster's flops sit behind a spare clock gate with its test
       input on ``scan_en``. Release 2.0 tied its enable low; that closed
       gate was the cause of N3 and N4, and release 2.0.1 ties it to the
       cluster's TIEHI, so the gate stands open (section 4). A gated
       register still takes the gate by moving its enable (O2).
     - ``make check-spares`` (every flop behind its cluster's gate, every
       enable on its TIEHI), ``check-scan``, ``check-idle`` (runs 015,
       016)
   * - S9
     - Tie cells that are not dont_touch can be buffered or cloned by a
       repair stage, which moves a tie out of its cluster.
     - Minor
     - Spare gates, tie cells and tie nets are dont_touch.
     - ``make check-spares`` (ties inside their clusters)
   * - N1
     - The pin placer places every pin again for a new netlist: 771 of the
       787 pins moved, by up to a few microns, against release 1.2.
     - Serious
     - The floorplan places the pins from ``flow/pins.txt``, taken from the
       release 1.1 abstract by ``scripts/pin_table.py``.
     - the rebuilt LEF equals release 1.2's (run 015)
   * - N2
     - The timer sees no clock at a spare flop behind a closed gate, so
       hold repair never sees the scan links into and out of one. At FF in
       shift they missed hold by up to 13.1 ps.
     - Serious
     - A delay cell (HB2xp67) on each link, kept from repair. With the
       gates open the cells stay (P1).
     - ``make check-spare-timing`` at FF (+4.8 ps, run 015; +17.8 ps,
       runs 016 and 016b)
   * - N3
     - Sign-off's constrained check finds the scan inputs behind the spare
       flops unconstrained: in functional mode because the closed gates are
       true to the design, in shift mode because it does not open a gate
       whose enable is tied low.
     - Minor
     - Release 2.0: a tool row in ``tb/pending``. The closed gate of S8
       was the cause: with the gates open (release 2.0.1) sign-off's
       constrained check passes 19 of 19 and the row is gone.
     - run 015; sign-off ``constrained`` on the trial layout (run 016)
       and in the release run at both grades (016b)
   * - N4
     - Sign-off's equivalence check leaves 59 of the 112 spare flops
       undecided. Holding the gates' enables and the flops' D at 0 changed
       nothing, and a chain order with no spare flop behind another left
       108 undecided. A diagnostic copy of the final netlist with the spare
       flops clocked ahead of their gates passed, so the closed gate that
       S8 asks for is the cause.
     - Minor
     - Release 2.0: a tool row in ``tb/pending``, the project's own job
       proving the netlist. The closed gate of S8 was the cause: with the
       gates open (release 2.0.1) sign-off's equivalence passes 6 of 6 and
       the row is gone.
     - ``make equivalence-final`` (run 015), the diagnostic (run 015c),
       sign-off ``equiv`` on the trial layout (run 016) and in the
       release run at both grades (016b)
   * - N5
     - On the first trial layout, with the pins placed again, the clock
       tree's mean arrival at SS was 414.5 ps against release 1.1's 360.0
       ps. The port budgets count from it, so the reset's 500 ps bound
       missed by 28 ps at global route and detailed routing did not start.
     - Serious
     - The released pins (N1) brought it to 385.4 ps, and the final layout,
       with the link cells of N2, has 363.6 ps. No change was aimed at the
       tree itself.
     - sign-off slack at both grades (run 015)
   * - N6
     - At 833 ps the ``vis_in_valid`` path into the input stage's ready
       register held two hold buffers and missed setup at sign-off by 0.5
       ps (by 0.6 ps once the first hold buffers elsewhere had been
       swapped).
     - Serious
     - The ECO stage swaps a hold buffer on a path under the setup margin
       for its SLVT twin where the hold slack behind it is at least the
       hold margin plus 5 ps (14 buffers).
     - sign-off slack of ``mce_1200`` (+4.1 ps, run 015)

4 Review of the open spare gates (release 2.0.1)
================================================

Release 2.0 ended SIGNOFF OPEN at both grades on sign-off's equivalence
and constrained checks, both on the spare flops behind their closed gates
(N3, N4). Release 2.0.1 ties each spare gate's enable to its cluster's
TIEHI (block specification, section 13). One reading of that change
against the flow, the own checks and the sign-off notes gave O1 and O2;
P1 came from building it. Run 016 is the record of the trial and the
release run (016b).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - With the enable on TIEHI, the library gate's conditional output arc
       (``when`` ENA or SE) holds in every mode, and OpenROAD then passes
       no rising edge to the spare flops. With their exclusions removed,
       the clock tree check stops at the first spare flop, and the views
       check finds 112 clocked registers without an edge.
     - Serious
     - The own checks that time the clock tree or count clocked registers
       read the libraries without the gates' conditional output arcs
       (``scripts/gate_library.tcl``) in both modes, and count the spare
       flops as sinks. Sign-off times such registers itself.
     - ``make check-clocks`` (110 of 15,021 ``clk`` sinks and 2 of 93
       ``reg_clk`` sinks are spare flops), ``views-check`` (15,114
       register clock pins, none without a rising edge), runs 016 and
       016b
   * - O2
     - A cluster's two flops share one gate. An ECO that uses flop 0 as a
       free register, and a later one that gates flop 1 by moving the
       gate's enable, stops flop 0 whenever that enable is low. The rule
       "every enable on TIEHI" also fails on any database after a gated
       ECO.
     - Minor
     - A gated register takes a cluster whose flops are both unused or
       both need that enable, which must stay true during reset. The
       dry-run mapping counts free and gated flops per gate. The spare
       check accepts a moved enable only on the gates that
       ``SPARE_ECO_GATES`` names.
     - ``make check-spares`` (mapping lines: 5 gates serve free flops, 0
       gated), ``check-spares-bad`` (an enable on TIELO, refused)
   * - P1
     - The plan expected the layout's timer to leave the spare flops
       untimed with the gates open, as OpenROAD's reading of O1 does. It
       clocks them: the stitch stage found 0 gaps at spare flops (285 in
       release 2.0), and the tree report names a spare flop as
       ``reg_clk``'s earliest sink. Hold repair now sees the spare links.
     - Minor
     - The 224 link delay cells stay. At FF on the routed trial layout,
       each link's hold less its cell's delay keeps +1.2 ps at the least
       on the 112 links into a spare flop and misses by up to 6.8 ps on
       24 of the 112 links out of one; a cell whose link keeps a few ps
       without it would leave that link under the flow's 10 ps hold
       margin, where repair would put a buffer of its own. The stitch
       stage keeps its allowance for gaps at spare flops, for a timer that
       reads the arc.
     - ``make check-spare-timing`` (link lines), stitch log (run 016)


5 Review of the metal-only ECO (release 2.1)
============================================

The clipped-visibility status (block specification, section 14) was
planned as a metal-only ECO on the release 2.0.1 database, made from its
spares. One reading of the plan against the requirements, the 2.0.1
sources, bench, flow and own checks, and the sign-off notes on [frozen]
and ECOs gave F1 to F6, and the plan was fixed before the patches and the
stage were written. G1 to G3 came from building it. Run 017 is the record
of the trial and the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The locked bench's ``registers`` run on the ECO netlist reads ID
       0x4D430304 against its literal 0x4D430204, and after any clipped
       visibility its STATUS check (bits 31:4 zero) fails. The ``resets``
       and ``saturation`` runs check the same literal, and the locked model
       returns it.
     - Serious
     - The locked bench runs on the 2.0.1 RTL and netlist, the patched
       bench and model on the ECO netlist. The patch differs from the lock
       only in the ID literal, the STATUS bit 4 rule and the new tests.
     - ECO configurations' bench and gate-level runs, base configurations'
       on 2.0.1 (run 017)
   * - F2
     - A one-edge core reset meets a clipped visibility at the flag's tap.
       The flag is a spare flop with no reset pin, so it loads 1 during the
       reset, and the status register loads it in the first cycle after:
       CLIPPED reads 1 with nothing taken since the reset.
     - Serious
     - The flag's D is gated by the core reset (a third input of the
       flag's AND4, on ``net3336``), and the tap is the decoder-to-gather
       hand-off.
     - ``clip_pulses`` (one-edge core resets swept over a clipped
       hand-off), on RTL and in sign-off's gate-level runs
   * - F3
     - A STATUS read after a clipped visibility. Bit 4 of the read data is
       formed by existing cells, so no existing cell reads the new spare
       gate unless an existing input moves onto it. A table of spare pins
       alone leaves CLIPPED reading 0 and the ID at version 2.
     - Minor
     - The ECO table has a row for every pin that changes, existing pins
       too (``_106220_`` A1 and ``_095383_`` B1). The stage checks each
       old net first, and the spare check covers every row.
     - ``make check-spares`` with the table, ``check-spares-eco-bad``,
       patched bench in sign-off's gate-level runs
   * - F4
     - The first row moves a spare flop's D off its cluster's tie net, and
       the layout tool refuses to disconnect a pin of a dont_touch net or
       connect to a dont_touch instance.
     - Minor
     - The stage clears dont_touch on what it edits and sets it again on
       the tie nets and on the 1,053 unused spare gates.
     - ECO stage log (``eco: dont_touch set again``), spare check
   * - F5
     - The per-class timing record before and after the ECO. The own class
       script reads the stock libraries, where a gate held open passes no
       rising edge, so every path into or out of the flag and status flops
       is unclocked there.
     - Minor
     - The own timing scripts read the open-gate library (their
       ``read_libraries`` and the ECO stage's timing session), and the
       class table gains the class ``clipped`` with the flag, status and
       response steps.
     - ``make timing-classes-eco`` and ``timing-classes-1200-eco``
   * - F6
     - The frozen layer list was to include the held layers that the
       release run shows unchanged, which edits the configuration after
       the run that judges it.
     - Minor
     - The held layers (M6, M7, V5, V6 with M8, M9, V7, V8) and the ceiling
       of 37 rerouted nets (31 in the trial, with 20%) are taken from the
       trial ECO run and set before the release run. The ECO's nets route
       on M2 to M5.
     - The release run's ``frozen`` and ``goals`` groups
   * - G1
     - The stage routes in a session read from DEF and builds the ECO's
       database from the spliced DEF. The DEF lists the supply pins
       first, so the database held VDD and VSS ahead of the signal pins,
       and the ECO's abstract listed them first, where the base's lists
       them last.
     - Minor
     - The ECO's final session makes the supply pins again after the
       signal pins, with their shapes and status. The ECO's abstract then
       equals the base's apart from its note.
     - ``views/eco/mce.lef`` against ``views/mce.lef``, sign-off's
       ``rebuilt`` group
   * - G2
     - A held M1 layer. The GDS mask of M1 is unchanged (the mask list
       compares the merged shapes, and each new M1-M2 via lands inside a
       cell pin), but sign-off's frozen check counts the 26 new vias as M1
       changes.
     - Minor
     - M1 is not held in the [frozen] list. The mask list of the hand-off
       is the GDS comparison.
     - Trial frozen run with M1 held (run 017), ``make mask-list``
   * - G3
     - The project's equivalence job on the ECO netlist, with the patched
       RTL's synthesis hints. That synthesis maps the design again (its
       cell mix differs by hundreds of cells of a kind), but keeps the
       register names, and the two new registers are spare flops that the
       reference knows under other names. The job ended without an answer
       (exit 2), as did runs without hints, with renamed nets and against
       the patched synthesis alone.
     - Minor
     - The job renames the two spare flops in its copy of the netlist to
       the registers that they hold (``eco/clip_status/registers.txt``).
       The ECO netlist is then proved in 33 s.
     - ``make eco-equivalence``, ``eco-equivalence-bad`` (run 017)

6 Review of the unload order and the macro checks (release 2.2)
================================================================

Two faults that releases 2.0.1 and 2.1 share were found after release
2.1, H1 and H2 in the register block and the tile controller and H3 in the
constraints. H4 to H6 came from building the repair. Run 018 is the record of the trial and the
release run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - The engine is held and the residual tile holds data. An UNLOAD
       write of the residual tile is decided in the cycle after the edge
       at which ``tile_in_valid`` is first sampled high for a load into
       the same tile. The refusal reads ``busy_status``, a copy of
       ``tile_busy`` one edge late, so the write is taken, the load runs
       first and the unload returns the loaded zeros. A clear in the same
       write is applied.
     - Serious
     - The refusal reads ``busy_status or tile_busy`` (``grid41``, a NAND2
       and an inverter ahead of ``_080017_``).
     - ``unload_race`` (patched bench, both periods, gate-level runs)
   * - H2
     - As H1, with ``tile_in_valid`` first sampled on the decision's own
       edge. ``load_request`` and ``unload_request`` are registered on the
       same edge, and ``start_load`` gives way only to ``unload_pending``,
       which follows one edge later, so the load starts first.
     - Serious
     - ``start_load`` also waits while ``unload_request`` is high
       (``grid26``, an AND4 ahead of ``_106617_``).
     - ``unload_race``
   * - H3
     - The typical-only macro's setup and hold checks. The SDCs derated
       the macro's delays alone, and the timer derates checks only with
       ``-cell_check``, so every check at ``addr_in``, ``ce_in``,
       ``we_in`` and ``wd_in`` was made against the library's 50 ps
       instead of the specified 55 ps.
     - Serious
     - A check derate of 1.10 for setup and hold in all four SDCs. The
       flow reads ``constraints/layout_2.0.1.sdc``, the constraints that
       the release 2.0.1 layout was built with, so ``make final`` still
       rebuilds that database.
     - Sign-off of all four configurations (``slack``, ``corners``)
   * - H4
     - The first form of H1 moved ``busy_status``'s D onto the D net of
       ``tile_busy`` through a spare buffer. That net is a path from
       ``tile_in_valid``, whose hold at FF the port buffers and hold
       buffers ahead of ``load_request`` give. At ``busy_status`` it had
       -95 ps of hold.
     - Serious
     - The refusal term of H1, which reads two registers.
     - ECO stage's path report (run 018)
   * - H5
     - The first form of H2 took ``unload_request`` from ``net1689``,
       which the base routes on M6 and M7. The stage routes every touched
       net again on M2 to M5, so one VIA56 and one VIA67 were gone and the
       frozen check failed.
     - Minor
     - The AND4 reads ``_024148_`` and ``_024140_``, both routed on M1 to
       M3 beside the tile controller.
     - Sign-off's ``frozen`` group
   * - H6
     - The patched RTL's synthesis stamp hashed only the empty mark that
       the patch step touches, so a changed patch kept the old reference.
       The equivalence job then gave no answer and sign-off's ``equiv``
       group found seven registers' next states changed.
     - Minor
     - The stamp hashes the patched files.
     - ``make eco-equivalence``, sign-off's ``equiv`` group
