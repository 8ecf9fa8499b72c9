# SPARE ISLANDS
# Each line of SPARE_PLAN is an island. Its spares sit at the centroid of its anchor registers after global
# placement, in a few rows with a gap after each cell, FIXED on free sites, so that the legalizer moves the
# logic around them and no later step moves them. Every input is tied low through a tie cell of the island,
# one for each tie_loads spares, on a net named apart from the cell, since a netlist cannot hold a net and
# an instance of one name. A flop's clock pin is on the island's clock, so that the tree builder takes
# it as a sink. Gates, tie cells and tie nets are dont_touch from here on, flops only once the tree is built
# (each level's clock.tcl), since the tree builder stops on a dont_touch sink (ODB-0370).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set spare_gap 4
set tie_loads 8

proc spare_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# PLAN
set plan_file [open $::env(SPARE_PLAN)]
set header [gets $plan_file]
if {$header ne "island,clock,anchors,slice,cells"} {
  utl::error FLW 990 "$::env(SPARE_PLAN): unexpected header '$header'."
}
set islands {}
while {[gets $plan_file line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line ,]
  if {[llength $fields] != 5} {
    utl::error FLW 991 "$::env(SPARE_PLAN): cannot read '$line'."
  }
  lappend islands $fields
}
close $plan_file

# FREE SITES
# Fixed cells, blocks and hard blockages are obstacles, row by row, and so is each spare once placed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# ORFS sources this file inside a procedure, so what the procedures share lives in the global namespace.
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_row_height $row_height
set ::spare_taken {}
proc take_box {box_lx box_ly box_ux box_uy} {
  set height $::spare_row_height
  for {set y [expr {$box_ly - $box_ly % $height}]} {$y < $box_uy} {incr y $height} {
    dict lappend ::spare_taken $y [list $box_lx $box_ux]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc site_free {y lx ux} {
  if {![dict exists $::spare_rows $y]} {
    return 0
  }
  set inside 0
  foreach row [dict get $::spare_rows $y] {
    if {$lx >= [lindex $row 0] && $ux <= [lindex $row 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::spare_taken $y]} {
    foreach span [dict get $::spare_taken $y] {
      if {$lx < [lindex $span 1] && $ux > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

proc row_orient {y x} {
  foreach row [dict get $::spare_rows $y] {
    if {$x >= [lindex $row 0] && $x < [lindex $row 1]} {
      return [lindex $row 2]
    }
  }
  return R0
}

# ISLANDS
set created 0
set untouchable {}
foreach island $islands {
  lassign $island name clock_name anchors slice cells

  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set inst_name [spare_name $inst]
    foreach pattern $anchors {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $inst_name]} {
        lappend found [list [expr {[[$inst getBBox] xMin] + [[$inst getBBox] getDX] / 2}] \
          [expr {[[$inst getBBox] yMin] + [[$inst getBBox] getDY] / 2}]]
        break
      }
    }
  }
  if {$slice ne ""} {
    lassign [split $slice /] part parts
    set found [lsort -integer -index 0 $found]
    set size [expr {double([llength $found]) / $parts}]
    set found [lrange $found [expr {round($part * $size)}] [expr {round(($part + 1) * $size) - 1}]]
  }
  if {![llength $found]} {
    utl::error FLW 992 "Spare island $name: no register matches $anchors."
  }
  set center_x 0.0
  set center_y 0.0
  foreach point $found {
    set center_x [expr {$center_x + [lindex $point 0]}]
    set center_y [expr {$center_y + [lindex $point 1]}]
  }
  set center_x [expr {$center_x / [llength $found]}]
  set center_y [expr {$center_y / [llength $found]}]

  set clock_net [$block findNet $clock_name]
  if {$clock_net eq "NULL"} {
    utl::error FLW 993 "Spare island $name: no net $clock_name."
  }

  # Cells in plan order, each group of spares after the tie cell that drives it
  set spares {}
  foreach item $cells {
    lassign [split $item :] master_name count
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || ![string is integer -strict $count]} {
      utl::error FLW 994 "Spare island $name: cannot read '$item'."
    }
    if {[string match *_ASAP7_75t_SL $master_name]} {
      utl::error FLW 995 "Spare island $name: $master_name is SLVT."
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend spares $master
    }
  }
  set sequence {}
  set index 0
  foreach master $spares {
    if {$index % $tie_loads == 0} {
      lappend sequence [list tie $tie_master spare_tie_${name}_[expr {$index / $tie_loads}]]
    }
    lappend sequence [list spare $master spare_${name}_$index]
    incr index
  }

  # Rows about twice as wide as tall, centred on the anchors
  set sites 0
  foreach item $sequence {
    incr sites [expr {[[lindex $item 1] getWidth] / $site_width + $spare_gap}]
  }
  set row_count [expr {max(1, round(sqrt($sites * $site_width / double($row_height) / 2.0)))}]
  set row_sites [expr {int(ceil(double($sites) / $row_count))}]

  # Where the centroid falls on a macro or other fixed cells, the island moves to the nearest spot whose rows
  # are free, searched on a 1 um grid out to 40 um.
  set island_width [expr {$row_sites * $site_width}]
  set anchor_x $center_x
  set anchor_y $center_y
  set moved 0
  for {set distance 0} {$distance <= 40} {incr distance} {
    set spots {}
    for {set step -$distance} {$step <= $distance} {incr step} {
      lappend spots [list $step -$distance] [list $step $distance] [list -$distance $step] [list $distance $step]
    }
    foreach spot [lsort -unique $spots] {
      set x [expr {round(($anchor_x + [lindex $spot 0] * $dbu - $island_width / 2.0) / $site_width) * $site_width}]
      set y [expr {round(($anchor_y + [lindex $spot 1] * $dbu - $row_count * $row_height / 2.0) / $row_height) * $row_height}]
      set free 1
      for {set row 0} {$row < $row_count && $free} {incr row} {
        set free [site_free [expr {$y + $row * $row_height}] $x [expr {$x + $island_width}]]
      }
      if {$free} {
        set center_x [expr {$x + $island_width / 2.0}]
        set center_y [expr {$y + $row_count * $row_height / 2.0}]
        set moved $distance
        break
      }
    }
    if {$free} break
  }
  if {!$free} {
    utl::error FLW 999 "Spare island $name: no free spot within 40 um of its registers."
  }
  set first_y [expr {round(($center_y - $row_count * $row_height / 2.0) / $row_height) * $row_height}]
  set first_y [expr {$first_y + [lindex [dict keys $::spare_rows] 0] % $row_height}]
  set start_x [expr {round(($center_x - $row_sites * $site_width / 2.0) / $site_width) * $site_width}]

  # Fill the rows outward from the middle one, skipping sites that are taken
  set order {}
  for {set k 0} {$k < 4 * $row_count + 40} {incr k} {
    set offset [expr {$k % 2 ? ($k + 1) / 2 : -$k / 2}]
    lappend order [expr {$first_y + ($row_count / 2 + $offset) * $row_height}]
  }
  set pending $sequence
  set tie_net NULL
  foreach y $order {
    if {![llength $pending]} break
    set x $start_x
    set row_end [expr {$start_x + $row_sites * $site_width}]
    while {[llength $pending] && $x < $row_end} {
      lassign [lindex $pending 0] kind master inst_name
      set width [$master getWidth]
      if {![site_free $y $x [expr {$x + $width}]]} {
        incr x $site_width
        continue
      }
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient [row_orient $y $x]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      take_box $x $y [expr {$x + $width}] [expr {$y + $row_height}]

      if {$kind eq "tie"} {
        set tie_net [odb::dbNet_create $block [string map {spare_tie_ spare_low_} $inst_name]]
        lappend untouchable $inst $tie_net
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        }
      } else {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
        if {![[$inst getMaster] isSequential]} {
          lappend untouchable $inst
        }
        incr created
      }
      set pending [lrange $pending 1 end]
      set x [expr {$x + $width + $spare_gap * $site_width}]
    }
  }
  if {[llength $pending]} {
    utl::error FLW 996 "Spare island $name: no free sites for [llength $pending] cells."
  }
  utl::info FLW 997 [format "Spare island %s: %d spares at (%.1f, %.1f) um, %d rows, from %d anchors, %d um aside" \
    $name [llength $spares] [expr {$center_x / $dbu}] [expr {$center_y / $dbu}] $row_count [llength $found] $moved]
}

# A connection to a dont_touch cell or net is refused, so dont_touch comes after the supplies are joined.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
utl::info FLW 998 "$created spare cells in [llength $islands] islands."
