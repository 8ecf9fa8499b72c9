source $::env(FLOW_LIB)/scan_stitch.tcl
source $::env(FLOW_LIB)/spares.tcl
