# Timing model of the final layout at one corner

set corner $::env(VIEWS_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Constraints for the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The chip adds its own source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name sunshine_dfa_$corner $::env(VIEWS_LIB)
