# LONG CLOCK NETS
# The tree builder hangs a leaf buffer of the row channel on a band net, 100 um away and 330 um of routed
# wire, whose slew then reached 0.63 ns at the slow corner. Cut to 60 um, the gated clock of the feedback
# registers at u_part3 still spanned 75 um with eight loads, at 74 ps against 60. Clock nets are cut to 40 um.
repair_clock_nets -max_wire_length 40
detailed_placement

# PARTITION CLOCK PINS
# Each clock pin of a partition gets a buffer of its own two rows below it, so that the pin sees a few microns
# of wire. The partition's views limit the pin's transition to what its budget gave it (47 and 32 ps at SS,
# 22 and 15 ps at FF), which a buffer 25 um away does not meet at FF. The edit is made in the database, like
# the north pair's buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]
set ::partitions [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mf_partition" ? [$inst getName] : [continue]}
}]] {$block findInst $name}]
set clocks {clk ring_clk}
set pin_cell [[ord::get_db] findMaster $::env(CLOCK_PIN_CELL)]

foreach inst $::partitions {
  foreach clock $clocks {
    set iterm [$inst findITerm $clock]
    set net [$iterm getNet]
    set name [$inst getName]_$clock
    set buffer [odb::dbInst_create $block $pin_cell clock_pin_buffer_$name]
    set pin_net [odb::dbNet_create $block clock_pin_net_$name]
    $pin_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation [expr {$x - [$pin_cell getWidth] / 2}] [expr {$y - 2 * $row_height}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK ALIGNMENT WITH THE PARTITIONS
# A partition's port budgets count from the mean clock arrival at its own registers, and assume the top's
# registers there too. At the fast corner each partition's mean, its pin's arrival plus the mean latency in
# the partition's boundary file, must stay within a window of the top's own mean (the plan, section Boundary
# assumptions). The tree builder balances at the slow corner and left the partitions 25 ps apart and up to
# 64 ps late. While one is over CLOCK_TARGET, a buffer goes in ahead of the top's own side. Then a partition
# more than CLOCK_SPREAD ahead of the latest gets a buffer ahead of its pin buffer. Each step is measured
# again. CLOCK_TARGET sits above the window by what routing moves the partitions earlier (backend.mk).
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set ::latency {}
set channel [open $::env(PARTITION_BOUNDARY)]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "latency"} {
    dict set ::latency [lindex $line 1] [lindex $line 2]
  }
}
close $channel

set ::delay_cell [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set ::clock_delay_buffers 0

# A buffer ahead of the load, on the load's net, next to it
proc insert_delay {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set number [incr ::clock_delay_buffers]
  set buffer [odb::dbInst_create $block $::delay_cell clock_delay_buffer_$number]
  set delay_net [odb::dbNet_create $block clock_delay_net_$number]
  $delay_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $delay_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delay_net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Offset of each partition's registers from the top's, in ps at the fast corner
proc offsets {clock} {
  set top [mean_clock_arrival $clock fast]
  set found {}
  foreach inst $::partitions {
    set vertex [lindex [[get_pins [$inst getName]/$clock] vertices] 0]
    set pin [dict get [::clock_arrival::at_vertex $vertex rise] $clock fast]
    dict set found $inst [expr {[sta::time_sta_ui $pin] + [dict get $::latency $clock] - $top}]
  }
  return $found
}

# The top's own side of a clock tree, the topmost loads behind which lie registers or register files but no
# partition. A buffer ahead of each delays the top's registers and its register files alike. The search stops
# at registers, clock gates and macros, whose outputs are data, and a dummy load of the tree reaches nothing.
proc reach {inst} {
  set master [$inst getMaster]
  if {[$master getName] eq "mf_partition"} {
    return {partition}
  }
  if {[$master isBlock] || [$master isSequential]} {
    return {sink}
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        set found [lsort -unique [concat $found [reach [$load getInst]]]]
      }
    }
  }
  return $found
}

proc top_side {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "mf_partition"} continue
    set reached [reach [$iterm getInst]]
    if {"partition" ni $reached} {
      if {"sink" in $reached} {
        lappend roots $iterm
      }
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend roots {*}[top_side [$output getNet]]
      }
    }
  }
  return $roots
}

foreach clock $clocks {
  lassign $::env(CLOCK_TARGET_$clock) low high
  set roots [top_side [$block findNet $clock]]
  if {![llength $roots]} {
    utl::error FLW 980 "$clock reaches no register of the top's own."
  }
  utl::info FLW 985 "$clock: the top's own side starts at [join [lmap iterm $roots {[$iterm getInst] getName}] {, }]."
  for {set step 0} {1} {incr step} {
    set offsets [offsets $clock]
    utl::info FLW 981 "$clock at FF, partition registers against the top's: [join [lmap {inst offset} $offsets {format {%s %+.1f} [$inst getName] $offset}] {, }] ps."
    set latest [tcl::mathfunc::max {*}[dict values $offsets]]
    set early [lmap {inst offset} $offsets {expr {$offset < $latest - $::env(CLOCK_SPREAD) ? $inst : [continue]}}]
    if {$latest <= $high && ![llength $early]} break
    if {$step == $::env(CLOCK_DELAY_STEPS)} {
      utl::error FLW 983 "$clock: not within $low to $high ps after $step steps."
    }
    if {$latest > $high} {
      foreach root $roots {
        insert_delay $root
      }
      set roots [top_side [$block findNet $clock]]
    } else {
      foreach inst $early {
        insert_delay [[$block findInst clock_pin_buffer_[$inst getName]_$clock] findITerm A]
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
  if {[tcl::mathfunc::min {*}[dict values $offsets]] < $low} {
    utl::error FLW 982 "$clock: a partition lies under $low ps."
  }
}
utl::info FLW 984 "$::clock_delay_buffers buffers to align the clocks with the partitions."

# SPARE FLOPS
# The spare flops hang on the tree now and become dont_touch, like the other spares.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# PORT BUDGETS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only once the tree is
# built. The SDC is read again with the tree built, so that at_mean_arrival names its reference register, and
# setup and hold are repaired on that.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE REPORT
report_clock_skew
report_worst_slack -max
report_worst_slack -min
