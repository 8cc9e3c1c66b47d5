set root_fanout_limit 64
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set without_tree [expr {[info exists ::env(CHECK_WITHOUT_TREE)] && $::env(CHECK_WITHOUT_TREE) == 1}]

# DESIGN
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
}
read_sdc $::env(CHECK_SDC)

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set wires "extracted ($::env(CHECK_SPEF))"
} elseif {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  source $::env(CHECK_PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  set wires "none"
}

# TREE PRESENCE
# The windows count at the pins, so they hold only with the lane and RX
# trees built. A root net with more than a few dozen loads has no tree yet.
set roots {}
foreach lane {a b} {
  set gate [get_cells -quiet -filter "ref_name =~ ICG*" "u_tx_${lane}*u_lane_clock_gate*"]
  if {[llength $gate] != 1} {
    puts "LANE FAIL: no single lane clock gate for lane [string toupper $lane] ([llength $gate] found)"
    exit 1
  }
  lappend roots [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  lappend roots [get_nets rx_clk_$lane]
}

set missing {}
foreach net $roots {
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {$fanout > $root_fanout_limit} {
    lappend missing "[get_full_name $net] drives $fanout pins"
  }
}

puts "Lane windows at the $corner corner, wires $wires"
if {[llength $missing] > 0} {
  foreach item $missing {
    puts "No clock tree: $item"
  }
  if {!$without_tree} {
    puts "LANE FAIL: the lane clock trees are not built, so the windows cannot be measured"
    exit 1
  }
  puts "Ideal clocks: the figures below test the script and measure no window"
} else {
  set_propagated_clock [all_clocks]
}

# MARGINS
# Setup and hold slack against the window constraints are the margins on
# the late and the early side of each window.
proc worst_path {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    return {}
  }
  return [list $slack [get_full_name [get_property $path endpoint]]]
}

set rows {}
foreach lane {a b} {
  set name [string toupper $lane]
  lappend rows [list $name TX [worst_path max -to [get_ports tx_${lane}_*]] [worst_path min -to [get_ports tx_${lane}_*]]]
  lappend rows [list $name RX [worst_path max -from [get_ports rx_${lane}_*]] [worst_path min -from [get_ports rx_${lane}_*]]]
}

set failures 0
puts [format "%-5s %-5s %14s %14s  %-7s %s" lane path "late side ps" "early side ps" result "worst endpoints (late, early)"]
foreach row $rows {
  lassign $row lane path late early
  set result pass
  if {[llength $late] == 0 || [llength $early] == 0} {
    set result FAIL
    incr failures
    puts [format "%-5s %-5s %14s %14s  %-7s %s" $lane $path - - $result "no constrained path"]
    continue
  }
  if {[lindex $late 0] < 0 || [lindex $early 0] < 0} {
    set result FAIL
    incr failures
  }
  puts [format "%-5s %-5s %14.1f %14.1f  %-7s %s, %s" $lane $path [lindex $late 0] [lindex $early 0] $result \
    [lindex $late 1] [lindex $early 1]]
}

if {[llength $missing] > 0} {
  puts "LANE FAIL: ideal clocks"
  exit 1
}
if {$failures > 0} {
  puts "LANE FAIL: $failures of [llength $rows] lane paths miss their window or cannot be measured"
  exit 1
}
puts "LANE PASS: every lane meets its window"
