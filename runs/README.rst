.. ============================================================================
.. README.rst  Table of layout and synthesis runs
.. ============================================================================

====
Runs
====

Each run that decided something has a short record in this folder. The next
table lists every run, newest last. Slacks are in ps at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, and hold is the
worst of the corners, which is the fast one (FF, 0.77 V, 0 C). From run 004
on the figures are sign-off's, on extracted wires. Area is the
standard-cell area without macros, in um2. A dash marks a figure that the
stage does not give.

===  =================================  ==================  ===========  ===========  ========  ========  =====  ==========
No.  Run                                Stage reached       WNS (ps)     TNS (ps)     Hold      Overflow  DRC    Area (um2)
===  =================================  ==================  ===========  ===========  ========  ========  =====  ==========
001  LANES trial, 3 lanes               synthesis           -235         -27,881      --        --        --     9,630
001  LANES trial, 4 lanes               synthesis           -182         -40,499      --        --        --     10,180
001  LANES trial, 5 lanes               synthesis           -415         -59,041      --        --        --     14,229
002  First placement, 4 lanes           placement repair    +31.6        0            --        0         --     10,181
003  Macros hung on the nearest leaves  clock tree          +27.4        0            +10.0     --        --     --
003  Macros with buffers of their own   clock tree          +27.5        0            +10.0     --        --     --
003  Macros as sinks of their branch    clock tree          +23.2        0            +10.0     --        --     12,229
004  First routed layout                sign-off            +38.1        0            +4.1      0         0      12,324
005  Port buffers                       sign-off            +35.9        0            +3.5      0         0      12,312
006  Scan enable slew, new RTL          sign-off            +30.3        0            +3.9      0         0      12,517
007  Register pairing, hold margin      sign-off            +26.0        0            +8.4      0         0      12,650
008  ECO stage, clean checkout          sign-off            +39.9        0            +17.3     0         0      12,690
009  Release 1.0, clean checkout        release sign-off    +39.9        0            +17.3     0         0      12,690
010  Run 009's layout at 833 ps         sign-off timing     -127.1       -78,640      +17.3     --        --     12,690
011  Release 1.0.1, clean checkout      release sign-off    +34.1        0            +16.1     0         0      12,621
011  Release 1.0.1 layout at 833 ps     sign-off timing     -132.9       -96,680      +16.1     --        --     12,621
012  Flow at 833 ps, 1.0.1 settings     global route        -51.1        -4,662       +6.1      0         --     --
012  Tree aim 50 ps, hold margin 5 ps   sign-off timing     +4.0         0            +9.7      --        --     12,564
012  Both grades on one layout, 833 ps  sign-off            +4.0         0            +9.7      0         0      12,564
012  Both grades on one layout, 1 GHz   sign-off            +68.3        0            +9.7      0         0      12,564
013  Release 1.1 at 1 GHz, clean        release sign-off    +68.3        0            +9.7      0         0      12,564
013  Release 1.1 at 833 ps, clean       release sign-off    +4.0         0            +9.7      0         0      12,564
014  ECO trial, flags at cell centres   ECO stage, 833 ps   -36.4        -36.4        +1.1      --        0      --
014  ECO with link buffers, 1 GHz       sign-off            +67.4        0            +9.7      0         0      12,570
014  ECO with link buffers, 833 ps      sign-off            +2.0         0            +9.7      0         0      12,570
014  Release 1.2 at 1 GHz, clean        release sign-off    +67.4        0            +9.7      0         0      12,570
014  Release 1.2 at 833 ps, clean       release sign-off    +2.0         0            +9.7      0         0      12,570
015  Release 2.0 layout, 1 GHz          sign-off (OPEN)     +71.7        0            +8.2      0         0      12,782
015  Release 2.0 layout, 833 ps         sign-off (OPEN)     +4.1         0            +8.2      0         0      12,782
015  Release 2.0 at 1 GHz, clean        release (OPEN)      +72.0        0            +8.2      0         0      12,782
015  Release 2.0 at 833 ps, clean       release (OPEN)      +4.1         0            +8.2      0         0      12,782
016  Release 2.0.1 trial, 1 GHz         sign-off --release  +71.2        0            +9.0      0         0      12,740
016  Release 2.0.1 trial, 833 ps        sign-off --release  +7.1         0            +9.0      0         0      12,740
016  Release 2.0.1 at 1 GHz, clean      release sign-off    +71.2        0            +9.0      0         0      12,740
016  Release 2.0.1 at 833 ps, clean     release sign-off    +7.1         0            +9.0      0         0      12,740
017  Release 2.1 ECO trial, 1 GHz       sign-off --record   +71.5        0            +9.0      0         0      12,740
017  Release 2.1 ECO trial, 833 ps      sign-off --record   +7.5         0            +9.0      0         0      12,740
017  Release 2.1 ECO at 1 GHz, clean    release sign-off    +71.5        0            +9.0      0         0      12,740
017  Release 2.1 ECO at 833 ps, clean   release sign-off    +7.5         0            +9.0      0         0      12,740
018  ECO trial, second table, 833 ps    sign-off (FAIL)     +11.4        0            +7.9      0         0      12,740
018  Release 2.2 ECO trial, 1 GHz       sign-off --record   +75.0        0            +7.9      0         0      12,740
018  Release 2.2 ECO trial, 833 ps      sign-off --record   +11.1        0            +7.9      0         0      12,740
018  Release 2.0.1 at 1 GHz, 55 ps      release sign-off    +71.2        0            +7.9      0         0      12,740
018  Release 2.0.1 at 833 ps, 55 ps     release sign-off    +7.1         0            +7.9      0         0      12,740
018  Release 2.2 ECO at 1 GHz, clean    release sign-off    +75.0        0            +7.9      0         0      12,740
018  Release 2.2 ECO at 833 ps, clean   release sign-off    +11.1        0            +7.9      0         0      12,740
===  =================================  ==================  ===========  ===========  ========  ========  =====  ==========
