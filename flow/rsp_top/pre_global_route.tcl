# Before global routing

source [file join [file dirname [info script]] bank_antennas.tcl]

# Repair global routes against sign-off's maximum RC
# Repeaters put in here split a long net along its route, where the routed repair can
# only add a buffer beside the driver.
source [file join [file dirname [info script]] repair_limits.tcl]
