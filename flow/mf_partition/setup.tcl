# OUTLINE
# The core is sized from the synthesized cells and macros at CORE_UTILIZATION. The die height plus the top's
# channel is a whole number of the top's M8 strap pitches, so one strap pattern serves both rows of partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization $::env(CORE_UTILIZATION)
set core_target [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
set row_height 0.27
set site_width 0.054
set margin_x 1.08
set margin_bottom 1.08
set margin_top 1.0

# Of the two heights next to the square, take the one that leaves the outline nearer square.
set best ""
set side [expr {sqrt($core_target) + $margin_bottom + $margin_top + $::env(TOP_CHANNEL)}]
foreach pitches [list [expr {floor($side / $::env(TOP_STRAP_PITCH))}] [expr {ceil($side / $::env(TOP_STRAP_PITCH))}]] {
  set die_height [expr {$pitches * $::env(TOP_STRAP_PITCH) - $::env(TOP_CHANNEL)}]
  set core_height [expr {floor(($die_height - $margin_bottom - $margin_top) / $row_height) * $row_height}]
  set core_width [expr {ceil($core_target / $core_height / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set skew [expr {abs(log($die_width / $die_height))}]
  if {$best eq "" || $skew < [lindex $best 0]} {
    set best [list $skew $die_width $die_height $core_width $core_height]
  }
}
lassign $best skew die_width die_height core_width core_height

set die [format "0 0 %.3f %.3f" $die_width $die_height]
set core [format "%.3f %.3f %.3f %.3f" $margin_x $margin_bottom \
  [expr {$margin_x + $core_width}] [expr {$margin_bottom + $core_height}]]
unset ::env(CORE_UTILIZATION)
utl::info FLW 901 [format "Outline from %.1f um2 of cells and %.1f um2 of macros at %s%%: die %s, core %s" \
  $cell_area $macro_area $utilization $die $core]

# RELEASED OUTLINE
# Once the top is built around the partition, its outline stays as released (PARTITION_DIE_AREA and
# PARTITION_CORE_AREA), whatever the sizing rule above gives for a changed netlist.
if {[info exists ::env(PARTITION_DIE_AREA)]} {
  set die $::env(PARTITION_DIE_AREA)
  set core $::env(PARTITION_CORE_AREA)
  utl::info FLW 902 "Released outline kept: die $die, core $core"
}
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core
