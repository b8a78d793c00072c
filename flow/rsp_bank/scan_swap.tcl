# Bank scan swap
source $::env(REPOSITORY_DIR)/flow/scan/swap.tcl
