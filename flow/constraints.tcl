# ============================================================================
# constraints.tcl  Layout constraints with ideal input edges for hold
# ============================================================================

# A chip top may drive an input faster than the specified buffer, so the
# stages from the clock tree on time data inputs with an ideal edge for hold
# and with the buffer for setup. The SDC's driver line is replaced where it
# stands in a copy, so the clock ports keep the buffer and the clock arrivals
# that the port delays count from stay those of sign-off.
#
# A session must read only the copy, because a driver that the SDC itself
# has set stays on the hold side when the copy is read after it.
proc write_layout_sdc {copy} {
  set sdc_file [open $::env(FLOW_SDC)]
  set lines [split [read $sdc_file] "\n"]
  close $sdc_file

  set at [lsearch -all -regexp $lines {^set_driving_cell }]
  if {[llength $at] != 1 || ![regexp -- {-lib_cell (\S+) -pin (\S+) \[all_inputs\]$} \
        [lindex $lines $at] -> cell pin]} {
    error "constraints: expected one set_driving_cell line on all inputs in $::env(FLOW_SDC)"
  }

  set clock_ports [list $::env(CORE_CLOCK_PORT) $::env(REGISTER_CLOCK_PORT)]
  set lines [lreplace $lines $at $at \
    "set_driving_cell -lib_cell $cell -pin $pin \[get_ports {$clock_ports}\]" \
    "set_driving_cell -max -lib_cell $cell -pin $pin \[all_inputs -no_clocks\]" \
    "set_input_transition -min 0 \[all_inputs -no_clocks\]"]

  set copy_file [open $copy w]
  puts $copy_file "# Written by flow/constraints.tcl from $::env(FLOW_SDC), with ideal input edges for hold."
  puts $copy_file [join $lines "\n"]
  close $copy_file
  return $copy
}

# Hold uncertainty of the SDC
proc sdc_hold_uncertainty {} {
  set sdc_file [open $::env(FLOW_SDC)]
  set lines [split [read $sdc_file] "\n"]
  close $sdc_file

  set found [lsearch -all -inline -regexp $lines {^set_clock_uncertainty -hold }]
  if {[llength $found] != 1 || ![regexp -- {^set_clock_uncertainty -hold (\S+) \[all_clocks\]$} \
        [lindex $found 0] -> uncertainty] || ![string is double -strict $uncertainty]} {
    error "constraints: expected one set_clock_uncertainty -hold line on all clocks in $::env(FLOW_SDC)"
  }
  return $uncertainty
}
