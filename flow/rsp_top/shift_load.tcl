# Routed or placed top in shift mode

# Load both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(STAGE_DB)
set_dont_use $::env(DONT_USE_CELLS)

# Read the shift constraints alone, behind the built tree
# The functional constraints leave hold between their asynchronous clocks, at the lockup
# latches and at the reset ports unchecked, which would hide the scan hops there.
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
