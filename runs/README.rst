.. ============================================================================
.. README.rst  Table of layout and synthesis runs
.. ============================================================================

====
Runs
====

Each run that decided something has a short record in this folder. The next
table lists every run, newest last. Slacks are in ps at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty. Area is the
standard-cell area without macros, in um2. A dash marks a figure that the
stage does not give.

===  =================================  ==================  ===========  ===========  ========  ========  =====  ==========
No.  Run                                Stage reached       WNS (ps)     TNS (ps)     Hold      Overflow  DRC    Area (um2)
===  =================================  ==================  ===========  ===========  ========  ========  =====  ==========
001  LANES trial, 3 lanes               synthesis           -235         -27,881      --        --        --     9,630
001  LANES trial, 4 lanes               synthesis           -182         -40,499      --        --        --     10,180
001  LANES trial, 5 lanes               synthesis           -415         -59,041      --        --        --     14,229
002  First placement, 4 lanes           placement repair    +31.6        0            --        0         --     10,181
===  =================================  ==================  ===========  ===========  ========  ========  =====  ==========
