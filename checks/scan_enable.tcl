proc fail {message} {
  puts "SCAN ENABLE FAIL: $message"
  exit 1
}

# DESIGN
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    fail "no parasitics file $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set wires "extracted ($::env(CHECK_SPEF))"
} else {
  source $::env(CHECK_PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement"
}

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# WORST ENABLE ARRIVAL
# Every scan enable and clock-gate test enable has the same shift-cycle
# requirement, so the worst setup path from scan_en ends at the latest one.
# The tree delay is its arrival less the input delay and the clock's mean
# arrival that the budget counts from.
with_output_to_variable text {
  report_checks -from [get_ports scan_en] -path_delay max -digits 4 -format full
}
if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+[v^]\s+input external delay} $text -> budget launch]} {
  puts $text
  fail "no constrained path from scan_en"
}
if {![regexp -line {^\s*([-\d.]+)\s+data arrival time} $text -> arrival]} {
  fail "no data arrival time in the report"
}
if {![regexp -line {^\s*([-\d.]+)\s+slack} $text -> slack]} {
  fail "no slack in the report"
}
regexp -line {^Endpoint: (\S+)} $text -> endpoint
set tree [expr {$arrival - $launch}]
puts "Scan enable at the $::env(CHECK_CORNER) corner, wires $wires"
puts [format "scan_en: input delay %.0f ps, latest enable %s at %.0f ps after the input, slack %.0f ps" \
  $budget $endpoint $tree $slack]
if {$slack < 0} {
  fail "scan_en misses its shift-cycle budget"
}
puts "SCAN ENABLE PASS"
