# Rows and keep-outs

# The kit has no tap or end-cap cells. Rows are cut around each SRAM with a
# 4 um keep-out, so that no cell blocks the SRAM's pins or supply straps.
cut_rows -halo_width_x 4 -halo_width_y 4

# Place the spare cell groups
source $::env(REPOSITORY_DIR)/flow/spare/place.tcl
