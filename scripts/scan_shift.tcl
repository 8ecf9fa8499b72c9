proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# DATABASE
set odb [require_env ODB]
set netlist [require_env NETLIST]
set table [require_env CHAINS]
set include [require_env INCLUDE]
if {![file exists $odb]} {
  fail "no database $odb"
}
read_db $odb
set block [ord::get_db_block]
set top [$block getName]

# CHAINS OF HARDENED BLOCKS
# BLOCK_CHAINS is a list of master and chain table pairs, from this script's run on each block.
set inner {}
if {[info exists ::env(BLOCK_CHAINS)]} {
  foreach {master file} $::env(BLOCK_CHAINS) {
    if {![file exists $file]} {
      fail "no chain table $file for $master"
    }
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {$line eq ""} continue
      if {![regexp {^chain (\d+) length (\d+) inversions (\d+)$} $line -> chain length inversions]} {
        fail "$file: cannot read the line '$line'"
      }
      dict set inner $master $chain [list $length $inversions]
    }
    close $channel
  }
}

# TRACE
# Each chain is followed from its output port towards its input, one driver at a time. Buffers and hold cells
# pass the bit, inverters and the SDFH flops (QN only) invert it, and a hardened block adds its own chain.
proc trace_chain {block chain inner} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set length 0
  set inversions 0
  set flops {}
  set visited {}
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $chain is open: a pin on its path has no net"
    }
    if {[dict exists $visited [$net getName]]} {
      fail "chain $chain loops through net [$net getName]"
    }
    dict set visited [$net getName] 1
    set start [input_port_of $net]
    if {$start ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      fail "chain $chain is open: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$driver getMTerm] getName]
    if {[regexp {^SDF} $cell]} {
      if {$pin ne "QN"} {
        fail "chain $chain leaves [$inst getName] at $pin, not QN"
      }
      incr length
      incr inversions
      lappend flops [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $cell]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[$master isBlock] && [dict exists $inner $cell]} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner_chain]} {
        fail "chain $chain leaves [$inst getName] at $pin, not at a scan output"
      }
      if {![dict exists $inner $cell $inner_chain]} {
        fail "the chain table of $cell has no chain $inner_chain"
      }
      lassign [dict get $inner $cell $inner_chain] inner_length inner_inversions
      incr length $inner_length
      incr inversions $inner_inversions
      lappend flops "[$inst getName]/chain$inner_chain"
      set net [[$inst findITerm "scan_in\[$inner_chain\]"] getNet]
    } else {
      fail "chain $chain passes through $cell [$inst getName]"
    }
  }
  if {$start ne "scan_in\[$chain\]"} {
    fail "chain $chain starts at $start, not at scan_in\[$chain\]"
  }
  if {$length == 0} {
    fail "chain $chain holds no flop"
  }
  return [list $length $inversions [lreverse $flops]]
}

set chains 0
while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  fail "$top has no scan_out ports"
}
if {[$block findBTerm "scan_in\[[expr {$chains - 1}]\]"] eq "NULL" || [$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  fail "$top has $chains scan outputs and a different number of scan inputs"
}

set traced {}
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set traced $chain [trace_chain $block $chain $inner]
  foreach name [lindex [dict get $traced $chain] 2] {
    if {[regexp {/chain\d+$} $name]} continue
    if {[info exists owner($name)]} {
      fail "$name is in chains $owner($name) and $chain"
    }
    set owner($name) $chain
    incr chained
  }
}

# FLOPS OUTSIDE THE CHAINS
# Spare flops (spare_*) are in no chain by design, so they are counted apart. One that a chain passes through
# fails.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    if {[info exists owner([$inst getName])]} {
      fail "the spare flop [$inst getName] is in chain $owner([$inst getName])"
    }
  } else {
    incr scan_flops
  }
}
if {$scan_flops != $chained} {
  fail "$top has $scan_flops scan flops, of which [expr {$scan_flops - $chained}] are in no chain"
}

# AGAINST THE FLOW'S REPORT
# The stitch step lists each chain's flops in order from scan_in. A chain of the report must be the traced one.
if {[info exists ::env(SCAN_REPORT)] && $::env(SCAN_REPORT) ne ""} {
  if {![file exists $::env(SCAN_REPORT)]} {
    fail "no scan chain report $::env(SCAN_REPORT)"
  }
  set channel [open $::env(SCAN_REPORT)]
  set reported {}
  set listed {}
  set chain ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) clock \S+ length (\d+)$} $line -> chain length]} {
      dict set reported $chain $length
      dict set listed $chain {}
    } elseif {[regexp {^  (\S+)$} $line -> name] && $chain ne ""} {
      dict lappend listed $chain $name
    } elseif {$line ne ""} {
      fail "$::env(SCAN_REPORT): cannot read the line '$line'"
    }
  }
  close $channel
  if {![dict size $reported]} {
    fail "$::env(SCAN_REPORT) lists no chain"
  }
  dict for {chain length} $reported {
    if {![dict exists $traced $chain]} {
      fail "the report lists chain $chain, which $top does not have"
    }
    set names [dict get $listed $chain]
    set flops [lindex [dict get $traced $chain] 2]
    if {$length != [llength $names] || $names ne $flops} {
      fail "chain $chain: the report lists $length flops, the database chains [llength $flops] in another order"
    }
  }
  puts "Chains [join [dict keys $reported] ,] agree with $::env(SCAN_REPORT)"
}

# CHAIN TABLE
set channel [open $table w]
dict for {chain entry} $traced {
  lassign $entry length inversions
  puts $channel "chain $chain length $length inversions $inversions"
  puts "chain $chain: $length flops, $inversions inversions"
}
close $channel

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist

# BENCH INCLUDE
# The bench drives every clock port from one shift clock and scan_in from its patterns, holds HIGH_PORTS at 1
# and every other input at 0.
set clocks [require_env CLOCK_PORTS]
set high [require_env HIGH_PORTS]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [regsub {\[\d+\]$} [$bterm getName] ""]
  dict set ports $name [$bterm getIoType]
}
foreach name [concat $clocks $high] {
  if {![dict exists $ports $name]} {
    fail "$top has no port $name"
  }
}

set lengths [lmap chain [dict keys $traced] {lindex [dict get $traced $chain] 0}]
set inverted [lmap chain [dict keys $traced] {expr {[lindex [dict get $traced $chain] 1] % 2}}]
set channel [open $include w]
# Icarus takes no unpacked array parameters, so the lengths come as functions.
puts $channel "localparam int CHAINS = $chains;"
foreach {function values} [list chain_length $lengths chain_inverted $inverted] {
  puts $channel "function automatic int $function\(int chain\);"
  puts $channel "  case \(chain\)"
  set chain 0
  foreach value $values {
    puts $channel "    $chain: return $value;"
    incr chain
  }
  puts $channel "    default: return -1;"
  puts $channel "  endcase"
  puts $channel "endfunction"
}
puts $channel "logic \[CHAINS-1:0\] scan_in;"
puts $channel "wire \[CHAINS-1:0\] scan_out;"
set connections {}
dict for {name direction} [lsort -stride 2 -index 0 $ports] {
  if {$name in {scan_in scan_out}} {
    lappend connections ".$name\($name\)"
  } elseif {$name in $clocks} {
    lappend connections ".$name\(shift_clock\)"
  } elseif {$direction ne "INPUT"} {
    lappend connections ".$name\(\)"
  } elseif {$name in $high} {
    lappend connections ".$name\('1\)"
  } else {
    lappend connections ".$name\('0\)"
  }
}
puts $channel "$top dut ("
puts $channel "  [join $connections ",\n  "]"
puts $channel ");"
close $channel

puts "Scan flops: $scan_flops, all in $chains chains; $spare_flops spare flops outside them"
