source $::env(FLOW_LIB)/scan_stitch.tcl
source $::env(BLOCK_DIR)/north_buffers.tcl
source $::env(FLOW_LIB)/spares.tcl
