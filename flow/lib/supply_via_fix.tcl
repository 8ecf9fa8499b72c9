# STACKS INSIDE STRAP ARRAYS
# Where a partition's M7 strap runs into the row channel, the core grid's M5 to M8 stack on the same rail
# lands inside the strap's own M7 to M8 array, and the two sets of V7 cuts break the cut width and spacing
# rules. The stack's V7 array is removed. Its M5 strap still reaches M8 through the M7 strap.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

proc v7_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![string match via7_8_* [$via getName]]} continue
      lappend boxes $box
    }
  }
  return $boxes
}

set removed 0
foreach name {VDD VSS} {
  set boxes [v7_boxes [$block findNet $name]]
  # A strap's array is as wide as the 544 nm M7 strap, a stack's as its 120 nm M5 strap. Cuts closer than
  # 100 nm to an array count as inside it.
  set arrays [lmap box $boxes {expr {[$box xMax] - [$box xMin] >= 500 ? $box : [continue]}}]
  foreach box $boxes {
    if {[$box xMax] - [$box xMin] >= 500} continue
    foreach array $arrays {
      if {[$box xMin] < [$array xMax] + 100 && [$box xMax] > [$array xMin] - 100 &&
          [$box yMin] < [$array yMax] + 100 && [$box yMax] > [$array yMin] - 100} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
utl::info FLW 964 "Removed $removed M5 to M8 stacks' V7 arrays inside M7 strap arrays."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
