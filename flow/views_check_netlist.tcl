# Read-back of the netlist with its parasitics and the models' pins

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design sunshine_dfa
set faults {}
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
puts "netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength $ports] ports"

# Every driver with a load has its parasitics in each corner's file. Unused
# outputs, such as a carry or a memory's spare bits, have no wire to extract.
foreach spef $::env(VIEWS_SPEFS) {
  read_spef $spef
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing 0
  set unused 0
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr missing
    } else {
      incr unused
    }
  }
  puts "netlist: [file tail $spef], $missing loaded drivers unannotated, $unused unused outputs"
  if {$missing} { lappend faults "[file tail $spef] lacks the parasitics of $missing loaded drivers" }
}

# Cells that the kit bans
if {[info exists ::env(VIEWS_BANNED)]} {
  set source [open $::env(VIEWS_BANNED)]
  set banned [lsearch -all -inline -not [split [read $source] \n] {}]
  close $source
  if {![llength $banned]} { lappend faults "the banned-cell list $::env(VIEWS_BANNED) is empty" }
  set used {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $banned} { dict incr used $master }
  }
  puts "netlist: [tcl::mathop::+ 0 {*}[dict values $used]] instances of [llength $banned] banned cells: $used"
  if {[dict size $used]} { lappend faults "banned cells in use: [dict keys $used]" }
}

# Models: pins as the netlist's ports, and the arcs of each
foreach model $::env(VIEWS_LIBS) {
  read_liberty $model
  set library [file rootname [file tail $model]]
  set cell [lindex [get_lib_cells $library/sunshine_dfa] 0]
  set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [string map {" " _} [$arcs role]]
  }
  puts "model: $library, [llength $pins] pins, arcs $roles"
  if {$pins ne $ports} { lappend faults "$library pins differ from the netlist's ports" }
}

foreach fault $faults { puts "netlist: FAIL $fault" }
if {[llength $faults]} { error "netlist views disagree in [llength $faults] places" }
