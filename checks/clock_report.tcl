set skew_limit 60.0
set insertion_limit 380.0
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

# The tree is judged on its own spread, so the OCV derates of the
# constraints are taken off.
unset_timing_derate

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

# CLOCK GROUPS
proc clock_pin_names {pins} {
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  return $names
}

# Walks from a pin through buffers and inverters to the register clock pins
# that it drives.
proc branch_sinks {start register_pins} {
  set sinks {}
  set frontier [list $start]
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $register_pins $name]} {
          lappend sinks $name
          continue
        }
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
          lappend next [get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

set groups {}
set register_pins [dict create]
foreach name [clock_pin_names [all_registers -clock core_clk -clock_pins]] {
  dict set register_pins $name 1
}
set lane_sinks [dict create]
foreach lane {a b} {
  set gate [get_cells -quiet -filter "ref_name =~ ICG*" "u_tx_${lane}*u_lane_clock_gate*"]
  if {[llength $gate] != 1} {
    puts "CLOCK FAIL: no single lane clock gate for lane [string toupper $lane] ([llength $gate] found)"
    exit 1
  }
  set gclk [get_pins -of_objects $gate -filter "direction == output"]
  set sinks [branch_sinks $gclk $register_pins]
  if {[llength $sinks] == 0} {
    puts "CLOCK FAIL: the lane clock gate [get_full_name $gate] clocks no register"
    exit 1
  }
  foreach sink $sinks {
    dict set lane_sinks $sink 1
  }
  dict set groups "lane_$lane" [list [get_nets -of_objects $gclk] $sinks]
}

set core_sinks {}
foreach name [dict keys $register_pins] {
  if {![dict exists $lane_sinks $name]} {
    lappend core_sinks $name
  }
}
# A port's net carries the port's name in the flat database.
dict set groups core_clk [list [get_nets core_clk] $core_sinks]
foreach clock {rx_clk_a rx_clk_b} {
  dict set groups $clock [list [get_nets $clock] [clock_pin_names [all_registers -clock $clock -clock_pins]]]
}

# TREE PRESENCE
# A built tree leaves no net at the root of a group with more than a few
# dozen loads, so a wide root net means that the tree is still to come.
set missing {}
dict for {group entry} $groups {
  set net [lindex $entry 0]
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {$fanout > $root_fanout_limit} {
    lappend missing "$group ([get_full_name $net] drives $fanout pins)"
  }
}

puts "Clock trees at the $corner corner, wires $wires"
if {[llength $missing] > 0} {
  foreach item $missing {
    puts "No clock tree: $item"
  }
  if {!$without_tree} {
    puts "CLOCK FAIL: no clock tree is built, so insertion and skew cannot be measured"
    exit 1
  }
  puts "Without a tree the figures below measure the unbuffered clock nets and test only the script"
}
set_propagated_clock [all_clocks]

# INSERTION AND SKEW
set failures 0
set extremes {}
puts [format "%-10s %7s %9s %9s %9s %9s  %s" group sinks "min ps" "max ps" "mean ps" "skew ps" result]
dict for {group entry} $groups {
  set sinks [lindex $entry 1]
  if {[llength $sinks] == 0} {
    puts [format "%-10s %7d  no register clock pin" $group 0]
    incr failures
    continue
  }
  set low 1e30
  set high -1e30
  set sum 0.0
  foreach name $sinks {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival < $low} {
      set low $arrival
      set earliest $name
    }
    if {$arrival > $high} {
      set high $arrival
      set latest $name
    }
    set sum [expr {$sum + $arrival}]
  }
  lappend extremes [format "%-10s earliest %s, latest %s" $group $earliest $latest]
  set skew [expr {$high - $low}]
  set result pass
  if {$skew > $skew_limit || $high > $insertion_limit} {
    set result FAIL
    incr failures
  }
  puts [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f  %s" $group [llength $sinks] $low $high \
    [expr {$sum / [llength $sinks]}] $skew $result]
}

foreach line $extremes {
  puts $line
}

if {[llength $missing] > 0} {
  puts "CLOCK FAIL: no clock tree is built"
  exit 1
}
if {$failures > 0} {
  puts "CLOCK FAIL: $failures of [dict size $groups] groups above $skew_limit ps of skew or $insertion_limit ps of insertion"
  exit 1
}
puts "CLOCK PASS: every group within $skew_limit ps of skew and $insertion_limit ps of insertion"
