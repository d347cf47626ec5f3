# ============================================================================
# eco.tcl  Pin changes of the ECO on the base
# ============================================================================

set build $::env(ECO_FLOW_BUILD)
file mkdir $build

read_db $::env(ECO_START)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Names in the database escape the brackets of the RTL's names.
proc db_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc net_name {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  return [$net getName]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set rows {}
set table [open $::env(ECO_TABLE)]
foreach line [split [read $table] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4} {
    error "eco: table line '$line' does not hold instance, pin, old net and new net"
  }
  lappend rows $line
}
close $table
puts "eco: [llength $rows] rows in $::env(ECO_TABLE)"

# ----------------------------------------------------------------------------
# Old nets
# ----------------------------------------------------------------------------

# Every row is checked before any pin moves, so that a table that does not
# fit the database leaves it as it was.
set failures 0
set moves {}
foreach row $rows {
  lassign $row instance pin old new
  set inst [$block findInst [db_name $instance]]
  if {$inst eq "NULL"} {
    puts "eco: FAIL no instance $instance"
    incr failures
    continue
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    puts "eco: FAIL no pin $instance/$pin"
    incr failures
    continue
  }
  if {[net_name $term] ne $old} {
    puts "eco: FAIL $instance/$pin is on [net_name $term], the table says $old"
    incr failures
    continue
  }
  if {$new ne "-" && [$block findNet [db_name $new]] eq "NULL" && ![string match {clip_*} $new]
      && ![string match {version_*} $new] && ![string match {unload_order_*} $new]} {
    puts "eco: FAIL new net $new of $instance/$pin is neither in the database nor named as a new net"
    incr failures
    continue
  }
  lappend moves [list $inst $term $old $new]
}
if {$failures > 0} {
  error "eco: $failures rows do not fit the database"
}

# ----------------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------------

# dont_touch stays off the edited cells and nets only for the move. The
# router may not refuse a net of the change.
set touched [dict create]
set created 0
foreach move $moves {
  lassign $move inst term old new
  $inst setDoNotTouch 0
  if {$old ne "-"} {
    set net [$block findNet [db_name $old]]
    $net setDoNotTouch 0
    dict set touched $old $net
    $term disconnect
  }
  set net [$block findNet [db_name $new]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $new]
    $net setSigType SIGNAL
    incr created
  }
  $net setDoNotTouch 0
  $term connect $net
  dict set touched $new $net
}
puts "eco: [llength $moves] pins moved, $created nets created, [dict size $touched] nets touched"

# Tie nets and spares left unused keep dont_touch, as the base has it.
set used [dict create]
foreach move $moves {
  dict set used [[lindex $move 0] getName] 1
}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [dict exists $used $name]} {
    continue
  }
  if {[regexp {_flop_[0-9]+$} $name]} {
    continue
  }
  $inst setDoNotTouch 1
  incr kept
}
foreach net [$block getNets] {
  if {[regexp {^spare_.*_(one|zero)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: dont_touch set again on $kept unused spare cells and the tie nets"

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------

set touched_file [open $build/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $touched_file $name
}
close $touched_file

write_db $build/1_edit.odb
write_def $build/1_edit.def
