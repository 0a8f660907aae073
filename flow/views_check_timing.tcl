# Read-back of the netlist, parasitics and timing models

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design sunshine_dfa
puts "netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

foreach spef $::env(VIEWS_SPEFS) {
  read_spef $spef
  puts "parasitics: $spef"
  report_parasitic_annotation
}

foreach model $::env(VIEWS_LIBS) {
  read_liberty $model
  set library [file rootname [file tail $model]]
  set cell [lindex [get_lib_cells $library/sunshine_dfa] 0]
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [string map {" " _} [$arcs role]]
  }
  puts "model: $library, [llength [get_lib_pins -of_objects $cell]] pins, arcs $roles"
}
