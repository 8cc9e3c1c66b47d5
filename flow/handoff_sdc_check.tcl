# DESIGN
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# CONSTRAINTS
# Any error, or any name that matches nothing in the netlist, fails the read.
if {[catch {tee -variable messages [list read_sdc $::env(CHECK_SDC)]} error]} {
  puts "SDC FAIL: $error"
  exit 1
}
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*not found} $messages]
set clocks [llength [all_clocks]]
puts "SDC: $::env(CHECK_SDC), $clocks clocks, $unmatched names not found"
if {$unmatched > 0 || $clocks == 0} {
  puts "SDC FAIL"
  exit 1
}
