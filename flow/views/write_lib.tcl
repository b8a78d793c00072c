# Timing view at one corner

# Load this corner alone, so that no arc takes another corner's delays
if {![llength $::env(VIEWS_LIBS)]} {
  error "no libraries given"
}
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_LIB_SDC)

set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEWS_OUT)/${level}_$corner.lib
puts "lib: wrote $::env(VIEWS_OUT)/${level}_$corner.lib"
