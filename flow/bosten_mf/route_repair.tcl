# LAST HOLD ENDPOINTS
# The flow's hold repair leaves a few endpoints behind (RSZ-0064), such as the top's reset synchronizer in
# mode shift. Each endpoint under a third of the margin gets a buffer of its own ahead of its pin, one a
# round. A new buffer's nets have no route yet and count as ideal wires, which can only delay the data less.
global_route -start_incremental
estimate_parasitics -global_routing
set floor [expr {$::env(HOLD_SLACK_MARGIN) / 3.0}]
set ::hold_buffers 0
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $floor -group_path_count 100 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  if {![llength $pins]} break
  # insert_buffer crashes when it names the buffer itself, so each gets a name here.
  foreach pin $pins {
    incr ::hold_buffers
    insert_buffer -buffer_cell $::env(HOLD_BUFFER_CELL) -load_pins $pin -buffer_name hold_last_$::hold_buffers \
      -net_name hold_last_net_$::hold_buffers
  }
  estimate_parasitics -global_routing
  utl::info FLW 962 "Round $round: a hold buffer ahead of [llength $pins] endpoints."
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
