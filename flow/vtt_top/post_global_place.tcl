source $::env(TOP_DIR)/scan_stitch.tcl
source $::env(TOP_DIR)/pin_repeaters.tcl
