# ============================================================================
# timing_classes.tcl  Worst setup or hold endpoints by path class
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

# A record with a hole in it is worse than none, so every problem stops the
# run with its reason.
proc refuse {text} {
  puts "FAIL $text"
  puts "TIMING CLASSES FAIL"
  exit 1
}

set record {}
proc note {text} {
  lappend ::record $text
}

set corner $::env(TIMING_CORNER)
switch -- $corner {
  slow { set delay max; set check setup }
  fast { set delay min; set check hold }
  default { refuse "TIMING_CORNER is '$corner', not slow or fast" }
}
set table_file $::env(TIMING_CLASSES)
set record_file $::env(TIMING_RECORD)
set bank ""

# ----------------------------------------------------------------------------
# Class table
# ----------------------------------------------------------------------------

set selector_sizes {any {1 1} cells {2 4} pins {3 3} master_pins {3 3} ports {2 2} clocks {2 2}}

proc check_selector {line selector} {
  set kind [lindex $selector 0]
  if {![dict exists $::selector_sizes $kind]} {
    refuse "$::table_file line $line: unknown selector '$kind'"
  }
  lassign [dict get $::selector_sizes $kind] least most
  set size [llength $selector]
  if {$size < $least || $size > $most || ($kind eq "cells" && $size == 3)} {
    refuse "$::table_file line $line: selector '$selector' has the wrong number of words"
  }
  if {$kind eq "cells" && $size == 4} {
    lassign $selector - - low high
    if {![string is integer -strict $low] || ![string is integer -strict $high]} {
      refuse "$::table_file line $line: index bounds of '$selector' are no integers"
    }
  }
  foreach pattern [lrange $selector 1 end] {
    if {[catch {regexp -- [string map {%BANK% 0} $pattern] ""}]} {
      refuse "$::table_file line $line: '$pattern' is no regular expression"
    }
  }
}

if {![file readable $table_file]} {
  refuse "class table $table_file cannot be read"
}
set classes {}
set scan_input ""
set handle [open $table_file]
set number 0
while {[gets $handle text] >= 0} {
  incr number
  set text [string trim $text]
  if {$text eq "" || [string index $text 0] eq "#"} continue
  if {![string is list $text]} {
    refuse "$table_file line $number: not a Tcl list"
  }
  set keyword [lindex $text 0]
  if {$keyword ni {class scan_input} && [llength $classes] == 0} {
    refuse "$table_file line $number: '$keyword' before the first class"
  }
  switch -- $keyword {
    class {
      if {[llength $text] != 3} {
        refuse "$table_file line $number: a class line is 'class NAME TITLE'"
      }
      lassign $text - name title
      if {[dict exists $classes $name]} {
        refuse "$table_file line $number: class $name given twice"
      }
      dict set classes $name [dict create title $title steps {} bank {}]
      set class $name
    }
    step {
      if {[llength $text] != 4} {
        refuse "$table_file line $number: a step line is 'step NAME FROM TO'"
      }
      lassign $text - step from to
      check_selector $number $from
      check_selector $number $to
      set steps [dict get $classes $class steps]
      dict lappend steps $step [list $from $to $number]
      dict set classes $class steps $steps
    }
    bank {
      if {[llength $text] != 4} {
        refuse "$table_file line $number: a bank line is 'bank MACRO FIRST LAST'"
      }
      lassign $text - macro first last
      check_selector $number $macro
      if {[lindex $macro 0] ne "cells" || [llength $macro] != 2} {
        refuse "$table_file line $number: the bank macro selector is 'cells NAME'"
      }
      dict set classes $class bank [list $macro $first $last $number]
    }
    scan_input {
      if {[llength $text] != 2 || [catch {regexp -- [lindex $text 1] ""}]} {
        refuse "$table_file line $number: a scan input line is 'scan_input PIN'"
      }
      set scan_input [lindex $text 1]
    }
    default {
      refuse "$table_file line $number: unknown keyword '$keyword'"
    }
  }
}
close $handle

if {[dict size $classes] == 0} {
  refuse "$table_file holds no class"
}
set bank_lines [llength [lsearch -all -not -exact [lmap class [dict values $classes] { dict get $class bank }] ""]]
if {$bank_lines > 1} {
  refuse "$table_file has $bank_lines classes with a bank line, and one bank is timed at a time"
}
dict for {name class} $classes {
  if {[dict size [dict get $class steps]] == 0} {
    refuse "class $name has no step"
  }
  set bank [dict get $class bank]
  set placeholder [string match *%BANK%* [dict get $class steps]]
  if {$placeholder && $bank eq ""} {
    refuse "class $name uses %BANK% without a bank line"
  }
  if {$bank ne ""} {
    foreach step [lrange $bank 1 2] {
      if {![dict exists $class steps $step]} {
        refuse "class $name: the bank line names step $step, which the class lacks"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Layout and libraries
# ----------------------------------------------------------------------------

if {![file readable $::env(CHECK_LAYOUT_DEF)]} {
  refuse "layout $::env(CHECK_LAYOUT_DEF) cannot be read"
}
set block [read_layout]
# The spare flops sit behind clock gates held open, so the libraries are
# read without the gates' conditional arcs (gate_library.tcl).
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
read_libraries $libraries
if {[get_cells -quiet *] eq ""} {
  refuse "$::env(CHECK_LAYOUT_DEF) holds no instance"
}

# ----------------------------------------------------------------------------
# Selectors
# ----------------------------------------------------------------------------

# Registers and macros, and the clock gates, which all_registers leaves out.
set candidates {}
foreach cell [concat [all_registers -cells] [get_cells -quiet -filter "ref_name =~ $::env(CLOCK_GATE_PATTERN)" *]] {
  dict set candidates [get_full_name $cell] [list $cell [get_property $cell ref_name]]
}
set port_objects {}
foreach port [get_ports *] {
  dict set port_objects [get_full_name $port] $port
}

# A selector resolves to the names it matches (for membership) and the
# objects it names (for -from and -to). Clocks resolve only once the
# constraints are read.
proc resolve {selector bank} {
  set selector [string map [list %BANK% $bank] $selector]
  if {[info exists ::resolved($selector)]} {
    return $::resolved($selector)
  }
  set names {}
  set objects {}
  switch -- [lindex $selector 0] {
    any {
      return [set ::resolved($selector) {}]
    }
    cells {
      lassign $selector - pattern low high
      dict for {name entry} $::candidates {
        if {![regexp -- $pattern $name -> index]} continue
        if {$low ne "" && ($index eq "" || $index < $low || $index > $high)} continue
        dict set names $name 1
        lappend objects [lindex $entry 0]
      }
    }
    pins - master_pins {
      lassign $selector kind pattern pin_pattern
      set cells {}
      dict for {name entry} $::candidates {
        lassign $entry cell master
        if {[regexp -- $pattern [expr {$kind eq "pins" ? $name : $master}]]} {
          lappend cells $cell
        }
      }
      if {[llength $cells] > 0} {
        foreach pin [get_pins -of_objects $cells] {
          if {[regexp -- $pin_pattern [get_property $pin lib_pin_name]]} {
            dict set names [get_full_name $pin] 1
            lappend objects $pin
          }
        }
      }
    }
    ports {
      dict for {name port} $::port_objects {
        if {[regexp -- [lindex $selector 1] $name]} {
          dict set names $name 1
          lappend objects $port
        }
      }
    }
    clocks {
      set clock [get_clocks -quiet [lindex $selector 1]]
      if {[llength $clock] == 1} {
        dict set names [get_name $clock] 1
        set objects $clock
      }
    }
  }
  if {[llength $objects] == 0} {
    return -code error "selector '$selector' matches nothing in the layout"
  }
  return [set ::resolved($selector) [list $names $objects]]
}

# Every selector but the clocks must match before timing starts. A %BANK%
# selector is tried against every bank.
dict for {name class} $classes {
  set selectors {}
  dict for {step pairs} [dict get $class steps] {
    foreach pair $pairs {
      lassign $pair from to line
      foreach selector [list $from $to] {
        lappend selectors [list $step $line $selector]
      }
    }
  }
  set bank [dict get $class bank]
  if {$bank ne ""} {
    lappend selectors [list bank [lindex $bank 3] [lindex $bank 0]]
  }
  foreach entry $selectors {
    lassign $entry step line selector
    if {[lindex $selector 0] eq "clocks"} continue
    if {[catch {resolve $selector {\d+}} message]} {
      refuse "class $name, step $step ($table_file line $line): $message"
    }
  }
}
puts "class table: [dict size $classes] classes, every selector matches"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Parasitics go in ahead of the constraints, because the port delays count
# from the register nearest the mean clock arrival, which is picked while the
# constraints are read.
set spef_variable [expr {$corner eq "slow" ? "TIMING_SPEF_SLOW" : "TIMING_SPEF_FAST"}]
set spef [expr {[info exists ::env($spef_variable)] ? $::env($spef_variable) : ""}]
if {$spef ne ""} {
  if {![file readable $spef]} {
    refuse "$spef_variable names $spef, which cannot be read"
  }
  set parasitics_note "read from $spef ($spef_variable)"
} elseif {[routed $block]} {
  # Extraction alone leaves the timer on pin loads only, with no wire, so the
  # result goes through a SPEF that the timer reads back.
  set spef [file rootname $record_file].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  set parasitics_note "extracted from the routed wires with the platform's rcx_patterns.rules into $spef, no SPEF given"
} else {
  refuse "no SPEF in $spef_variable and no routed wires in $::env(CHECK_LAYOUT_DEF) to extract"
}
if {[catch {read_spef $spef} message]} {
  refuse "$spef cannot be read as SPEF: $message"
}
puts "parasitics: $parasitics_note"

set ::clock_tree_built [clock_tree_built $block $::env(CORE_CLOCK_PORT)]
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clock_note "propagated through the built tree"
} else {
  set clock_note "ideal, no tree built"
}
puts "clocks: $clock_note"

# A SPEF of another layout leaves most drivers without parasitics.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  refuse "parasitic annotation report not understood: [string trim $annotation]"
}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    incr nets
  }
}
set parasitics_note "$parasitics_note, $unannotated unannotated drivers against $nets signal nets"
if {$unannotated > 0.02 * $nets} {
  refuse "$spef leaves $unannotated drivers unannotated against $nets signal nets, so it does not fit the layout"
}

dict for {name class} $classes {
  dict for {step pairs} [dict get $class steps] {
    foreach pair $pairs {
      lassign $pair from to line
      foreach selector [list $from $to] {
        if {[lindex $selector 0] eq "clocks" && [catch {resolve $selector {}} message]} {
          refuse "class $name, step $step ($table_file line $line): $message"
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Paths and classes
# ----------------------------------------------------------------------------

# Paths of a pair of selectors, worst first. A path object lives only until
# the next search, so callers take what they need from it at once.
proc find_paths {from to bank path_delay count per_endpoint {limits {}}} {
  set options [list -path_delay $path_delay -group_path_count $count -endpoint_path_count $per_endpoint \
    -unique_paths_to_endpoint {*}$limits]
  foreach {option selector} [list -from $from -to $to] {
    set objects [lindex [resolve $selector $bank] 1]
    if {[llength $objects] > 0} {
      lappend options $option $objects
    }
  }
  set ranked [lmap path [find_timing_paths {*}$options] { list [get_property $path slack] $path }]
  lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }
}

proc path_ends {path} {
  set ends {}
  foreach side {start end} property {startpoint endpoint} {
    set pin [get_property $path $property]
    set clock [get_property $path ${property}_clock]
    dict set ends ${side}_pin [get_full_name $pin]
    dict set ends ${side}_clock [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
    if {[$pin is_top_level_port]} {
      dict set ends ${side}_port [get_full_name $pin]
      dict set ends ${side}_cell ""
      dict set ends ${side}_lib_pin ""
    } else {
      dict set ends ${side}_port ""
      dict set ends ${side}_cell [get_full_name [$pin instance]]
      dict set ends ${side}_lib_pin [get_property $pin lib_pin_name]
    }
  }
  return $ends
}

proc matches {selector bank ends side} {
  if {[lindex $selector 0] eq "any"} {
    return 1
  }
  set names [lindex [resolve $selector $bank] 0]
  switch -- [lindex $selector 0] {
    cells {
      if {$side eq "end" && $::scan_input ne "" && [regexp -- $::scan_input [dict get $ends end_lib_pin]]} {
        return 0
      }
      set key [dict get $ends ${side}_cell]
    }
    pins - master_pins { set key [dict get $ends ${side}_pin] }
    ports { set key [dict get $ends ${side}_port] }
    clocks { set key [dict get $ends ${side}_clock] }
  }
  expr {$key ne "" && [dict exists $names $key]}
}

# The class and step of a path: the first in table order that matches.
proc classify {path} {
  set ends [path_ends $path]
  dict for {name class} $::classes {
    dict for {step pairs} [dict get $class steps] {
      foreach pair $pairs {
        lassign $pair from to
        if {[matches $from $::bank $ends start] && [matches $to $::bank $ends end]} {
          return [list $name $step]
        }
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Path report
# ----------------------------------------------------------------------------

# Figures of the timing report of one path. Every line that the record uses
# must be found, and the slack must agree with the path's own.
proc read_report {path} {
  sta::redirect_string_begin
  sta::report_path_end $path
  set text [sta::redirect_string_end]

  set number {-?[0-9]+(?:\.[0-9]+)?}
  set figures [dict create launch_latency "" capture_latency "" external 0.0 bound "" uncertainty 0.0 \
    pessimism 0.0 library 0.0 start_time ""]
  set section launch
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)\s*(.*)$} $line -> name rest]} {
      dict set figures startpoint [string trim "$name $rest"]
    } elseif {[regexp {^Endpoint: (\S+)\s*(.*)$} $line -> name rest]} {
      dict set figures endpoint [string trim "$name $rest"]
    } elseif {[regexp "^\\s*($number)\\s+data arrival time" $line -> time]} {
      if {$section eq "launch"} {
        dict set figures arrival $time
        set section capture
      }
    } elseif {[regexp "^\\s*($number)\\s+data required time" $line -> time]} {
      if {![dict exists $figures required]} {
        dict set figures required $time
      }
    } elseif {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)" $line -> slack state]} {
      dict set figures slack $slack
      dict set figures state $state
    } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(.*)$" $line -> increment time description]} {
      switch -regexp -- $description {
        {^clock network delay} { dict set figures ${section}_latency $increment }
        {input external delay} { dict set figures external $increment; dict set figures start_time $time }
        {output external delay} { dict set figures external [expr {-$increment}] }
        {^(max|min)_delay} { dict set figures bound $increment }
        {^clock uncertainty} { dict set figures uncertainty $increment }
        {^clock reconvergence pessimism} { dict set figures pessimism $increment }
        {^library (setup|hold) time} { dict set figures library $increment }
        {^[v^] } {
          if {$section eq "launch" && [dict get $figures start_time] eq ""} {
            dict set figures start_time $time
          }
          if {$section eq "launch" && [regexp {^[v^] (\S+)} $description -> pin]
              && ![dict exists $figures pins $pin]} {
            dict set figures pins $pin $time
          }
        }
      }
    }
  }
  foreach key {startpoint endpoint arrival required slack start_time} {
    if {![dict exists $figures $key] || [dict get $figures $key] eq ""} {
      refuse "the report of the path to [get_full_name [get_property $path endpoint]] has no $key line:\n$text"
    }
  }
  if {abs([dict get $figures slack] - [get_property $path slack]) > 0.01} {
    refuse "the report of the path to [get_full_name [get_property $path endpoint]] gives slack\
      [dict get $figures slack], the path [get_property $path slack]"
  }
  return $figures
}

# Stages of a path from its points: the launch stage up to the first point,
# then a cell delay at every driver pin and a wire delay at every load pin.
# The points count from the clock edge even where the report ignores clock
# latency, so they are shifted onto the report's times at the first point (a
# port's point is at its external delay, ahead of the port's own line).
proc stages {path figures} {
  set stages {}
  set points [get_property $path points]
  set first_pin [get_property [lindex $points 0] pin]
  set first_name [get_full_name $first_pin]
  if {[$first_pin is_top_level_port]} {
    set first_time [dict get $figures start_time]
  } elseif {[dict exists $figures pins $first_name]} {
    set first_time [dict get $figures pins $first_name]
  } else {
    refuse "the report of the path to [get_full_name [get_property $path endpoint]] has no line for $first_name"
  }
  set offset [expr {[get_property [lindex $points 0] arrival] - $first_time}]
  set previous [dict get $figures start_time]
  set first 1
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [expr {[get_property $point arrival] - $offset}]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {$first || [$pin is_driver]} {
      if {[$pin is_top_level_port]} {
        lappend stages [list launch $step [get_full_name $pin] "input port"]
      } else {
        set cell [$pin instance]
        lappend stages [list [expr {$first ? "launch" : "cell"}] $step [get_full_name $cell] \
          [get_property $cell ref_name]]
      }
    } else {
      set net [$pin net]
      set net_name [expr {$net eq "" || $net eq "NULL" ? [get_full_name $pin] : [get_full_name $net]}]
      lappend stages [list wire $step $net_name [get_full_name $pin]]
    }
    set first 0
  }
  list $stages $previous
}

proc ps {value} {
  format %.1f $value
}

proc count {number word} {
  expr {$number == 1 ? "1 $word" : "$number ${word}s"}
}

# Cells and data path delay of a path, for a one-line summary.
proc outline {path} {
  set figures [read_report $path]
  lassign [stages $path $figures] stages -
  set cells [llength [lsearch -all -exact -index 0 $stages cell]]
  list $cells [expr {[dict get $figures arrival] - [dict get $figures start_time]}]
}

proc describe {path} {
  global check
  set figures [read_report $path]
  set ends [path_ends $path]
  lassign [stages $path $figures] stages last_arrival
  if {abs($last_arrival - [dict get $figures arrival]) > 0.01} {
    refuse "the points of the path to [dict get $ends end_pin] end at $last_arrival ps, the report at\
      [dict get $figures arrival] ps"
  }

  set data [expr {[dict get $figures arrival] - [dict get $figures start_time]}]
  set launch 0.0
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set longest_wire {wire 0.0 - -}
  foreach stage $stages {
    lassign $stage kind delay name detail
    switch -- $kind {
      launch { set launch $delay }
      cell { incr cells; set cell_delay [expr {$cell_delay + $delay}] }
      wire {
        set wire_delay [expr {$wire_delay + $delay}]
        if {$delay > [lindex $longest_wire 1]} {
          set longest_wire $stage
        }
      }
    }
  }
  set chain {}
  foreach stage $stages {
    lassign $stage kind delay name detail
    if {$kind eq "cell"} {
      lappend chain "$name ($detail) [ps $delay]"
    }
  }
  set main {}
  foreach stage [lrange [lsort -real -decreasing -index 1 $stages] 0 3] {
    lassign $stage kind delay name detail
    switch -- $kind {
      launch { lappend main "$name ($detail, launch) [ps $delay]" }
      cell { lappend main "$name ($detail) [ps $delay]" }
      wire { lappend main "wire $name into $detail [ps $delay]" }
    }
  }

  # What limits the margin: for setup the largest part of the cycle that the
  # path spends, for hold the largest of skew, hold time and uncertainty that
  # the data path must outlast. A second part is named where it comes to a
  # third of the first.
  set launch_latency [dict get $figures launch_latency]
  set capture_latency [dict get $figures capture_latency]
  set skew 0.0
  if {$launch_latency ne "" && $capture_latency ne ""} {
    set skew [expr {$capture_latency - $launch_latency + [dict get $figures pessimism]}]
  }
  set external [dict get $figures external]
  set bound [dict get $figures bound]
  if {$check eq "setup"} {
    set parts [list \
      [list $cell_delay "logic depth, [count $cells cell] taking [ps $cell_delay] ps of a [ps $data] ps data path"] \
      [list $wire_delay "wire, [ps $wire_delay] ps in all, the longest [ps [lindex $longest_wire 1]] ps on\
        [lindex $longest_wire 2] into [lindex $longest_wire 3]"] \
      [list [expr {-$skew}] "clock skew, the capture clock [ps [expr {-$skew}]] ps ahead of the launch clock"]]
    if {[dict get $ends start_port] ne "" && $bound ne ""} {
      lappend parts [list [dict get $figures start_time] "the start at [ps [dict get $figures start_time]] ps,\
        since the input delay counts from its reference register's clock arrival"]
    } elseif {[dict get $ends start_port] ne ""} {
      lappend parts [list $external "the input budget, [ps $external] ps of external delay"]
    } elseif {[[[sta::sta_to_db_inst [get_cells [dict get $ends start_cell]]] getMaster] isBlock]} {
      lappend parts [list $launch "the macro's clock-to-output, [ps $launch] ps of a [ps $data] ps data path"]
    } else {
      lappend parts [list $launch "the launch register's clock-to-output, [ps $launch] ps"]
    }
    if {[dict get $ends end_port] ne ""} {
      lappend parts [list $external "the output budget, [ps $external] ps of external delay"]
    }
    set parts [lsort -real -decreasing -index 0 $parts]
    set limit [lindex $parts 0 1]
    if {[lindex $parts 1 0] > 0 && [lindex $parts 1 0] >= [lindex $parts 0 0] / 3.0} {
      append limit ", then [lindex $parts 1 1]"
    }
    if {$bound ne ""} {
      set limit "the max-delay bound of [ps $bound] ps with clock latency ignored, spent mostly on $limit"
    }
  } else {
    set hold [dict get $figures library]
    set end_cell [dict get $ends end_cell]
    if {$end_cell eq ""} {
      set owner "output's"
    } elseif {[[[sta::sta_to_db_inst [get_cells $end_cell]] getMaster] isBlock]} {
      set owner "macro's"
    } elseif {[string match $::env(CLOCK_GATE_PATTERN) [get_property [get_cells $end_cell] ref_name]]} {
      set owner "clock gate's"
    } else {
      set owner "register's"
    }
    set parts [list \
      [list $skew "clock skew, the capture clock [ps $skew] ps after the launch clock"] \
      [list $hold "the $owner hold time of [ps $hold] ps"] \
      [list [dict get $figures uncertainty] "the hold uncertainty of [ps [dict get $figures uncertainty]] ps"]]
    set parts [lsort -real -decreasing -index 0 $parts]
    set against [lindex $parts 0 1]
    if {[lindex $parts 1 0] > 0 && [lindex $parts 1 0] >= [lindex $parts 0 0] / 3.0} {
      append against " and [lindex $parts 1 1]"
    }
    if {[dict get $ends start_port] ne ""} {
      set limit "the input's [ps $external] ps minimum delay and a [ps $data] ps path from the port, against $against"
    } else {
      set limit "a [ps $data] ps data path of [count $cells cell] after the launch, against $against"
    }
  }

  set clocks [list]
  foreach side {launch capture} {
    set latency [dict get $figures ${side}_latency]
    lappend clocks [expr {$latency eq "" ? "$side latency ignored" : "$side [ps $latency] ps"}]
  }
  set start_clock [expr {[dict get $ends start_clock] eq "" ? "no clock" : [dict get $ends start_clock]}]
  set end_clock [expr {[dict get $ends end_clock] eq "" ? "no clock" : [dict get $ends end_clock]}]
  if {$bound ne ""} {
    lappend clocks "[dict get $figures bound] ps bound"
  }

  list \
    "  start     [dict get $figures startpoint]" \
    "  end       [dict get $ends end_pin] ($end_clock)" \
    "  clocks    $start_clock to $end_clock, [join $clocks {, }], skew [ps $skew] ps" \
    "  path      arrival [ps [dict get $figures arrival]] ps, required [ps [dict get $figures required]] ps, data path [ps $data] ps: launch [ps $launch], [count $cells cell] [ps $cell_delay], wires [ps $wire_delay]" \
    "  main      [join $main {; }]" \
    "  cells     [expr {[llength $chain] ? [join $chain {, }] : "none"}]" \
    "  limit     $limit"
}

# ----------------------------------------------------------------------------
# Worst path of each step
# ----------------------------------------------------------------------------

set path_limit 1000
set per_endpoint 3

proc take {path} {
  dict create slack [get_property $path slack] endpoint [get_full_name [get_property $path endpoint]] \
    startpoint [get_full_name [get_property $path startpoint]] lines [describe $path]
}

# The worst path of a pair of selectors that classify puts in the step. A
# search is capped at path_limit paths in each path group, and groups are
# mixed in its answer, so paths are read in slack windows that stay under
# the cap. Each window is then whole (or narrower than 1 ps), and the first
# path of the step in it is the worst. The search ends at a slack above that
# of a path already found.
proc worst_of_pair {name step from to found} {
  global bank delay path_limit per_endpoint
  set floor_limit {}
  set width 50.0
  while {1} {
    set first [find_paths $from $to $bank $delay 1 1 $floor_limit]
    if {[llength $first] == 0} {
      return $found
    }
    set floor [get_property [lindex $first 0] slack]
    if {$floor_limit ne "" && $floor < [lindex $floor_limit 1] - 0.01} {
      refuse "class $name, step $step: the search for paths above [lindex $floor_limit 1] ps returned one at $floor ps"
    }
    if {$found ne "" && $floor >= [dict get $found slack]} {
      return $found
    }
    set ceiling [expr {$floor + $width}]
    set paths [find_paths $from $to $bank $delay $path_limit $per_endpoint \
      [list -slack_min [expr {$floor - 0.001}] -slack_max $ceiling]]
    if {[llength $paths] >= $path_limit && $width > 1.0} {
      set width [expr {$width / 4}]
      continue
    }
    foreach path $paths {
      if {$found ne "" && [get_property $path slack] >= [dict get $found slack]} {
        return $found
      }
      set owner [classify $path]
      if {$owner eq [list $name $step]} {
        return [take $path]
      }
      dict incr ::owners [expr {$owner eq "" ? "no class" : [join $owner /]}]
    }
    set floor_limit [list -slack_min [expr {$ceiling - 0.001}]]
    set width [expr {$width * 4}]
  }
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

proc centre {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set dbu [$::block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc centroid {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    lassign [centre $cell] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The lane registers at one end of a step's paths for one bank, without the
# scan hops into them.
proc lane_registers {class step bank side} {
  set cells {}
  foreach pair [dict get $::classes $class steps $step] {
    lassign $pair from to
    foreach path [find_paths $from $to $bank max 2000 16] {
      set pin [get_property $path [expr {$side eq "start" ? "startpoint" : "endpoint"}]]
      if {[$pin is_top_level_port]} continue
      if {$side eq "end" && $::scan_input ne "" && [regexp -- $::scan_input [get_property $pin lib_pin_name]]} continue
      dict set cells [get_full_name [$pin instance]] [$pin instance]
    }
  }
  dict values $cells
}

# The bank class is timed for every bank, and its row in the record is the
# bank with the least slack at this corner, since a nearer bank can be
# slower than the farthest one. The farthest bank is the one whose read runs
# farthest: from the macro out to the lane registers at the starts of step
# FIRST and back from those at the ends of step LAST, each leg measured to
# the registers' mean centre.
set bank_class ""
set bank_rows {}
set bank_results {}
dict for {name class} $classes {
  if {[dict get $class bank] eq ""} continue
  set bank_class $name
  lassign [dict get $class bank] macro_selector first last
  foreach macro [lindex [resolve $macro_selector {\d+}] 1] {
    regexp -- [lindex $macro_selector 1] [get_full_name $macro] -> number
    if {$number eq ""} {
      refuse "class $name: the bank selector captures no bank number from [get_full_name $macro]"
    }
    set starts [lane_registers $name $first $number start]
    set ends [lane_registers $name $last $number end]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
      refuse "class $name: bank $number has no path on step [expr {[llength $starts] ? $last : $first}]"
    }
    set macro_centre [centre $macro]
    set out [distance $macro_centre [centroid $starts]]
    set back [distance $macro_centre [centroid $ends]]

    set bank $number
    set steps {}
    set bank_worst ""
    dict for {step pairs} [dict get $class steps] {
      set found ""
      foreach pair $pairs {
        lassign $pair from to
        set found [worst_of_pair $name $step $from $to $found]
      }
      if {$found eq "" && $check eq "setup"} {
        refuse "class $name, bank $number, step $step: no setup path, so the read does not take one cycle a step"
      }
      if {$found ne "" && ($bank_worst eq "" || [dict get $found slack] < $bank_worst)} {
        set bank_worst [dict get $found slack]
      }
      dict set steps $step $found
    }
    dict set bank_results $number $steps
    lappend bank_rows [list $number $macro_centre $out $back [llength $starts] [llength $ends] $bank_worst]
  }
}

set bank ""
set bank_notes {}
if {$bank_class ne ""} {
  set bank_rows [lsort -integer -index 0 $bank_rows]
  set by_distance [lsort -real -decreasing -index 0 \
    [lmap row $bank_rows { list [expr {[lindex $row 2] + [lindex $row 3]}] $row }]]
  lassign [lindex $by_distance 0 1] far_bank far_centre far_out far_back far_starts far_ends far_worst
  set far_note [format "bank %s, %.1f um out and back: %.1f um to its %d lane request registers, %.1f um from its\
    %d lane data registers, worst %s slack %s" $far_bank [expr {$far_out + $far_back}] $far_out $far_starts \
    $far_back $far_ends $check [expr {$far_worst eq "" ? "none" : [format "%.2f ps" $far_worst]}]]
  if {[llength $by_distance] > 1} {
    append far_note [format " (next: bank %s, %.1f um)" [lindex $by_distance 1 1 0] [lindex $by_distance 1 0]]
  }
  set timed [lsearch -all -inline -not -exact -index 6 $bank_rows ""]
  if {[llength $timed] == 0} {
    refuse "class $bank_class: no bank has a $check path"
  }
  lassign [lindex [lsort -real -index 6 $timed] 0] bank - least_out least_back - - least_worst
  set least_note [format "bank %s, %.1f um out and back, worst %s slack %.2f ps of the %d banks, the class's row" \
    $bank [expr {$least_out + $least_back}] $check $least_worst [llength $bank_rows]]
  puts "farthest bank: $far_note"
  puts "least-slack bank: $least_note"
  set bank_notes [list "far bank     $far_note" "least bank   $least_note"]
}

# A setup step without a path is an error. A hold step may have none, where
# its paths are cut for hold.
set results {}
dict for {name class} $classes {
  if {$name eq $bank_class} {
    dict set results $name [dict get $bank_results $bank]
    continue
  }
  dict for {step pairs} [dict get $class steps] {
    set found ""
    set owners {}
    foreach pair $pairs {
      lassign $pair from to
      set found [worst_of_pair $name $step $from $to $found]
    }
    if {$found eq ""} {
      if {$check eq "setup"} {
        set taken [lmap {owner count} [lsort -stride 2 -index 1 -integer -decreasing $owners] { list $owner $count }]
        refuse "class $name, step $step: no setup path of its selectors belongs to it\
          ([expr {[llength $taken] ? "paths taken by [join [lrange $taken 0 2] {, }]" : "no timed path"}])"
      }
      puts "hold: class $name, step $step has no hold path"
    } else {
      puts [format "%s %s: %.2f ps at %s" $name $step [dict get $found slack] [dict get $found endpoint]]
    }
    dict set results $name $step $found
  }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set title [expr {$check eq "setup" ? "Setup at the slow corner (SS)" : "Hold at the fast corner (FF)"}]
note "# [string repeat - 76]"
note "# $title"
note "# [string repeat - 76]"
note ""
note "script       scripts/timing_classes.tcl in OpenROAD [ord::openroad_version]"
note "layout       $::env(CHECK_LAYOUT_DEF)"
note "libraries    [expr {$corner eq "slow" ? "SLOW_LIBS" : "FAST_LIBS"}], [llength $libraries] files"
note "constraints  $::env(CHECK_SDC)"
note "clocks       $clock_note"
note "parasitics   $parasitics_note"
note "classes      $table_file"
foreach line $bank_notes {
  note $line
}
note ""

# Worst endpoints overall
set overall [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1]
set overall [lrange [lsort -real -index 0 [lmap path $overall { list [get_property $path slack] $path }]] 0 9]
note "Worst $check endpoints overall"
note ""
note [format "%10s  %-28s  %s" "slack (ps)" "class, step" endpoint]
foreach entry $overall {
  lassign $entry slack path
  note [format "%10.2f  %-28s  %s" $slack [join [classify $path] {, }] [get_full_name [get_property $path endpoint]]]
}
note ""

# Summary
note "Worst $check slack by class"
note ""
note [format "%-14s %10s  %-15s  %s" class "slack (ps)" step endpoint]
set worst {}
dict for {name steps} $results {
  set class_worst ""
  dict for {step found} $steps {
    if {$found ne "" && ($class_worst eq "" || [dict get $found slack] < [dict get [lindex $class_worst 1] slack])} {
      set class_worst [list $step $found]
    }
  }
  dict set worst $name $class_worst
  if {$class_worst eq ""} {
    note [format "%-14s %10s  %-15s  %s" $name none - "no $check path in the class"]
  } else {
    lassign $class_worst step found
    note [format "%-14s %10.2f  %-15s  %s" $name [dict get $found slack] $step [dict get $found endpoint]]
  }
}
note ""

# Bank class by bank
if {$bank_class ne ""} {
  set step_names [dict keys [dict get $classes $bank_class steps]]
  set columns [concat [list bank "x (um)" "y (um)" "read (um)"] $step_names [list worst]]
  set widths [concat {4 8 8 9} [lmap step $step_names { expr {max(10, [string length $step])} }] {10}]
  if {$check eq "setup"} {
    lappend columns cycles
    lappend widths 6
  }
  set layout [join [lmap width $widths { string cat %${width}s }] "  "]
  note "[string totitle $check] slack of class $bank_class by bank (ps)"
  note ""
  note [format $layout {*}$columns]
  foreach row $bank_rows {
    lassign $row number macro_centre out back - - bank_worst
    set found_steps [dict get $bank_results $number]
    set cells [list $number [format %.2f [lindex $macro_centre 0]] [format %.2f [lindex $macro_centre 1]] \
      [format %.1f [expr {$out + $back}]]]
    foreach step $step_names {
      set found [dict get $found_steps $step]
      lappend cells [if {$found eq ""} { string cat none } else { format %.2f [dict get $found slack] }]
    }
    lappend cells [if {$bank_worst eq ""} { string cat none } else { format %.2f $bank_worst }]
    if {$check eq "setup"} {
      lappend cells [llength [lsearch -all -not -exact [dict values $found_steps] ""]]
    }
    note [format $layout {*}$cells]
  }
  note ""
}

# Ports by name, with the bits of a bus together. Clock and supply ports are
# left out, and a port held by case analysis has no path.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set port_groups {}
set late_ports {}
foreach port [get_ports *] {
  if {[dict exists $clock_ports [get_full_name $port]]} continue
  if {[[$block findBTerm [get_full_name $port]] getSigType] in {POWER GROUND}} continue
  regsub {\[\d+\]$} [get_full_name $port] {} group
  dict lappend port_groups $group $port
}
note "Worst $check slack by port"
note ""
note [format "%-14s %10s  %5s  %10s  %s" port "slack (ps)" cells "path (ps)" "register at the far end"]
foreach group [lsort [dict keys $port_groups]] {
  set ports [dict get $port_groups $group]
  set option [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  set ranked [lmap path [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    list [get_property $path slack] $path
  }]
  if {[llength $ranked] == 0} {
    note [format "%-14s %10s  %5s  %10s  %s" $group none - - "no $check path"]
    continue
  }
  lassign [lindex [lsort -real -index 0 $ranked] 0] slack path
  lassign [outline $path] cells data
  set far [get_full_name [get_property $path [expr {$option eq "-from" ? "endpoint" : "startpoint"}]]]
  note [format "%-14s %10.2f  %5d  %10.1f  %s" $group $slack $cells $data $far]
  if {$slack < 0} {
    lappend late_ports $group $slack [describe $path]
  }
}
note ""
foreach {group slack lines} $late_ports {
  note [format "== port %s: %.2f ps (VIOLATED)" $group $slack]
  foreach line $lines {
    note $line
  }
  note ""
}

# Endpoints below zero slack, by the class of each one's worst path and by
# register
set late_counts {}
set late_sums {}
set late_registers {}
set late_register_worst {}
foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$slack >= 0} continue
  set owner [classify $path]
  set owner [expr {$owner eq "" ? "no class" : [lindex $owner 0]}]
  dict incr late_counts $owner
  dict set late_sums $owner [expr {[dict exists $late_sums $owner] ? [dict get $late_sums $owner] + $slack : $slack}]

  # Registers by name without their indices and cell suffix
  set end [get_property $path endpoint]
  set register [expr {[$end is_top_level_port] ? [get_full_name $end] : [get_full_name [$end instance]]}]
  regsub {\$_.*$} $register {} register
  regsub -all {\[\d+\]} $register {[]} register
  dict incr late_registers $register
  if {![dict exists $late_register_worst $register] || $slack < [lindex [dict get $late_register_worst $register] 0]} {
    dict set late_register_worst $register [list $slack $owner]
  }
}
note "Endpoints with negative $check slack by class"
note ""
note [format "%-14s %9s  %14s" class endpoints "sum (ps)"]
set late_classes [dict keys $classes]
if {[dict exists $late_counts "no class"]} {
  lappend late_classes "no class"
}
foreach name $late_classes {
  if {[dict exists $late_counts $name]} {
    note [format "%-14s %9d  %14.1f" $name [dict get $late_counts $name] [dict get $late_sums $name]]
  } else {
    note [format "%-14s %9d  %14.1f" $name 0 0.0]
  }
}
note ""
note "Endpoints with negative $check slack by register"
note ""
note [format "%9s  %10s  %-14s  %s" endpoints "worst (ps)" class register]
foreach register [lsort [dict keys $late_registers]] {
  lassign [dict get $late_register_worst $register] slack owner
  note [format "%9d  %10.2f  %-14s  %s" [dict get $late_registers $register] $slack $owner $register]
}
note ""

# Classes
dict for {name class_worst} $worst {
  note "== $name: [dict get $classes $name title]"
  if {$class_worst eq ""} {
    note "  no $check path in any step, since none of its paths is timed for $check"
  } else {
    lassign $class_worst step found
    note [format "  worst     %.2f ps (%s), step %s" [dict get $found slack] \
      [expr {[dict get $found slack] < 0 ? "VIOLATED" : "MET"}] $step]
    foreach line [dict get $found lines] {
      note $line
    }
  }
  dict for {step found} [dict get $results $name] {
    if {$found eq ""} {
      note [format "  step      %-15s %10s  no %s path" $step - $check]
    } else {
      note [format "  step      %-15s %10.2f  %s from %s" $step [dict get $found slack] \
        [dict get $found endpoint] [dict get $found startpoint]]
      if {$step ne [lindex $class_worst 0]} {
        foreach line [dict get $found lines] {
          note "  $line"
        }
      }
    }
  }
  note ""
}

set handle [open $record_file w]
puts $handle [join $record \n]
close $handle
puts "record: $record_file"
puts "TIMING CLASSES DONE"
