.. ============================================================================
.. 005-port-buffers.rst  Port buffers and the scan enable tree
.. ============================================================================

===========================================
005 Port buffers and the scan enable tree
===========================================

The layout of run 004 was built again with a buffer of its own at each of the
11 ports that still met logic after repair (BUFx2 in SLVT, kept from later
repair) and a last ``repair_design -case_ports`` with a 10% slew margin. The
full sign-off took 24 minutes. The port check passed, and with it every check
but one on the layout.

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 27 pins over; worst rebuffer224/A 0.4006 ns (at most 0.32)

The slew misses were unchanged. ``-case_ports`` buffers only the net of the
port itself, and the slow pins lie two levels down the scan enable tree,
where an INVx1 drives nine INVx4. Case analysis holds the whole tree
constant, so design repair sees no slew there at all, while sign-off checks
it. The route stage now lifts the case analysis on ``scan_en`` for one more
design repair at global route and then reads the constraints again. That
repair found and mended the one net:

    [INFO RSZ-0034] Found 1 slew violations.

The next table compares the figures of runs 004 and 005.

=====================  ==========  ==========
Figure                 Run 004     Run 005
=====================  ==========  ==========
Setup slack (ps)       +38.1       +35.9
Hold slack (ps)        +4.1        +3.5
Clock skew (ps)        30.2        28.8
Port register skew     13.2        11.6
Slew misses (SS)       27          27
Ports without buffer   9           0
Cell area (um2)        12,324      12,312
=====================  ==========  ==========

The two open items of run 004 (the unread inputs and the crossing entry)
were still open in this run. They were settled in the sign-off configuration
after it (the unread fraction bits are listed, and the crossing entry that
matched nothing was dropped), so ``signoff/pending`` is empty for the next
run.
