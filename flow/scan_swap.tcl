# Scan flops and clock gate test enables

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: scan_en drives nothing"
}

# Constant for the scan inputs
# One tie cell holds every SI low until the chains are stitched, which
# replaces all of these connections.
set tie_name [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block [$db findMaster $tie_name] scan_tie_low]
set scan_low [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $scan_low

# Flop swap
# Each DFFHQN becomes the SDFH of the same drive and threshold, under the
# same name, so that constraints and equivalence still find it.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend others "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_low
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# Clock gate test enables
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  if {$old ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
  }
}

puts "Scan swap: $swapped flops now SDFH, [llength $gates] clock gates enabled by scan_en"
if {[llength $others] > 0} {
  puts "Scan swap: [llength $others] flops have no scan twin: [lrange $others 0 9]"
}
