# ============================================================================
# bad_views_shift.sed  Shift model with no arc at scan_out[3]
# ============================================================================

# Applied to build/views/mce_shift_slow.lib, this takes out every timing
# group of scan_out[3], as a timer writes the model when the chain's last
# flop sits behind a held-open clock gate that passes no rising edge. make
# views-check-bad expects a refusal.
/^    pin("scan_out\[3\]") {$/,/^    }$/{
  /^      timing() {$/,/^      }$/d
}
