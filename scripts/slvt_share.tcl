proc fail {message} {
  puts "SLVT SHARE FAIL: $message"
  exit 1
}

# DESIGN
# A database (ODB), or a netlist (NETLIST, with its TOP and the LEFS it needs).
if {[info exists ::env(ODB)]} {
  set source $::env(ODB)
  if {![file exists $source]} {
    fail "no database $source"
  }
  read_db $source
} elseif {[info exists ::env(NETLIST)]} {
  set source $::env(NETLIST)
  if {![file exists $source]} {
    fail "no netlist $source"
  }
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $source
  link_design $::env(TOP)
} else {
  fail "neither ODB nor NETLIST is set"
}
set block [ord::get_db_block]
set limit $::env(LIMIT_PCT)

# COUNT
# Taps, fillers and decaps are physical only and stay out of the count, and so do macros. Spare cells and
# their tie cells are cells of the level and count.
set counts [dict create SL 0 L 0 R 0]
set physical 0
set macros 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    dict incr counts $flavor
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
  } else {
    fail "$name ([$inst getName]) is neither a standard cell of the kit nor a macro"
  }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  fail "[$block getName] in $source has no standard cells"
}

# VERDICT
set level [$block getName]
foreach flavor {SL L R} {
  puts [format "%-3s %7d cells  %5.1f %%" $flavor [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}
puts "$cells standard cells, $spares of them spare and tie cells; $physical taps, fillers and decaps and $macros macros left out"
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "FIGURE slvt_share_%s_pct %.2f" $level $share]
if {$share > $limit} {
  puts [format "SLVT SHARE FAIL: %s has %.2f %% SLVT cells, over %s %%" $level $share $limit]
  exit 1
}
puts [format "SLVT SHARE PASS: %s has %.2f %% SLVT cells, at most %s %%" $level $share $limit]
