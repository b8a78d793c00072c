# Estimate RC for each corner

# Apply each corner's fitted values to the session's corner of that name
# A session that loads one corner alone names it in STAGE_CORNER.
source $::env(LAYER_RC_FILE)
set rc_corners [lmap rc_scene [sta::corners] { $rc_scene name }]
dict for {rc_corner rc_commands} $rc_values {
  if {$rc_corner in $rc_corners} {
    set rc_target [list -corner $rc_corner]
  } elseif {$rc_corners eq "default" && [info exists ::env(STAGE_CORNER)] && $::env(STAGE_CORNER) eq $rc_corner} {
    set rc_target {}
  } else {
    continue
  }
  foreach rc_command $rc_commands {
    {*}$rc_command {*}$rc_target
  }
  puts "set_rc: $rc_corner values applied"
}

# Set the cuts for every corner too
# Extraction takes its cut resistance from these, and the technology's values hold at every corner.
foreach rc_command [dict get $rc_values slow] {
  if {[lindex $rc_command 1] eq "-via"} {
    {*}$rc_command
  }
}
