# ============================================================================
# gate_library.tcl  Cell libraries without the clock gates' conditional arcs
# ============================================================================

# An ASAP7 clock gate has a falling-only arc from CLK to GCLK whose condition
# holds while ENA or SE is 1, and OpenROAD then disables the gate's
# unconditional arc, so no rising edge reaches the registers behind a gate
# whose enable or test input is held at 1. The shift constraints hold SE at
# 1 through test_mode, and the spare clock gates have ENA on their cluster's
# TIEHI in both modes (block specification, section 13), so the sessions
# that time the clock tree or count clocked registers read copies of the
# cell libraries without the conditional arcs of the gates' outputs. With
# ENA and SE free, the unconditional arc is the one that the timer uses
# anyway, so the copy changes no other gate's timing. The layout tool's
# timer, which writes the models, passes both edges.
proc open_gate_library {path folder} {
  set channel [open $path rb]
  set text [read $channel]
  close $channel
  if {[file extension $path] eq ".gz"} {
    set text [zlib gunzip $text]
  }
  set text [encoding convertfrom utf-8 $text]
  if {[string first clock_gating_integrated_cell $text] < 0} {
    return $path
  }

  set kept {}
  set depth 0
  set cell_depth -1
  set gate_cell 0
  set pin_depth -1
  set gate_output 0
  set group {}
  set group_depth -1
  set dropped 0
  foreach line [split $text \n] {
    set change [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$group_depth >= 0} {
      lappend group $line
      incr depth $change
      if {$depth == $group_depth} {
        if {[regexp -line {^\s*when\s*:} [join $group \n]]} {
          incr dropped
        } else {
          lappend kept {*}$group
        }
        set group {}
        set group_depth -1
      }
      continue
    }
    if {[regexp {^\s*cell\s*\(} $line]} {
      set cell_depth $depth
      set gate_cell 0
    } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
      set gate_cell 1
    } elseif {[regexp {^\s*pin\s*\(} $line]} {
      set pin_depth $depth
      set gate_output 0
    } elseif {[regexp {^\s*clock_gate_out_pin\s*:\s*true} $line]} {
      set gate_output $gate_cell
    } elseif {$gate_output && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set group [list $line]
      set group_depth $depth
      incr depth $change
      continue
    }
    lappend kept $line
    incr depth $change
    if {$depth <= $pin_depth} {
      set gate_output 0
      set pin_depth -1
    }
    if {$depth <= $cell_depth} {
      set gate_cell 0
      set cell_depth -1
    }
  }
  if {$depth != 0 || $group_depth >= 0} {
    error "$path: unbalanced braces"
  }
  if {$dropped == 0} {
    error "$path: clock gates without a conditional output arc"
  }

  file mkdir $folder
  set copy [file join $folder [file tail [regsub {\.gz$} $path ""]]]
  set channel [open $copy w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "clock gates: $dropped conditional output arcs left out of $copy"
  return $copy
}
