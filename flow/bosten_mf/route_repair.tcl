# PARTITION PIN SLEW
# A band net to a south-pair pin that starts 30 um aside can take M6 and M7 over the partition, 120 um of
# wire for 30, and then reaches the pin at 330 ps against a limit of 213. The flow's repair buffers such a
# net but the new route climbs over the partition again. A partition input over its limit here gets a
# buffer of its own two rows below the pin, so that the pin sees only that buffer's few microns, and the net
# ahead of it is repaired once it has a route. That repair can send another net over the partition, so the
# rounds go on until no pin is over, four at most, and again after the hold buffers.
set block [ord::get_db_block]
set ::row_height [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
set ::pin_buffers {}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set names {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

# A partition input whose driver stands north of the pin is reached over the partition or from the channel
# beyond it. Global routing can still read such a pin under its limit while the detailed route lands over it
# (u_part1/req_row[23], 123 ps against 91 ps at FF, driven from the channel), so it is buffered too.
proc pins_driven_from_north {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "mf_partition"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [lindex [[$other getInst] getLocation] 1] > $y} {
          lappend names [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  return $names
}

# One round: buffers for the partition pins over their limit or driven from the north, routed, then the nets
# ahead of them repaired
proc buffer_partition_pins {} {
  set block [ord::get_db_block]
  global_route -start_incremental
  estimate_parasitics -global_routing
  set added {}
  foreach name [lsort -unique [concat [slew_violators] [pins_driven_from_north]]] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input" || $name in $::pin_buffers} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "mf_partition"} continue
    lappend ::pin_buffers $name
    lappend added $name
    set number [llength $::pin_buffers]
    insert_buffer -buffer_cell $::env(PIN_BUFFER_CELL) -load_pins $pin -buffer_name partition_pin_buffer_$number \
      -net_name partition_pin_net_$number

    # The new buffer drives the pin's net now
    regexp {^(.*)/([^/]+)$} $name -> instance port
    set iterm [[$block findInst $instance] findITerm $port]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x [expr {$y - 2 * $::row_height}]
  }
  detailed_placement
  global_route -end_incremental
  if {![llength $added]} {
    return 0
  }
  utl::info FLW 963 "[llength $added] partition pins over their limit or driven from the north get a buffer of their own:\
    [join $added {, }]."

  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  detailed_placement
  global_route -end_incremental
  return [llength $added]
}

for {set round 1} {$round <= 4 && [buffer_partition_pins]} {incr round} {}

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

# The hold buffers move nets too, so the partition pins are looked at again.
for {set round 1} {$round <= 4 && [buffer_partition_pins]} {incr round} {}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
utl::info FLW 964 "[sta::max_slew_violation_count] pins over their slew limit after the repair at global route."
puts $report
