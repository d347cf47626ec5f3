.. ============================================================================
.. 008-closure.rst  ECO stage, fixed outline and a clean-checkout sign-off
.. ============================================================================

==================================================
008 ECO stage, fixed outline and a clean sign-off
==================================================

Run 008 is ``make signoff`` from a clean checkout of commit eb6a7c8 with an
empty build folder. It is the first run with the post-route ECO stage, the
frozen outline among the specification's limits and the changes below. It
gave SIGNOFF PASS: 27 checks passed and 7 were not applicable, among them the
lock check, which found no locked limits to compare with in the clean
checkout. The outline goal on ``die_area_um2`` (46,143 to 46,145
um2) is part of the limits file that sign-off read, and it passed at 46,144.2
um2. The run took 38 minutes on 8 threads, and the equivalence of the final
netlist and all 12 own check steps passed after it.

1 Changes since run 007
=======================

RTL. Synthesis's reference for the equivalence check reported one read that
could leave its array::

    warning rtl/mce_tile.sv:264: this read of buffer can pass the end of [4:0]:
      simulation gives x there, the netlist any value

The tile engine now reads the head of its 5-entry unload buffer from a copy
padded to 8 entries, whose extra entries repeat entry 4 (commit c6410b9).
Synthesis gives 65,063 cells (64,913 before) and 22,537.4 um2 (22,534.3).
The equivalence job now runs with ``golden_x: free`` in CI and on the final
netlist in ``make signoff``, and both netlists were proved equivalent to the
RTL without the allowance.

The assertions of the RTL fired before reset in runs from a random start
state. The new ``cold_start`` bench run failed with, for example::

    %Error: mce_register_port.sv:141: Assertion failed in mce_tb.dut.u_register_port:
      access pending while acknowledged

Each assertion is now judged only after the first reset of its own domain
(commit d2fde63). Synthesis gives a netlist that is byte for byte the same.
The bench gained the ``cold_start`` runs from random start states, the
``phases`` run, which sweeps ``reg_clk`` across a core period in 50 ps steps
with register accesses in mid-traffic, and an exact cycle-by-cycle check of
the register port's refusal window at the end of a core reset. The interface
specification's section 7.2 was corrected to state that window.

Flow. ``flow/eco.tcl`` runs between routing and finish on the saved routed
database. It extracts the wires, repairs setup at SS and hold at FF with a
10 ps hold margin, routes again the nets of every cell that it added,
resized or moved, extracts again and writes ``9_eco.odb``. For hold the
data inputs are timed with an ideal edge, since a chip top may drive them
faster than the specified ``BUFx4_ASAP7_75t_R``. Its record in this run:

======================  ==========  ==========
Figure                  Before      After
======================  ==========  ==========
Setup slack, SS (ps)    +32.4       +32.4
Hold slack, FF (ps)     -2.3        +10.4
Nets                    88,310      89,145
======================  ==========  ==========

It added 835 hold buffers, resized 220 cells and moved 2, and routed 2,065
nets again with 0 router violations. The worst hold endpoint before the
stage was an input of the register port with an ideal edge, the case that
the views had shown at -1.5 ps in run 007.

2 Results
=========

The next table compares the sign-off figures with run 007.

=====================  ==========  ==========  ==================================
Figure                 Run 007     Run 008     Note
=====================  ==========  ==========  ==================================
Setup slack (ps)       +26.0       +39.9       func, SS
Hold slack (ps)        +8.4        +17.3       func, FF
Cells after synthesis  64,895      65,045      standard cells, sign-off's count
Cell area (um2)        12,650      12,690      no fill or taps
Wire length (um)       597,143     600,839
Power (mW)             85.3        85.2        TT, workload, macros 67.9
Die area (um2)         46,144.2    46,144.2    goal 46,143 to 46,145
Router violations      0           0
=====================  ==========  ==========  ==================================

The own checks passed on the same layout, and each refused its bad input.
A later reading found that their timing had seen no wires: OpenROAD's
``extract_parasitics`` alone does not annotate the timer, and the checks'
common script now writes the extraction as SPEF and reads it back (commit
9e96228, after this run). The figures of this run that depend on it are therefore
superseded by run 009, which repeats the checks on the same layout.

=====================  =======================  ==========================
Check                  Run 008 (pin loads)      Same layout, wires read
=====================  =======================  ==========================
Bank read path         bank 13 +652.1 ps,       bank 13 +507.3 ps,
                       least bank 7 +588.5 ps   least bank 4 +334.1 ps
clk insertion (mean)   236.0 ps                 336.7 ps
Idle ratio             7.47%                    7.05%
=====================  =======================  ==========================

The SLVT share was 7.77% of 80,999 cells and the utilization 57.48% of the
core at the end, neither of which depends on parasitics. Two builds of the
flow, here and in the working tree, gave the same ``final.def``.

3 Timing by path class
======================

``make timing-classes`` read the routed layout of this run with the SPEF
that sign-off extracted in it (``TIMING_SPEF_SLOW`` and ``TIMING_SPEF_FAST``),
setup with the SS libraries and hold with the FF libraries, one corner a
session. Its worst setup slack (+39.89 ps) and hold slack (+17.28 ps) equal
sign-off's. The class rules are in ``scripts/path_classes.txt``. A path
belongs to the first class whose start and end registers both match, so
port paths are taken out first. The next table gives the worst setup
endpoint of each class at SS and what limits its margin.

=============  ==========  ===============================================  ==================================================
Class          Slack (ps)  Worst endpoint                                   What limits it
=============  ==========  ===============================================  ==================================================
Scatter loop   +108.4      ``u_scatter.g_lane[1]...part_sum[23]`` (add)     Forwarded sum selected and added: 26 cells take
                                                                            736 ps of an 822 ps path
Farthest bank  +474.2      ``u_crossbar.g_bank[6].u_bank.bank_valid``       Request decode, 5 cells and 305 ps, after a
                           (request)                                        119 ps clock-to-output of the loaded register
Clock gates    +198.0      ``u_scatter_gate.u_cell/ENA``                    Reset into the enable, 10 cells and 452 ps, with
                                                                            the gate clocked 206 ps ahead of the launch
Crossbar       +214.3      ``u_crossbar.g_bank[3].u_bank.bank_address[3]``  Tile row decode into the bank address mux,
                                                                            10 cells and 590 ps
Ports          +80.1       ``u_core_reset.u_sync.first_stage`` (rst_n)      The 500 ps reset bound, of which 344 ps pass
                                                                            before the path starts
Crossings      +780.0      ``u_config.captured_address[1]``                 A 195 ps path against the 1000 ps bound
Rest           +39.9       ``u_gather.g_lane[0]...partial[0][21]``          Gather partial product, 23 cells and 827 ps of
                                                                            a 901 ps path: the block's worst path
=============  ==========  ===============================================  ==================================================

The steps of the scatter loop read +623.0 ps for the bank read into the
bank-side register, +459.0 ps for the return to the lane, +108.4 ps for the
add, +421.3 ps for the compare against the writes in flight, +513.5 ps into
the in-flight table and +335.1 ps for the write back. The port paths by
interface read +96.3 ps for the visibility inputs (550 ps budget), +236.5 ps
for the visibility outputs, +88.7 ps for the tile inputs (400 ps budget,
``tile_out_ready`` into an inferred clock gate's enable), +339.4 ps for the
tile outputs, +4,491 ps and +4,749 ps for the register port's inputs and
outputs (5 ns budget), and +240.5 ps and +294.6 ps for the scan inputs and
outputs. The class script takes as farthest bank the one whose macro lies
farthest from the lane registers that it serves (bank 6, 374 um in all),
where the bank path check takes the one farthest from the core's centre
(bank 13, +507.3 ps on the same layout).

The worst hold endpoint of each class at FF is in the next table.

=============  ==========  ===================================================  ==========================================
Class          Slack (ps)  Worst endpoint                                       What limits it
=============  ==========  ===================================================  ==========================================
Rest           +17.3       scan input of a gather partial-product register      A 40 ps scan hop against 10 ps of
                                                                                uncertainty and 6.5 ps of hold time
Scatter loop   +19.9       ``u_crossbar.g_bank[5]...u_macro/wd_in[60]``         An 86 ps path against the macro's 50 ps
                                                                                hold time
Crossbar       +21.5       ``u_crossbar.g_bank[0]...u_macro/ce_in``             A 95 ps path against the macro's hold time
Ports          +23.6       ``u_register_port.request_address[7]``               The 0 ps minimum input delay, with 10.6 ps
                                                                                of skew and 10 ps of uncertainty
Farthest bank  +28.7       ``u_crossbar.g_bank[6]...u_macro/we_in``             A 98 ps path against the macro's hold time
Clock gates    +63.2       an inferred clock gate's ``ENA``                     A 55 ps path against the uncertainty
Crossings      none                                                             Hold is cut between the clocks
=============  ==========  ===================================================  ==========================================

4 What was not run
==================

The lock check was not applicable in the clean checkout, since sign-off
found no locked limits to compare with there. Run 009 compared them.
Sign-off's mutant and coverage checks run the twelve bench runs of its
configuration, so the ``cold_start`` and ``phases`` runs were run by
``make bench`` in CI only.
