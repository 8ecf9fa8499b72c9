read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# SPARES AND THEIR TIE CELLS
# Vectorless activity, the timer's default, since the spares take no part in the bench's workload. Each
# group's figures are summed from the per-instance report.
proc group_power {cells} {
  set report [sta::redirect_string_begin; report_power -instances $cells -digits 9; sta::redirect_string_end]
  set sums {0 0 0 0}
  set rows 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\S+$} $line -> internal switching leakage total]} {
      set sums [list [expr {[lindex $sums 0] + $internal}] [expr {[lindex $sums 1] + $switching}] \
        [expr {[lindex $sums 2] + $leakage}] [expr {[lindex $sums 3] + $total}]]
      incr rows
    }
  }
  if {$rows != [llength $cells]} {
    puts "SPARE POWER FAIL: $rows report lines for [llength $cells] cells"
    exit 1
  }
  return $sums
}

set all [get_cells spare_*]
set flops [get_cells -filter "ref_name =~ SDFH*" spare_*]
if {![llength $all] || ![llength $flops]} {
  puts "SPARE POWER FAIL: no spare cells"
  exit 1
}
foreach {name cells} [list "all spares and tie cells" $all "spare flops" $flops] {
  lassign [group_power $cells] internal switching leakage total
  puts [format "%-26s %4d cells  internal %.4f  switching %.4f  leakage %.5f  total %.4f mW" $name [llength $cells] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
