# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The final report's SPEF, read for each corner, since ASAP7 has one set of extraction rules. A cell of
# another Vt has the same pins, so the parasitics stay valid after the swaps.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "ECO before: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# VT SWAPS
# Each cell on a path under the margin takes the SLVT flavour of its own master, so that no wire changes.
# The clock tree is not on the data path and keeps its cells, and a dont_touch cell (a spare) keeps its own.
set margin $::env(ECO_SETUP_MARGIN)
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1]
  if {![llength $paths]} break

  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch]} continue
      if {![regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL faster]} continue
      set faster_master [[ord::get_db] findMaster $faster]
      if {$faster_master eq "NULL"} continue
      $inst swapMaster $faster_master
      incr changed
    }
  }
  incr swapped $changed
  utl::info FLW 965 "Round $round: [llength $paths] endpoints under $margin ps, $changed cells to SLVT."
  if {!$changed} break
}

# SLEW
# A pin over its slew limit gets its net's driver in SLVT too. The violators come from the report, the only
# way that STA lists them.
for {set round 1} {$round <= 4} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set violations [sta::max_slew_violation_count]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      lappend drivers [get_cells -of_objects $driver]
    }
  }
  set changed 0
  foreach cell [lsort -unique $drivers] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} continue
    if {![regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL faster]} continue
    set faster_master [[ord::get_db] findMaster $faster]
    if {$faster_master eq "NULL"} continue
    $inst swapMaster $faster_master
    incr changed
  }
  incr swapped $changed
  utl::info FLW 966 "Slew round $round: $violations pins over the limit, $changed drivers to SLVT."
  if {!$changed} break
}
utl::info FLW 967 "[sta::max_slew_violation_count] pins over the slew limit after the swaps."

puts "ECO after: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, $swapped cells to SLVT"

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
