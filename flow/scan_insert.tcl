# ============================================================================
# scan_insert.tcl  Flops swapped for scan flops, gates opened by scan_en
# ============================================================================

set build $::env(FLOW_BUILD)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_db $build/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every flop is a DFFHQN, which synthesis leaves as the only register cell.
# Its twin SDFH has the same D, CLK and QN, and adds SE and SI. The new flop
# takes the old one's name, and SI stays open until the chains are stitched
# after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} continue
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "scan_insert: no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The unit gates of the RTL already take scan_en on SE. Gates that synthesis
# inferred have SE tied low, so they would stop the shift clock: they are
# moved to scan_en, and a tie cell left driving nothing is removed.
set opened 0
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr opened
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
puts "scan: $opened inferred clock gates moved to $::env(SCAN_ENABLE_PORT)"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Full scan: no register is left outside the chains.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match $::env(CLOCK_GATE_PATTERN) [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential]} {
    error "scan_insert: [$inst getName] ([$master getName]) is a register without scan"
  }
}
puts "scan: $scan_flops scan flops"

global_connect

write_db $build/3_scan_insert.odb
write_def $build/3_scan_insert.def
