# Constraints of one mode as the timer reads them on the final layout

set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(VIEWS_SPEF)]
}

# The port budgets take a reference register of the built tree, close to the
# mean clock arrival at every corner.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_sdc -digits 4 $::env(VIEWS_OUT)
