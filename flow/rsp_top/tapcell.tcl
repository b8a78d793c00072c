# Rows and keep-outs

# Cut the rows under every macro and its halo, so that no cell lands in a keep-out.
# The x halo is widened to half the SRAM column gap, which clears that gap of rows and keeps
# it for the eastern banks' buses.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {max($halo_x, $::env(PROFILE_COLUMN_GAP) / 2.0)}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
