# Holds a placed partition (ODB) and the flow's settings (CONFIG, a config.mk) to the floorplan and scan
# targets. SYNCHRONIZERS lists the synchronizer instances; STAGE is "global" before legalization.
source [file dirname [info script]]/../flow/lib/scan.tcl

set failures 0
proc check {name passed detail} {
  global failures
  puts [format "%-26s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr failures
  }
}

# SETTINGS
set settings {}
set channel [open $::env(CONFIG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "$::env(CONFIG) does not set $name"
  }
  return [dict get $settings $name]
}

check settings:utilization [expr {[setting CORE_UTILIZATION] == 53}] "CORE_UTILIZATION [setting CORE_UTILIZATION]"
check settings:layers [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M6"}] \
  "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
set chain_clocks [setting SCAN_CHAIN_CLOCKS]
check settings:chains [expr {[llength $chain_clocks] == 4 && [lsearch -all $chain_clocks ring_clk] eq "3"}] \
  "chain clocks $chain_clocks"

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detailed"}]

# OUTLINE AND UTILIZATION
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set pitches [expr {($height + [setting TOP_CHANNEL]) / [setting TOP_STRAP_PITCH]}]
check outline:square [expr {$width / $height > 0.9 && $width / $height < 1.1}] \
  [format "%.2f x %.2f um" $width $height]
check outline:strap_pitch [expr {abs($pitches - round($pitches)) < 1e-4}] \
  [format "height + channel = %.2f strap pitches" $pitches]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
check utilization [expr {$utilization >= [setting CORE_UTILIZATION] && $utilization <= 70}] \
  [format "%.1f%% of the core, between %s%% and 70%%" $utilization [setting CORE_UTILIZATION]]

# MACROS
set macros [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set stack [expr {[llength $macros] / 4}]
check macros:count [expr {[llength $macros] && [llength $macros] % 4 == 0}] "[llength $macros] macros"

set problems {}
set column_x {}
foreach name $macros {
  set index [lsearch -exact $macros $name]
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set level [expr {$index % $stack}]
  set expected [expr {$level % 2 ? "MX" : "R0"}]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ne $expected} {
    lappend problems "$name is [$inst getOrient], not $expected"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {$level == 0} {
    lappend column_x [$box xMin]
    if {[$core yMax] - [$box yMax] > 0.1 * $dbu} {
      lappend problems "$name is not at the north edge"
    }
  } else {
    set above [[$block findInst [lindex $macros [expr {$index - 1}]]] getBBox]
    if {[$box xMin] != [$above xMin] || [$above yMin] - [$box yMax] > 0.1 * $dbu || [$above yMin] < [$box yMax]} {
      lappend problems "$name does not sit under [lindex $macros [expr {$index - 1}]]"
    }
  }
  set pin [[$inst findITerm "rdata_out\[0\]"] getBBox]
  set track [expr {(([$pin yMin] + [$pin yMax]) / 2 - 12) % 48}]
  if {$track} {
    lappend problems "$name has its pins off the M4 tracks"
  }
}
check macros:placement [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : \
  "$stack a column, R0 over MX, north edge, on track"}]
check macros:columns [expr {$column_x eq [lsort -integer $column_x] && [llength [lsort -unique $column_x]] == 4}] \
  "west to east in name order"

# KEEP-OUTS
# No row, and after legalization no cell, comes closer to a macro than the halo.
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders {}
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      lappend intruders "row [$row getName] at $name"
    }
  }
  if {$stage eq "detailed"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set c [$inst getBBox]
      if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
        lappend intruders "[$inst getName] at $name"
      }
    }
  }
}
check macros:keep_out [expr {![llength $intruders]}] [expr {[llength $intruders] ? \
  "[llength $intruders] inside: [lrange $intruders 0 4]" : "halo [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um clear"}]

# PINS
set problems {}
set x_of {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    lappend problems "[$bterm getName] has no single pin"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {[$shape yMin] != [$die yMin] || $layer ni {M3 M5}} {
    lappend problems "[$bterm getName] on $layer at y [expr {[$shape yMin] / $dbu}]"
  }
  dict set x_of [string map {"\\" ""} [$bterm getName]] [expr {([$shape xMin] + [$shape xMax]) / 2}]
}
check pins:south_m3_m5 [expr {![llength $problems]}] [expr {[llength $problems] ? \
  [join [lrange $problems 0 5] "; "] : "[dict size $x_of] pins"}]

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
check pins:clock_middle [expr {[dict exists $x_of clk] && abs([dict get $x_of clk] - $middle) < $dbu}] \
  "clk [expr {[dict exists $x_of clk] ? [dict get $x_of clk] / $dbu : "missing"}] um, middle [expr {$middle / $dbu}] um"

set ranges {}
foreach subbank {0 1 2 3} {
  set xs {}
  foreach port {req_valid req_maint req_row req_tag req_pos rsp_valid rsp_dist0 rsp_dist1} {
    set bits [lsort -integer [lmap key [dict keys $x_of "$port\\\[*\\\]"] {regsub {.*\[(\d+)\]} $key {\1}}]]
    set per [expr {[llength $bits] / 4}]
    foreach bit [lrange $bits [expr {$subbank * $per}] [expr {($subbank + 1) * $per - 1}]] {
      lappend xs [dict get $x_of "$port\[$bit\]"]
    }
  }
  lappend ranges [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set ordered 1
for {set s 1} {$s < 4} {incr s} {
  if {[lindex $ranges $s 0] <= [lindex $ranges [expr {$s - 1}] 1]} {
    set ordered 0
  }
}
set clock_between [expr {[lindex $ranges 1 1] < $middle && [lindex $ranges 2 0] > $middle}]
check pins:subbank_groups [expr {$ordered && $clock_between}] \
  [join [lmap range $ranges {format "%.1f-%.1f" [expr {[lindex $range 0] / $dbu}] [expr {[lindex $range 1] / $dbu}]}] ", "]

# ROUTING LAYERS
set top_level [[$tech findLayer M6] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
check layers:top_m6 [expr {![llength $high]}] [expr {[llength $high] ? [lrange [lsort -unique $high] 0 4] : "nothing above M6"}]

set m6 [$tech findLayer M6]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend reserved [list [$box yMin] [$box yMax]]
  }
}
set share [expr {[tcl::mathop::+ 0 {*}[lmap r $reserved {expr {[lindex $r 1] - [lindex $r 0]}}]] / double([$die dy])}]
check layers:m6_reserved [expr {$share > 0.30 && $share < 0.37}] [format "%d stripes, %.1f%% of M6" [llength $reserved] [expr {100 * $share}]]

set crossing 0
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
      foreach r $reserved {
        if {[$shape yMin] < [lindex $r 1] && [$shape yMax] > [lindex $r 0]} {
          incr crossing
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape getTechLayer] eq $m6} {
          dict incr supply_pins [$net getName]
        }
      }
    }
  }
}
check layers:m6_straps [expr {!$crossing && [dict size $supply_pins] == 2}] \
  "$crossing straps in reserved stripes, M6 supply pins [dict map {net count} $supply_pins {set count}]"

# SCAN
# Each chain runs from scan_in[k] to scan_out[k], through buffers and inverters that repair may have added,
# on the clock that SCAN_CHAIN_CLOCKS gives it.
proc next_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_is_pass_cell [$inst getMaster]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

# Spare flops (spare_*) stay out of the chains by design, so they are counted apart. A chain or scan_en that
# reaches one still fails below, since it is no scan flop here.
set synchronizer_flops [scan_synchronizer_flops $block $::env(SYNCHRONIZERS)]
set scan_flops {}
set unscanned {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![scan_is_flop $master]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set scanned [regexp {^SDF} [$master getName]]
  if {$scanned} {
    dict set scan_flops [$inst getName] 0
  }
  if {$scanned == ([$inst getName] in $synchronizer_flops)} {
    lappend unscanned [$inst getName]
  }
}
check scan:flops [expr {![llength $unscanned]}] [expr {[llength $unscanned] ? \
  "wrongly scanned or unscanned: [lrange $unscanned 0 4]" : \
  "[dict size $scan_flops] scanned, [llength $synchronizer_flops] synchronizer flops kept, $spare_flops spare flops not counted"}]

set first_stages [scan_first_stages $block [setting ASYNC_INPUTS]]
set problems {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $chain splits or stops after [expr {$last eq "" ? "scan_in" : $last}]: [llength $loads] loads"
      break
    }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$chain\]"} {
      break
    }
    if {![dict exists $scan_flops [$load getName]] || [dict get $scan_flops [$load getName]]} {
      lappend problems "chain $chain reaches [$load getName] twice or outside the scan flops"
      break
    }
    dict set scan_flops [$load getName] 1
    if {[scan_clock_domain $load] ne $clock} {
      lappend problems "chain $chain has [$load getName] on [scan_clock_domain $load]"
    }
    set last [$load getName]
    set net [[$load findITerm QN] getNet]
    incr length
  }
  if {$last in $first_stages} {
    lappend problems "chain $chain ends on the synchronizer first stage $last"
  }
  puts "  chain $chain on $clock: $length flops"
}
set loose [dict keys [dict filter $scan_flops value 0]]
if {[llength $loose]} {
  lappend problems "[llength $loose] scan flops on no chain"
}
set scanned_first [lmap name $first_stages {expr {[dict exists $scan_flops $name] ? $name : [continue]}}]
if {[llength $scanned_first]} {
  lappend problems "scanned first stages: [lrange $scanned_first 0 4]"
}
check scan:chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
  "[llength $chain_clocks] chains, one clock each, [llength $first_stages] first stages unscanned"}]

set enable [[$block findBTerm scan_en] getNet]
set reached [lmap iterm [$enable getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
set enabled {}
while {[llength $reached]} {
  set reached [lassign $reached inst]
  if {[scan_is_pass_cell [$inst getMaster]]} {
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend reached [$iterm getInst]
      }
    }
  } elseif {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict set enabled [$inst getName] 1
  }
}
check scan:enable [expr {[dict size $enabled] == [dict size $scan_flops]}] \
  "scan_en reaches [dict size $enabled] of [dict size $scan_flops] scan flops"

if {$failures} {
  puts "CHECK FLOORPLAN FAIL: $failures failed"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
