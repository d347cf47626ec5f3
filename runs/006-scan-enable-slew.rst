.. ============================================================================
.. 006-scan-enable-slew.rst  Scan enable slew and the full sign-off
.. ============================================================================

==========================================
006 Scan enable slew and the full sign-off
==========================================

The flow was run from synthesis, since the RTL had changed (64,895 cells),
with the case analysis on ``scan_en`` lifted for the last design repair at
global route. The full sign-off took 24 minutes, and ``--record`` wrote
``runs/signoff.csv``. Every layout check passed, electrical included.

=====================  ==========  ==========
Figure                 Run 005     Run 006
=====================  ==========  ==========
Setup slack (ps)       +35.9       +30.3
Hold slack (ps)        +3.5        +3.9
Clock latency (ps)     323         332
Clock skew (ps)        28.8        31.9
Port register skew     11.6        15.4
Slew misses (SS)       27          0
Cell area (um2)        12,312      12,517
Power (mW)             85.0        85.7
IR drop                0.73%       0.84%
=====================  ==========  ==========

One check failed, on the new netlist rather than the layout:

    fail registers: 768 of 13782 registers' next states differ from the RTL:
         u_gather.g_lane[0].u_lane.g_part[0].half_sum[0][0] and 767 more

The equivalence check of the same run proves the netlist, so this is the
register pairing of the rtl check on the gather sums, which synthesis or a
[[retimed]] entry must settle. It stands in ``signoff/pending``. The
hand-off views (``make views``) and the layout picture were not run.
