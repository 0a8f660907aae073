# Worst slacks of a routed layout in one mode at one corner, on its extracted parasitics

set corner $::env(REPORT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Slacks in ps: setup WNS and TNS, hold WNS and TNS
set figures [list [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
set channel [open $::env(REPORT_OUT) w]
puts $channel [join [lmap figure $figures {format %.2f $figure}] " "]
close $channel
report_worst_slack -max
report_worst_slack -min
