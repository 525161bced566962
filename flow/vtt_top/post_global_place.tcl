source $::env(TOP_DIR)/scan_stitch.tcl
source $::env(TOP_DIR)/pin_repeaters.tcl
source $::env(TOP_DIR)/port_buffers.tcl
puts "port buffers: [vtt_buffer_output_ports [ord::get_db_block] sg13g2_buf_4] output ports buffered"
