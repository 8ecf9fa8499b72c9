# Writes the abstract LEF of a routed partition (ODB to LEF). Its pins are the partition's, its supply pins the
# M6 straps. M1 to M5 are blocked over the whole outline except a strip along the south edge that holds the
# pins, where only the partition's own wires are. M6 is blocked except the reserved stripes, which the top
# routes in, and the straps, which it lands on.
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set pin_strip 0.5

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

set lef [open $::env(LEF) w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [format %.3f $width] BY [format %.3f $height] ;"
puts $lef "  SYMMETRY X Y ;"

# PINS
set m6 [$tech findLayer M6]
set straps {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [string map {"\\" ""} [$bterm getName]]
  set type [$bterm getSigType]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [expr {$type in {POWER GROUND} ? "INOUT" : [$bterm getIoType]}] ;"
  puts $lef "    USE $type ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach shape [$bpin getBoxes] {
      puts $lef "      LAYER [[$shape getTechLayer] getName] ;"
      puts $lef "        RECT [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] ;"
      if {[$shape getTechLayer] eq $m6} {
        lappend straps [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]]
      }
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# WIRES IN THE PIN STRIP
# The partition's router also runs short jogs through the pin strip, so each of its wires and vias there is
# obstructed as drawn, from the top of its own pin up. Left open, the top's router shorted to them.
set strip_top [expr {round($pin_strip * $dbu)}]
set lower_layers {M1 M2 M3 M4 M5}
set pin_tops [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      dict lappend pin_tops [$bterm getName] [list [[$shape getTechLayer] getName] [$shape xMin] [$shape xMax] [$shape yMax]]
    }
  }
}

set strip_rects [dict create]
proc strip_rect {net layer x0 y0 x1 y1} {
  global strip_top strip_rects lower_layers pin_tops
  if {$layer ni $lower_layers || $y0 >= $strip_top} return
  foreach pin [expr {[dict exists $pin_tops $net] ? [dict get $pin_tops $net] : {}}] {
    lassign $pin pin_layer pin_x0 pin_x1 pin_top
    if {$pin_layer eq $layer && $x0 < $pin_x1 && $x1 > $pin_x0} {
      set y0 [expr {max($y0, $pin_top)}]
    }
  }
  set y1 [expr {min($y1, $strip_top)}]
  if {$y1 > $y0} {
    dict lappend strip_rects $layer [list $x0 $y0 $x1 $y1]
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} continue
  set name [$net getName]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set half [expr {[$layer getWidth] / 2}]
        strip_rect $name [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $previous x y
      foreach box [$via getBoxes] {
        strip_rect $name [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
      set layer [$decoder getLayer]
    }
  }
}

# OBSTRUCTIONS
puts $lef "  OBS"
foreach layer $lower_layers {
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT 0.000 [format %.3f $pin_strip] [format %.3f $width] [format %.3f $height] ;"
  foreach rect [expr {[dict exists $strip_rects $layer] ? [dict get $strip_rects $layer] : {}}] {
    lassign $rect x0 y0 x1 y1
    puts $lef "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
  }
}

# M6 is cut into bands at the edges of the reserved stripes and of the straps. A band that lies in neither
# is blocked whole, and a strap's band on both sides of the strap.
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend reserved [list [$box yMin] [$box yMax]]
  }
}
set edges [list [$die yMin] [$die yMax]]
foreach interval [concat $reserved $straps] {
  lappend edges [lindex $interval 0] [lindex $interval 1]
}
set edges [lsort -integer -unique $edges]
puts $lef "    LAYER M6 ;"
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
  set kept 0
  foreach interval $reserved {
    if {$bottom >= [lindex $interval 0] && $top <= [lindex $interval 1]} {
      set kept 1
    }
  }
  if {$kept} continue
  set pieces [list [list [$die xMin] [$die xMax]]]
  foreach strap $straps {
    lassign $strap y0 y1 x0 x1
    if {$bottom >= $y0 && $top <= $y1} {
      set pieces [list [list [$die xMin] $x0] [list $x1 [$die xMax]]]
    }
  }
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 > $x0} {
      puts $lef "      RECT [um $x0] [um $bottom] [um $x1] [um $top] ;"
    }
  }
}
puts $lef "  END"
puts $lef "END [$block getName]\n\nEND LIBRARY"
close $lef
