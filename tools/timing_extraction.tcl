# Extraction for the timer

# Extract with a rules file and hand the result to the timer
# The router's extraction reaches its timer only with -for_timing, an option that
# OpenROAD lacks, so the layout's scripts call it through this procedure.
proc ::extract_for_timing {rules args} {
  extract_parasitics -for_timing -ext_model_file $rules {*}$args
}
