.. ============================================================================
.. 004-first-signoff.rst  First routed layout and full sign-off
.. ============================================================================

=====================================
004 First routed layout and sign-off
=====================================

``make final`` took the placement of run 002 through the clock tree, global
route with repair at both corners, detailed route, fillers and the GDS merge.
Global routing had no overflow (13% of the M2 to M7 resources used, M6 the
busiest at 20%), and the router finished with no violations and no antenna
faults. On extracted wires the flow's own timing gave +27.4 ps of setup at
the slow corner and +1.8 ps of hold at the fast one.

The full sign-off (``signoff run signoff/mce.toml -j 8``) took 25 minutes.
Timing, clocks, routing, DRC, LVS, power and IR drop passed, as the next
table shows. Sixteen checks failed only because their open items, written
before there was a layout, no longer covered anything.

=====================  ==========  ==========================================
Figure                 Value       Note
=====================  ==========  ==========================================
Setup slack            +38.1 ps    func, SS
Hold slack             +4.1 ps     func, FF
Clock latency          325 ps      clk, SS, mean at the registers
Clock skew             30.2 ps
Port register skew     13.2 ps     from the mean arrival
Clock pin slew         31.4 ps     TT, limit 60 ps
Router violations      0
DRC violations         0           100 of 496 windows
Cell area              12,324 um2  no fill or taps
Power                  84.9 mW     macros 67.9 mW
IR drop                0.73%       limit 2.5%
=====================  ==========  ==========================================

Three items failed on the layout or the design:

    fail slew/func/SS: 27 pins over; worst rebuffer224/A 0.3927 ns (at most 0.32)
    fail port_buffers: 9 ports meet logic with no buffer or pad between: reg_req,
         reg_rst_n, rst_n, scan_out[6], tile_in_last and 4 more
    fail unread_input: 2 unread inputs not listed under [[allow]]: vis_in_data[32],
         vis_in_data[56]
    fail other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry
         has not taken

The slew misses are all on the scan enable tree. An INVx1 that timing repair
left there drives nine INVx4, and the repair of design rules never looked at
that net again, because case analysis holds it constant. A last
``repair_design -case_ports`` at the clock tree and at global route, with a
10% slew margin, mends it.

The port check wants a buffer or inverter between every switching input and
its logic, and between logic and every output. After repair, eight inputs
(the two resets, ``reg_req`` and the tile and visibility handshakes) and
``scan_out[6]`` still met logic directly. The clock tree stage now gives each
such port a buffer of its own beside the pin, kept from later repair. A BUFx4
in RVT took 61 ps of the 90 ps that the reset bound leaves after the mean
clock arrival, and missed it by 9 ps. A BUFx2 in SLVT meets it.

The unread inputs and the crossing entry are not layout matters. The first
needs the RTL or an [[allow]] entry with its reason, and the second a change
to the crossing list, since sign-off does not search shift mode. Both stay
open in ``signoff/pending``, and the rows that covered nothing were removed.
