# CLOCK SPINE
source $::env(TOP_DIR)/spine_wire.tcl
vtt_spine_release
