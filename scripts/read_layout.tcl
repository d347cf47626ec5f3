# ============================================================================
# read_layout.tcl  Layout, libraries and parasitics for the checks
# ============================================================================

source [file join [file dirname [info script]] gate_library.tcl]

proc read_layout {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  read_def $::env(CHECK_LAYOUT_DEF)
  return [ord::get_db_block]
}

# Cell libraries of one corner, the clock gates' without their conditional
# output arcs (gate_library.tcl), so that the registers behind the open
# spare gates are clocked as every other. Each session writes its copies in
# a folder of its own and removes them once read.
proc read_libraries {libraries} {
  file mkdir build/checks
  set folder build/checks/liberty_[pid]
  foreach library $libraries {
    read_liberty [open_gate_library $library $folder]
  }
  file delete -force $folder
}

# Libraries, constraints and parasitics at the slow corner. Clocks are
# propagated only through a built tree, since the placed design's unbuffered
# clock nets give latencies that mean nothing. The port delays of the
# constraints count from the mean clock arrival once the tree stands.
proc read_timing {block} {
  read_libraries $::env(SLOW_LIBS)
  set ::clock_tree_built [clock_tree_built $block $::env(CORE_CLOCK_PORT)]
  read_sdc $::env(CHECK_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set ::clock_note "propagated through the built tree"
  } else {
    set ::clock_note "ideal, no tree built"
  }
  puts "clocks: $::clock_note"

  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set ::parasitics_note "read from $::env(CHECK_SPEF)"
  } elseif {[routed $block]} {
    # The timer sees extracted wires only once they are read back as SPEF.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    file mkdir build/checks
    set spef build/checks/extracted_[pid].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    set ::parasitics_note "extracted from the routed wires"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set ::parasitics_note "estimated from placement"
  }
  puts "parasitics: $::parasitics_note"
}

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# A built tree puts buffers or inverters between the clock port and every
# one of its sinks.
proc clock_tree_built {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  set loads 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {![regexp {^(BUF|INV|CLKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  expr {$loads > 0}
}
