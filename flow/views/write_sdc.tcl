# Constraints resolved on the routed layout

# Load every corner with its extracted wires
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEWS_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_[string toupper $corner])
}

# Read the constraints after the tree, so that each port budget gets its reference pin
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_SOURCE)

write_sdc -digits 6 $::env(VIEWS_SDC)
puts "sdc: wrote $::env(VIEWS_SDC) in mode $::env(SIGNOFF_MODE)"
