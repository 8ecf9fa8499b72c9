# REGISTER FILE CLOCKS
# Each register file gets a buffer of its own beside its clock pins, driven from the net that feeds the
# nearest clock gate. The macros are then clocked 30 to 50 ps ahead of the registers, which the read path
# into F1 gains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]

set feeds {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend feeds [list $net {*}[[$driver getInst] getLocation]]
      break
    }
  }
}

set macros {}
foreach pin $::macro_clock_pins {
  dict lappend macros [lindex $pin 0] [lindex $pin 1]
}
set index 0
dict for {name pins} $macros {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [$pin_box xMin]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set feed ""
  set distance 0
  foreach candidate $feeds {
    lassign $candidate net feed_x feed_y
    set d [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$feed eq "" || $d < $distance} {
      set feed $net
      set distance $d
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  $buffer setLocation [expr {$x - 2 * $dbu}] [expr {$y - $y % 270}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  utl::info FLW 941 [format "%s clocked from %s, %.1f um away" $name [$feed getName] [expr {$distance / double($dbu)}]]
  incr index
}

# SPARE FLOPS
# The spare flops hang on the tree now and become dont_touch, like the other spares.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# PORT BUDGETS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only once the tree is
# built. The flow's own repair after the tree is skipped (SKIP_CTS_REPAIR_TIMING), the SDC is read again with
# the tree built, so that at_mean_arrival names its reference register, and the repair runs on that.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
