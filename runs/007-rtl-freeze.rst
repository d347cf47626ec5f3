.. ============================================================================
.. 007-rtl-freeze.rst  Register pairing, hold margin and RTL freeze
.. ============================================================================

===============================================
007 Register pairing, hold margin and RTL freeze
===============================================

Run 006 failed one sign-off item, the rtl check's register pairing in the
gather lanes. Run with ``--only rtl`` on the same RTL, the check gave the
cause in its notes:

    fail registers: 768 of 13782 registers' next states differ from the RTL:
         u_gather.g_lane[0].u_lane.g_part[0].half_sum[0][0] and 767 more
    note: 1200 registers of the RTL have no partner:
          u_gather.g_lane[3].u_lane.g_part[0].partial[2][48] and 1195 more
    note: 1200 registers of the final netlist have no partner:
          u_gather.g_lane[0].u_lane.g_part[0].partial[0][0][0] and 1195 more

The partial products were a two-level array of vectors,
``partial[chunk][half]``. The check names the RTL's registers with the inner
level flattened into the bit index, and synthesis names them with both
levels, so no partial product found its partner and every half sum that they
feed was compared against unpaired inputs. In ``mce_gather_lane`` each weight
half now keeps its own one-dimensional array in a generate block
(``g_half[h].partial[c]``). The logic is the same, and synthesis gives the
same 64,913 cells and the same cell area. The rtl check then passed, and the
pending row was removed.

Hold had ended at +3.9 ps in run 006, from a 10 ps repair margin. The hold
margin of repair after the tree and at global route was raised to 20 ps,
because routing and extraction had taken most of the old margin and the
chip top's flat timing reads a block's hold a few ps worse than the block
alone. The flow's own hold at the end rose from +5.1 ps to +9.9 ps, and cell
area from 12,517 to 12,650 um2.

The flow was run from synthesis (two minutes on 8 threads), then
``make signoff``, which builds the hand-off views, runs the full sign-off
with ``--record`` (21 minutes) and the project's own checks. Sign-off gave
SIGNOFF PASS, with 28 checks passed and 6 not applicable (no frozen
configuration, no antenna rules in the kit, no rebuilt view, no hardened
block, no fault entry, and the record written but not compared).

=====================  ==========  ==========  ==================================
Figure                 Run 006     Run 007     Note
=====================  ==========  ==========  ==================================
Setup slack (ps)       +30.3       +26.0       func, SS
Hold slack (ps)        +3.9        +8.4        func, FF, at ``reg_wdata[17]``
Clock latency (ps)     332         314         clk, SS, mean at the registers
Clock skew (ps)        31.9        33.9
Port register skew     15.4        18.6        ps from the mean, limit 50
Router violations      0           0
DRC violations         0           0           100 of 496 windows
Cell area (um2)        12,517      12,650      no fill or taps
Power (mW)             85.7        85.3        TT, workload, macros 67.9
IR drop                0.84%       0.83%       VDD, limit 2.5%
rtl check              fail        pass
=====================  ==========  ==========  ==================================

The project's own checks ran on the routed netlist and layout of the same
run (``make check-own``), and each refused its bad input.

=====================  ====================================================
Check                  Result
=====================  ====================================================
Scan shift             8 chains shift their own length and content
Four-state reset       every control output known from reset release on
Idle ratio             7.78% of full load (2.471 / 31.742 mW), limit 15%
SLVT share             8.71% of 80,243 cells, limit 25%
Utilization            57.39% of the core at the end, 51.74% at the start
Bank clocks            every macro within 36.7 ps of its registers, limit 50
Bank read path         4 cycles, farthest bank 13 at +590.3 ps, least bank 5
                       at +585.8 ps
=====================  ====================================================

The clock check measures the mean insertion delay of ``clk`` as 223 ps on
OpenROAD's own extraction without derates, where sign-off reads 314 ps. The
bank clock check compares a macro with its own registers on one extraction,
so the difference does not enter it, but the two latencies are not the same
measure and only sign-off's is quoted as the block's.

RTL freeze was declared on this RTL, and the outline was fixed at the
figures of section 11 of the block specification (core 296.568 x 149.040 um,
die 300.888 x 153.360 um, 46,144.2 um2). The flow now takes the core size
from CORE_WIDTH and CORE_HEIGHT, and a rebuild with them set gave the same
DEF as the run above.

The mutant check of this run passed with five survivors. Each was applied
by hand to a copy of the RTL and run beside the real RTL through the twelve
bench runs, with every output compared in every cycle, valid or not.

- ``'!request_level' stuck at 1`` in the register port's idle term starts a
  read while an access that a core reset refused still holds its request,
  and answers it with that refusal. A new step of the reset_core run now
  catches it.
- ``u_crossbar.request_staged`` stuck at 1 only holds the crossbar's clock
  gate open. Its enable already covers every cycle in which a crossbar or
  bank register changes, so the extra edges reload the same values. No
  output differed.
- ``tile_access`` stuck at 1 in ``tile_access && tile_request_valid``: a
  tile request is raised only while the tile engine runs, and a load or
  unload ends only after its last request, so the term equals
  ``tile_request_valid``. No output differed.
- Bank 10's ``next_valid`` stuck at 1 reads word 0 whenever no requester
  addresses the bank. A read register is used only in the cycle after its
  requester's own read, before such a read can overwrite it. No output
  differed.
- ``u_subtract.clipped`` inverted changes only bit 48 of ``vis_out_data``
  while ``vis_out_valid`` is low, which the interface specification leaves
  undefined, so it stays a survivor.

Left open: the four survivors above, and the hand-off views, which were
built but which nothing in this project reads back.
