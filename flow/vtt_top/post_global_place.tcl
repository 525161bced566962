source $::env(TOP_DIR)/scan_stitch.tcl
source $::env(TOP_DIR)/pin_repeaters.tcl

# BANK INPUT DRIVERS
# With BANK_INPUT_DRIVER set, each driven input of the correlation banks gets a driver of that cell beside its pin
# (flow/lib/antenna_cells.tcl), which the detailed placement after this step legalizes. Only the pins' nets are held:
# with the drivers held as well, the repair at global route stopped on a net that feeds the drivers of the same pin
# of both banks, which it could not buffer ahead of them (RSZ-3006, run top-grt-20).
if {[info exists ::env(BANK_INPUT_DRIVER)] && $::env(BANK_INPUT_DRIVER) ne ""} {
  source $::env(FLOW_LIB)/antenna_cells.tcl
  puts "antenna: [vtt_bank_input_drivers RM_IHPSG13_1P_512x64_c2_bm_bist $::env(BANK_INPUT_DRIVER) \
    $::env(BANK_INPUT_DRIVER_KEEPOUT) bank_driver 0] correlation bank inputs with a $::env(BANK_INPUT_DRIVER) of their own"
}
source $::env(TOP_DIR)/port_buffers.tcl
puts "port buffers: [vtt_buffer_output_ports [ord::get_db_block] sg13g2_buf_4] output ports buffered"
