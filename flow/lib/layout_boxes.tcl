# Writes the boxes of a placed design, one per line (kind x0 y0 x1 y1 in um), for scripts/layout_picture.py.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(BOXES) w]

proc box {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

box $out die [$block getDieArea] $dbu
box $out core [$block getCoreArea] $dbu
foreach obstruction [$block getObstructions] {
  box $out reserved [$obstruction getBBox] $dbu
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
    set kind flop
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  box $out $kind [$inst getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      box $out [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}] $shape $dbu
    }
  }
}
close $out
