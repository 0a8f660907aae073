# Port slacks of the final layout at one corner, for the read-back of its timing model

set corner $::env(VIEWS_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Constraints as the model was written. The tree is left unmarked, so that the
# port delays count from the clock pins, as they do at the model's pins.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set table [open $::env(VIEWS_SLACKS) w]
set written 0
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} continue
  incr written
  puts $table [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $table

# Mean clock arrival at the registers, from which the port budgets count
set ::clock_tree_built 1
foreach clock [all_clocks] {
  puts [format "layout: %s, %s reaches its registers %.1f ps after its pin on average" $corner [get_name $clock] \
    [mean_clock_arrival [get_name $clock]]]
}

# Chip-level wrapper that holds the model, port for port
set buses {}
set directions {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set bit {}
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict lappend buses $name {*}$bit
  dict set directions $name [string tolower [$port getIoType]]
}
set wrapper [open $::env(VIEWS_WRAPPER) w]
puts $wrapper "module sunshine_dfa_chip ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $wrapper "  [dict get $directions $name] $range$name;"
}
puts $wrapper "  sunshine_dfa u_slice ([join [lmap name [dict keys $buses] { string cat . $name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "layout: $corner, slacks of $written ports, wrapper with [dict size $buses] ports and buses"
