# After detailed routing the trunk's special wiring becomes a regular wire of ordinary nets, which extraction reads.
set ::trunk_form regular
source $::env(BLOCK_TRUNK_TCL)
