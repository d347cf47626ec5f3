.. ============================================================================
.. 010-grade-study.rst  The 1.2 GHz grade timed on the 1.0 GHz layout
.. ============================================================================

==============================================
010 The 1.2 GHz grade on the 1.0 GHz layout
==============================================

The next speed grade runs ``clk`` at 833 ps with the port delays, outline and
pins of the 1.0 GHz grade: 400 ps at the tile ports, 550 ps at the
visibility ports and 5 ns at the register port on ``reg_clk``. Run 010 times
the routed layout of runs 008 and 009 under ``constraints/mce_1200_func.sdc``
without any change to the RTL or the layout. The layout is
``build/flow/final.def`` with MD5 sum 64482d90eba225b75fce1dafaa9aec41, the
same file that run 009 built from a clean checkout.

1 Runs
======

The figures below come from the runs in the next table. Each timing run used
the SPEF that sign-off extracted from this layout in run 010a, setup with the
SS libraries and hold with the FF libraries.

=====  ================================================================  ========  ==================================
Run    Command                                                           Commit    Result
=====  ================================================================  ========  ==================================
010a   ``signoff run signoff/mce_1200.toml -j 8 --only timing``          add5046   SIGNOFF FAIL on slack alone,
       ``--out build/signoff/t1200``                                               setup -127.11 ps, hold +17.28 ps
010b   ``make timing-classes-1200``                                      777770e   class tables at 833 ps (section 3)
010c   ``make timing-classes TIMING_BUILD=build/checks/1000``            777770e   class tables at 1000 ps, equal to
       ``TIMING_SPEF_SLOW=build/signoff/t1200/parasitics/SS.spef``                 run 008's (section 3)
       ``TIMING_SPEF_FAST=build/signoff/t1200/parasitics/FF.spef``
010d   ``make timing-classes TIMING_SDC=constraints/mce_1200_func.sdc``  777770e   the tables of 010b on the
       ``TIMING_BUILD=build/checks/1200x``                                         script's own extraction
010e   ``make synth FLOW_BUILD=build/synth1200``                         777770e   synthesis for 833 ps, netlist
       ``FUNC_SDC=constraints/mce_1200_func.sdc``                                  only, no layout
=====  ================================================================  ========  ==================================

Run 010b is the one command that makes the class tables again once run
010a has written its SPEF. After a new layout both must be run again, in
that order. Run 010c gives run 008's figure (section 3 of its record) to the
hundredth of a ps for every class that the bank read change of section 3
leaves alone, with setup at +39.89 ps and hold at +17.28 ps, so the SPEF of
run 010a fits this layout as sign-off's did in run 008. The script's own
extraction (run 010d) sets no via resistance. It reads the classes' setup
up to 10.4 ps more optimistic (clock gates) and the worst path 3.0 ps more
so (-124.07 ps), and hold within 1.1 ps.

2 Sign-off at 833 ps
====================

Run 010a passed every timing group but slack. Its figures are in the next
table. Only the functional mode at SS misses, and hold is the same as at
1.0 GHz, since no hold check depends on the period.

============================  ==============  ============================================
Figure                        Run 010a        Note
============================  ==============  ============================================
Setup slack, func, SS         -127.11 ps      gather partial product, as in run 008
Setup slack, func, TT and FF  +27.40 ps,
                              +77.34 ps
Setup slack, shift, SS        +80.12 ps       the reset bound
Hold slack, func, FF          +17.28 ps       scan hop, as in run 008
Endpoints below zero, SS      1,495 of
                              32,684
Total negative slack, SS      -78.64 ns
Clock latency and skew        321.7 ps,       ``clk`` at SS, as in run 009
                              33.9 ps
============================  ==============  ============================================

3 Timing by path class
======================

The class rules are those of run 008 (``scripts/path_classes.txt``) with one
change. The bank read class, which run 008 called farthest bank, is now
timed for every bank and reports the bank with the least slack (bank 11 at
SS). The farthest bank, whose read runs farthest to its lane's registers, is
still bank 6 at 374.1 um out and back, and reads +307.15 ps at 833 ps (run
010b). The next table gives the worst setup endpoint of each class at SS
(run 010b) beside run 008's figure less 167 ps (run 010c for the bank read).

=============  ==========  ============  =================================================  ===============================================
Class          833 ps      1000 ps less  Worst endpoint                                     What limits it
               (ps)        167 ps
=============  ==========  ============  =================================================  ===============================================
Rest           -127.11     -127.1        ``u_gather.g_lane[0]...partial[0][21]``            A 12 x 13 product in one cycle: 23 cell stages
                                                                                            take 826.5 ps of a 900.7 ps path
Ports          -78.33      -78.3         ``clockgate$_1255/ENA`` from ``tile_out_ready``    8 cells and 310.9 ps after the 400 ps budget,
               (tile in)   (tile in)                                                        with the gate clocked 92.3 ps ahead
Scatter loop   -58.62      -58.6         ``u_scatter.g_lane[1]...part_sum[23]`` (add)       Forward select (3 cells, 106.4 ps) and add (23
                                                                                            cells with 9 LVT full adders), 736.1 ps of an
                                                                                            821.8 ps path
Clock gates    +31.03      +31.0         ``u_scatter_gate.u_cell/ENA``                      Core reset into the enable, 10 cells and 451.7
                                                                                            ps, with the gate clocked 206.4 ps ahead
Crossbar       +47.25      +47.3         ``u_crossbar.g_bank[3].u_bank.bank_address[3]``    Tile row decode, 10 cells and 589.8 ps, of
                                                                                            which two hold buffers take 88.2 ps
Bank read      +170.87     +170.87       ``u_crossbar.g_bank[11].u_bank.bank_valid``        Request decode, 6 cells and 425.2 ps, after a
                                                                                            127.1 ps clock-to-output
Crossings      +612.96     +613.0        ``u_config.captured_address[1]``                   A 195.4 ps path against the 833 ps bound
=============  ==========  ============  =================================================  ===============================================

Every class moves by exactly 167 ps, because the layout, the clock tree and
the port delays are the same and only the period and the two crossing
bounds change. The reset bound stays at 500 ps, so the reset input keeps its
+80.12 ps and the tile inputs take the ports' row. The worst visibility
input reads -70.68 ps and the other port classes are in section 4.

The endpoints below zero at SS are counted by class in the next table (run
010b). Their number and sum equal sign-off's.

=============  =========  ==============  =============================================================
Class          Endpoints  Sum (ns)        Registers
=============  =========  ==============  =============================================================
Rest           988        -62.82          gather lanes 601 (partial products 477), scatter lane weights,
                                          products and deltas 335, subtract tree 42, input offsets 6,
                                          footprint requests 4
Ports          384        -12.53          clock gate enables 190, visibility capture buffer 125,
                                          visibility output register 66, tile unload 3
Scatter loop   123        -3.30           sum registers of the add
=============  =========  ==============  =============================================================

The worst hold endpoint of each class at FF is the same as at 1000 ps (runs
010b and 010c): rest +17.28 ps, scatter loop +19.89 ps, bank read +21.45 ps
(bank 0), crossbar +21.90 ps, ports +23.62 ps and clock gates +63.20 ps.

4 Port classes
==============

The next table gives the worst setup endpoint at SS and hold endpoint at FF
of each interface (run 010b), and the logic between its ports and that
endpoint, from the RTL and the path.

==================  ========  ========  ============================================================
Interface           Setup     Hold      Logic between port and endpoint
                    (ps)      (ps)
==================  ========  ========  ============================================================
Visibility inputs   -70.68    +26.44    ``vis_in_data`` enters the two-entry capture buffer on the
                                        free clock (``mce_input.sv``) through a 2:1 multiplexer into
                                        ``head_data``. ``vis_in_valid`` forms the push and the next
                                        buffer state, which sets the ``vis_in_ready`` register.
                                        ``vis_out_ready`` loads the residual word buffer
                                        (``mce_subtract.sv``), whose load synthesis put behind an
                                        inferred clock gate.
Visibility outputs  +69.47    +40.94    Straight from the output registers through one inverter.
Tile inputs         -78.33    +28.83    ``tile_out_ready`` forms the unload output register's load
                                        (``mce_tile.sv``), which drives an inferred clock gate's
                                        enable, the head and count of the unload buffer and the
                                        issue credits. ``tile_in_valid`` forms the beat taken, which
                                        enables the bank request registers through another gate.
                                        ``tile_in_data`` goes straight to the request data register.
Tile outputs        +172.38   +47.55    Straight from the output and ready registers through one
                                        or two buffers and inverters.
Register inputs     +4,491    +23.62    ``reg_req`` forms the start and answer terms of the register
                                        port on ``reg_clk``, which the period does not touch.
Register outputs    +4,749    +54.08    Straight from the ``reg_clk`` output registers.
Scan inputs         +73.50    +43.18    A wire and two inverters to the chain's first flop, with two
                                        hold buffers, under the functional 400 ps budget.
Scan outputs        +127.64   +58.66    Straight from the chain's last flop through one buffer.
Resets              +80.12    none      A port buffer into the first stage of the reset
                                        synchronizer, under the 500 ps bound, with no hold check.
==================  ========  ========  ============================================================

Four ports miss at 833 ps. Their worst paths are in the next table (run
010b). Hold buffers are those that repair added for hold at FF, where the
inputs are timed with an ideal edge, and port buffers and wires make up the
rest of each path.

===================  ========  =========  ==========  ==========  ==========  ==============================
Port                 Slack     Path       Hold        Logic       Capture     Endpoint
                     (ps)      (ps)       buffers     cells (ps)  clock vs.
                                          (ps)                    reference
===================  ========  =========  ==========  ==========  ==========  ==============================
``tile_out_ready``   -78.33    310.9      100.6       163.6       -92.3 ps    ``clockgate$_1255/ENA``
``vis_in_data``      -70.68    260.1      206.2       51.0        -48.9 ps    ``u_input.head_data[86]``
``vis_in_valid``     -69.94    235.4      81.6        150.1       -51.8 ps    ``u_input.vis_in_ready``
``vis_out_ready``    -64.49    181.0      90.2        66.5        -82.2 ps    ``clockgate$_31/ENA``
===================  ========  =========  ==========  ==========  ==========  ==============================

Two causes are shared by all four. First, the hold buffers on each path
take more than the path misses by. A ``BUFx2_ASAP7_75t_R`` in these chains
takes about 30 ps at SS and 12 ps at FF, so every ps of hold margin at FF
costs about 2.5 ps of setup at SS. Second, the capture clock is early. The
capture buffer's registers on the free clock are clocked about 50 ps ahead
of the register that the port delays count from, and a clock gate's clock
pin 82 to 92 ps ahead, because the gate stands above the registers that it
feeds. At FF the visibility capture registers are clocked 25.9 ps after that
reference instead, which is why their hold needed the buffers.

5 What each class needs
=======================

The next table gives, for each class that misses or is thin at 833 ps, what
would close it, cheapest first. None of it was tried in run 010.

====================  ==================================================================================
Class                 What it would need
====================  ==================================================================================
Rest, scatter loop    A flow run at 833 ps. The netlist of this layout was built for 1000 ps, and
(-127.11, -58.62)     synthesis builds products and sums to the clock that it is given. For 833 ps
                      (run 010e) it gives 67,659 cells (65,063 for 1000 ps), 22,770.4 um2 (22,537.4)
                      and 10,369 SLVT cells (6,155), and its estimate of the layout misses the clock by
                      25 ps, where the 1000 ps netlist was estimated 24 ps short and closed at +39.9 ps
                      after repair (run 008). Should the layout still miss, the gather partial product
                      can take a pipeline stage, which adds a cycle to the gather latency that the
                      accumulate and hand-over controls follow, or a weight cut in three instead of
                      two (more partial registers, shallower products). The scatter add can be spread
                      over ages 4 and 5 with the sum at age 6, since section 4.4 of the specification
                      leaves the sum two cycles before its earliest reader, so one cycle would remain.
                      The scatter pipeline model must pass again with it.
Tile inputs,          The ready reaches a clock gate's enable and the output registers' loads. A plain
visibility ready      register on the ready would take each beat twice, because the output register
(-78.33, -64.49)      must load in the cycle of the handshake. In order of cost: a layout run at 833 ps
                      whose hold repair stays within setup, since the hold buffers exceed the miss;
                      loads kept as multiplexers at the registers instead of a clock gate, which
                      takes back most of the gate's 82 to 92 ps of early clock (the unload's own
                      registers miss by at most 9.59 ps on the tile side, but the visibility output
                      register by 56.63 ps); an output stage that registers the ready and takes the
                      outputs from two registers through a multiplexer with a registered select, which
                      costs one buffer entry, about a multiplexer's delay of the output share (+172.38
                      ps tile, +69.47 ps visibility) and the rule that outputs come straight from a
                      flop (specification, section 9); a ready that runs one cycle ahead, which is a
                      change of the interface specification and of the chip's DMA and distribution
                      network; or an external delay of at most 321 ps at the tile inputs.
Visibility inputs     A layout run at 833 ps, as above, since six hold buffers take 206.2 ps of the
(-70.68, -69.94)      260.1 ps data path. The capture registers clocked at the reference arrival at
                      both corners would give back about 50 ps of setup and about 26 ps of hold at FF.
                      Otherwise a register on ``vis_in_valid`` and ``vis_in_data`` at the pins takes
                      out the multiplexer and the buffer state logic (51.0 and 150.1 ps). It adds a
                      cycle of latency and a third buffer entry of 96 bits, because the registered
                      ready then answers one beat later, and leaves the pin protocol as it is. The
                      budget alternative is an external delay of at most 479 ps at the visibility
                      inputs, ``vis_out_ready`` among them.
Clock gates           Nothing at 833 ps. The unit gate enable from the core reset keeps +31.03 ps and
(+31.03)              should be watched in the layout run.
Crossbar, bank        Nothing.
read, crossings     
Tile and              Nothing.
visibility outputs,
register port,      
scan, resets        
====================  ==================================================================================

6 Constraints
=============

``constraints/mce_1200_func.sdc`` differs from ``constraints/mce_func.sdc``
in the period and the two crossing bounds, which the specification (section
5.3) sets to one core period. The clock uncertainty, derates, drivers, loads
and port delays stay, as the speed grade's limits file requires. The scan
ports keep the tile ports' 400 ps in functional use.

The reset bound stays at 500 ps. It is the figure that the chip top repeats
(integration notes, section 7), not a share of the period, and it still
lies inside the 833 ps period. Were it half a period (417 ps), ``rst_n``
would miss by about 3 ps at run 010b's +80.12 ps.

Two files outside this study still name 1000 ps. The shift mode's
constraints (``constraints/mce_shift.sdc``), which the grade's sign-off
configuration also reads, bound the crossings to 1000 ps and say that this
is one core period. The grade's design description (``design_1200.json``)
names ``constraints/mce_func.sdc`` as the flow's constraints, which run 010a
notes.

7 What was not run
==================

No layout was made at 833 ps, so the cures of section 5 are estimates from
this layout's paths and run 010e's netlist. Run 010a ran the timing groups
alone, not power, IR drop or the other checks that the faster clock changes.
The hold figures at 833 ps were read from this layout only, and a layout run
at 833 ps will place and repair hold anew.
