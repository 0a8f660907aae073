# Parasitics of the final layout at one corner, extracted as in the final report

read_db $::env(VIEWS_ODB)
source $::env(SET_RC_TCL)

define_process_corner -ext_model_index $::env(VIEWS_RC_MODEL) $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
