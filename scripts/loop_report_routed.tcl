proc fail {message} {
  puts "LOOP REPORT FAIL: $message"
  exit 1
}

foreach name {LIBS NETLIST SPEF SDC SUBBANKS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# PARTITION WITH ITS PARASITICS
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design mf_partition
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SDC's 10% derate of the register file names its Liberty cell, and would match nothing without it.
if {![llength [get_lib_cells -quiet */fakeregfile_128x64]]} {
  fail "no Liberty cell fakeregfile_128x64 in LIBS"
}

# A driver with loads but no parasitics would time as an ideal wire. The tree's dummy loads, open spare
# outputs and unused input bits drive nothing and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers in $::env(SPEF) have no parasitics, among them [join [lrange $unannotated 0 4] {, }]"
}

# WORST PATHS PER SUB-BANK
# The loop runs from a register file's read data through the forward mux, liveness, victim choice and
# shift-insert into F1. The worst path into F1 can start elsewhere, at the forward mux's select registers,
# so the worst path from any start is kept beside it. Both end at D, since SI and SE carry the scan chain.
set rows {}
foreach bank $::env(SUBBANKS) {
  set reads [get_pins -quiet -hierarchical g_subbank\[$bank\].u_subbank.g_macro*/rdata_out*]
  set forward [get_pins -quiet -hierarchical g_subbank\[$bank\].u_subbank.f1_row*/D]
  if {![llength $reads] || ![llength $forward]} {
    fail "sub-bank $bank has no loop path: [llength $reads] read data pins, [llength $forward] F1 data pins"
  }

  foreach kind {read f1} from [list [list -from $reads] {}] {
    set path [lindex [find_timing_paths {*}$from -to $forward -path_delay max -sort_by_slack] 0]
    if {$path eq ""} {
      fail "sub-bank $bank has no timed path $kind to F1"
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || [string match -nocase *inf* $slack]} {
      fail "sub-bank $bank: the worst path $kind to F1 has no slack ($slack)"
    }
    set endpoint [get_property $path endpoint]
    lappend rows [list $bank $kind $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name $endpoint] $from $endpoint]
  }
}

# TABLE
set report [open $::env(REPORT) w]
puts $report "Setup at SS, parasitics $::env(SPEF), netlist $::env(NETLIST)"
puts $report "read: from a register file's read data to F1. f1: from any start to F1."
puts $report ""
puts $report [format "%-8s  %-4s  %10s  %-64s  %s" sub-bank from "slack (ps)" start end]
foreach row $rows {
  lassign $row bank kind slack start end
  puts $report [format "%-8s  %-4s  %10.1f  %-64s  %s" $bank $kind $slack $start $end]
}
close $report

# FULL PATHS
foreach row $rows {
  lassign $row bank kind slack start end from endpoint
  set heading "Sub-bank $bank, worst path [expr {$kind eq "read" ? "from the read data" : "from any start"}] to F1"
  set report [open $::env(REPORT) a]
  puts $report "\n$heading"
  close $report
  report_checks {*}$from -to $endpoint -path_delay max -format full -fields {fanout slew cap} -digits 1 \
    >> $::env(REPORT)
}

# VERDICT
set worst {}
foreach kind {read f1} {
  set kind_rows [lsearch -all -inline -index 1 $rows $kind]
  set row [lindex [lsort -real -index 2 $kind_rows] 0]
  lappend worst [format "%s %.1f ps (sub-bank %s)" $kind [lindex $row 2] [lindex $row 0]]
}
set verdict "LOOP REPORT PASS: [llength $::env(SUBBANKS)] sub-banks, worst [join $worst {, }]"
set report [open $::env(REPORT) a]
puts $report "\n$verdict"
close $report
puts $verdict
