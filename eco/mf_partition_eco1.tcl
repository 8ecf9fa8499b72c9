# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# The same SPEF for both corners, since ASAP7 has one set of extraction rules.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}

proc sta_pin {inst name} {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "[$inst getName] has no pin $name"
}

# Worst setup slack into the F1 register of each sub-bank, the end of the read-modify-write loop
proc loop_slack {prefixes} {
  set block [ord::get_db_block]
  set figures {}
  foreach prefix $prefixes {
    set pins {}
    foreach inst [$block getInsts] {
      if {[string first "$prefix.f1_row\\\[" [$inst getName]] == 0} {
        lappend pins [sta_pin $inst D]
      }
    }
    set path [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    lappend figures [format %.1f [get_property $path slack]]
  }
  return $figures
}

proc timing_line {label prefixes} {
  utl::info FLW 970 "$label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps,\
    loop [join [loop_slack $prefixes] {, }] ps, [sta::max_slew_violation_count] slew violations"
}

# REGISTERS
# Registers keep their RTL names through synthesis and layout, with a suffix for the flop type. Each
# sub-bank is found by its loop_feedback register.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*\.u_subbank\.[a-z0-9_]+(\\\[[0-9]+\\\])?)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
    dict set registers $register $inst
  }
}
set prefixes {}
dict for {register inst} $registers {
  if {[regexp {^(.*\.u_subbank)\.loop_feedback$} $register -> prefix]} {
    lappend prefixes $prefix
  }
}
set prefixes [lsort $prefixes]
if {![llength $prefixes]} {
  error "no sub-bank found"
}

proc register {prefix name {bit ""}} {
  upvar registers registers
  set key [expr {$bit eq "" ? "$prefix.$name" : "$prefix.$name\\\[$bit\\\]"}]
  if {![dict exists $registers $key]} {
    error "register $key not found"
  }
  return [dict get $registers $key]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

if {$::env(ECO_STEP) eq "patch"} {
  timing_line "Release 1.1" $prefixes

  set route_mode $::env(ECO_ROUTE)
  if {$route_mode ni {changed full}} {
    error "ECO_ROUTE is $route_mode, neither changed nor full"
  }

  # FUNCTIONAL PATCH
  # A feedback update keeps the larger count. For each way, the count bits of F1 take the row's count in
  # place of the loop's next value when the slot is a feedback update and the row's count is larger than
  # the word's. The slot then leaves the count as it was, and every other slot is unchanged.
  #
  # The row's count is the D input of the row copy (copy_count), the word's count and the slot type are
  # the loop register's outputs. The flops store D and drive QN only, so loop_way and loop_feedback come
  # in inverted. row > word is the carry of row + ~word: two majority gates after an AND.
  set ways_per_word 32
  set count_bits 3
  set new_cells {}
  set touched [dict create]

  proc add_cell {master_name name connections} {
    upvar block block db db new_cells new_cells touched touched
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $connections {
      [$inst findITerm $pin] connect $net
      dict set touched [$net getName] $net
    }
    lappend new_cells $inst
    return $inst
  }

  proc add_net {name} {
    upvar block block
    return [odb::dbNet_create $block $name]
  }

  # A new cell's name ends in _gate, since a parasitics file can't tell a net's node from a pin of an
  # instance of the same name.
  foreach prefix $prefixes {
    foreach qn_pin [list [[register $prefix loop_feedback] findITerm QN]] {
      if {$qn_pin eq "NULL"} {
        error "$prefix.loop_feedback has no QN pin"
      }
    }
    set feedback_n [pin_net [register $prefix loop_feedback] QN]
    set word_n {}
    for {set bit 0} {$bit < $count_bits} {incr bit} {
      lappend word_n [pin_net [register $prefix loop_way $bit] QN]
    }

    set copies 0
    while {[dict exists $registers "$prefix.copy_count\\\[$copies\\\]"]} {
      incr copies
    }
    set ways [expr {$copies / $count_bits}]
    if {$ways < 1 || $copies % $count_bits} {
      error "$prefix has $copies copy_count registers"
    }

    set feedback [add_net "$prefix.eco1_feedback"]
    add_cell INVx1_ASAP7_75t_L "$prefix.eco1_feedback_gate" [dict create A $feedback_n Y $feedback]

    for {set way 0} {$way < $ways} {incr way} {
      set row {}
      set next {}
      set targets {}
      for {set bit 0} {$bit < $count_bits} {incr bit} {
        lappend row [pin_net [register $prefix copy_count [expr {$count_bits * $way + $bit}]] D]
        set target [register $prefix f1_row [expr {$ways_per_word * $way + $bit}]]
        lappend targets $target
        lappend next [pin_net $target D]
      }

      set name "$prefix.eco1_way$way"
      set carry0 [add_net "${name}_carry0"]
      set carry1 [add_net "${name}_carry1"]
      set larger [add_net "${name}_larger"]
      set take [add_net "${name}_take"]
      set keep [add_net "${name}_keep"]
      add_cell AND2x2_ASAP7_75t_L "${name}_carry0_gate" [dict create A [lindex $row 0] B [lindex $word_n 0] Y $carry0]
      add_cell MAJx2_ASAP7_75t_L "${name}_carry1_gate" [dict create A [lindex $row 1] B [lindex $word_n 1] C $carry0 Y $carry1]
      add_cell MAJx2_ASAP7_75t_L "${name}_larger_gate" [dict create A [lindex $row 2] B [lindex $word_n 2] C $carry1 Y $larger]
      add_cell AND2x2_ASAP7_75t_L "${name}_take_gate" [dict create A $larger B $feedback Y $take]
      add_cell NAND2x1_ASAP7_75t_L "${name}_keep_gate" [dict create A $larger B $feedback Y $keep]

      for {set bit 0} {$bit < $count_bits} {incr bit} {
        set target [lindex $targets $bit]
        set count [add_net "${name}_count$bit"]
        [$target findITerm D] disconnect
        [$target findITerm D] connect $count
        add_cell AO22x1_ASAP7_75t_L "${name}_count${bit}_gate" \
          [dict create A1 $take A2 [lindex $row $bit] B1 $keep B2 [lindex $next $bit] Y $count]
      }
    }
  }
  utl::info FLW 971 "[llength $new_cells] cells added in [llength $prefixes] sub-banks, [dict size $touched] nets touched."

  # PLACEMENT
  # Each new cell starts on the cell that it drives, and the legalizer moves it to the nearest free site.
  # Every other cell is locked meanwhile, so that nothing else moves.
  proc driven_location {inst} {
    set net [[$inst findITerm Y] getNet]
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[$load getPlacementStatus] eq "NONE"} continue
      set box [$load getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {!$count} {
      return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
  }

  # Fill cells are taken out and put back afterwards, except where a new cell now stands.
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] \
        [$inst getPlacementStatus]]
    }
  }
  remove_fillers

  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Cells are taken from the last made, so that each one's loads already stand when it is placed.
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [lreverse $new_cells] {
      if {[$inst getPlacementStatus] ne "NONE"} continue
      set location [driven_location $inst]
      if {$location eq ""} continue
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "[$inst getName] has no placed load"
    }
  }
  # A site of padding on either side keeps the new cells' M1 pins clear of their neighbours' pin vias.
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach inst $new_cells {
    set location [driven_location $inst]
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [lindex $location 0]) + abs([$box yMin] - [lindex $location 1])}]
    if {$distance > 20000} {
      utl::warn FLW 972 "[$inst getName] stands [expr {$distance / 1000.0}] um from its loads."
    }
  }

  # FILL
  # The fill cells that a new cell overlaps stay out, and the rest of their span gets new fill, widest
  # first. filler_placement can't serve here, since it fills over the fill cells that were put back.
  set fill_masters {}
  foreach name $::env(FILL_CELLS) {
    set master [$db findMaster $name]
    if {$master ne "NULL"} {
      lappend fill_masters [list [$master getWidth] $master]
    }
  }
  set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
  set taken 0
  set added 0
  foreach filler $fillers {
    lassign $filler name master orient location status
    set master [$db findMaster $master]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign $location x y
    set gaps [list [list $x [expr {$x + $width}]]]
    foreach inst $new_cells {
      set box [$inst getBBox]
      if {[$box yMin] >= $y + $height || [$box yMax] <= $y} continue
      set left {}
      foreach gap $gaps {
        lassign $gap start end
        if {[$box xMax] <= $start || [$box xMin] >= $end} {
          lappend left $gap
          continue
        }
        if {[$box xMin] > $start} {
          lappend left [list $start [$box xMin]]
        }
        if {[$box xMax] < $end} {
          lappend left [list [$box xMax] $end]
        }
      }
      set gaps $left
    }
    if {$gaps eq [list [list $x [expr {$x + $width}]]]} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      continue
    }
    incr taken
    foreach gap $gaps {
      lassign $gap start end
      while {$start < $end} {
        set fitted 0
        foreach candidate $fill_masters {
          lassign $candidate fill_width fill_master
          if {$fill_width <= $end - $start} {
            incr added
            set inst [odb::dbInst_create $block $fill_master ECO1_FILLER_$added]
            $inst setOrient $orient
            $inst setLocation $start $y
            $inst setPlacementStatus $status
            incr start $fill_width
            set fitted 1
            break
          }
        }
        if {!$fitted} {
          error "a gap of [expr {$end - $start}] at $start $y takes no fill cell"
        }
      }
    }
  }
  global_connect
  check_placement
  utl::info FLW 973 "$taken fill cells under new cells taken out, $added put in their gaps, the rest put back."

  # ROUTE
  # With ECO_ROUTE=changed, eco/mf_partition_eco1_route.py routes the nets of the new cells and those beside
  # them, and holds every other net as it is (runs/eco_1.rst). With ECO_ROUTE=full, every signal net is routed
  # afresh on the patched placement, as the flow routed the released one, and no cell moves.
  if {$route_mode eq "changed"} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_eco_placed.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  } else {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::info FLW 975 "Wires of $cleared nets taken out, every net to route."
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/7_eco1_congestion.rpt -verbose
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco1_drc.rpt -droute_end_iter 64 -verbose 1
    check_placement

    # An antenna miss gets the flow's repair, a diode beside the pin, and the router again.
    for {set round 1} {[check_antennas -report_file $::env(REPORTS_DIR)/7_eco1_antennas.log] > 0} {incr round} {
      if {$round > 3} {
        error "antenna violations remain after three repairs"
      }
      repair_antennas
      detailed_route -output_drc $::env(REPORTS_DIR)/7_eco1_drc.rpt -droute_end_iter 64 -verbose 1
    }

    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  }
}

if {$::env(ECO_STEP) eq "timing"} {
  timing_line "After the patch" $prefixes

  # VT SWAPS
  # Each cell on a path under the margin takes the SLVT flavour of its own master, which has the same pins,
  # so that no wire changes and the extracted parasitics stay valid. Clock tree cells are not on a data path.
  proc faster_master {inst} {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL faster]} {
      return NULL
    }
    return [[ord::get_db] findMaster $faster]
  }

  set margin $::env(ECO_SETUP_MARGIN)
  set swapped 0
  for {set round 1} {$round <= 8} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        set master [faster_master $inst]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        incr changed
      }
    }
    incr swapped $changed
    utl::info FLW 975 "Setup round $round: $changed cells to SLVT."
    if {!$changed} break
  }

  # A pin over its slew limit gets its net's driver in SLVT too.
  for {set round 1} {$round <= 4} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set changed 0
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [faster_master $inst]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        incr changed
      }
    }
    incr swapped $changed
    utl::info FLW 976 "Slew round $round: $changed drivers to SLVT."
    if {!$changed} break
  }
  timing_line "After $swapped Vt swaps" $prefixes

  # A miss that the swaps leave stops the ECO here, since sizing or buffers need new wires.
  if {[worst_slack -max] < 0 || [worst_slack -min] < 0 || [sta::max_slew_violation_count] > 0} {
    error "timing is still missed after the Vt swaps"
  }

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
