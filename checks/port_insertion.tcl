# PORT GROUPS
# Name, clock and port patterns. A group holds the registers of its clock
# that paths from its input ports end at or paths to its output ports start
# from.
set groups {
  fabric   core_clk {fab_*}
  command  core_clk {cmd_*}
  register cfg_clk  {reg_*}
  tx_a     core_clk {tx_a_*}
  tx_b     core_clk {tx_b_*}
  rx_a     rx_clk_a {rx_a_*}
  rx_b     rx_clk_b {rx_b_*}
}
if {[info exists ::env(CHECK_PORT_GROUPS)] && $::env(CHECK_PORT_GROUPS) ne ""} {
  set groups $::env(CHECK_PORT_GROUPS)
}

# DESIGN
# The figures are for the chip's tree balancing, so only extracted wires
# will do.
foreach name {CHECK_LIBS CHECK_LEFS CHECK_DEF CHECK_SDC CHECK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "INSERTION FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_SDC) $::env(CHECK_SPEF)] {
  if {![file readable $file]} {
    puts "INSERTION FAIL: cannot read $file"
    exit 1
  }
}

if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  read_sdc $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)
} message]} {
  puts "INSERTION FAIL: $message"
  exit 1
}

# Arrivals are the tree's own, so the OCV derates are taken off.
unset_timing_derate
set_propagated_clock [all_clocks]

# A clock net without extracted wires would be timed with no wire delay, so
# the net at every measured clock pin must be in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "Found *" $line]} {
    dict set unannotated $line 1
  }
}

# REGISTERS BY GROUP
proc clock_pins_by_cell {clock} {
  set pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict lappend pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  return $pins
}

proc pin_cells {pins} {
  set cells {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      lappend cells [get_full_name $cell]
    }
  }
  return $cells
}

set failures 0
set rows {}
foreach {group clock patterns} $groups {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    puts "INSERTION FAIL: group $group names clock $clock, which the constraints do not define"
    incr failures
    continue
  }
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    puts "INSERTION FAIL: group $group, pattern $patterns matches no port"
    incr failures
    continue
  }
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set cells {}
  if {[llength $inputs] > 0} {
    lappend cells {*}[pin_cells [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]]
  }
  if {[llength $outputs] > 0} {
    lappend cells {*}[pin_cells [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]]
  }

  set clock_pins [clock_pins_by_cell $clock]
  set sinks {}
  foreach cell [lsort -unique $cells] {
    if {[dict exists $clock_pins $cell]} {
      lappend sinks {*}[dict get $clock_pins $cell]
    }
  }
  if {[llength $sinks] == 0} {
    puts "INSERTION FAIL: group $group finds no register on $clock at its [llength $ports] ports"
    incr failures
    continue
  }

  set low 1e30
  set high -1e30
  set sum 0.0
  set bad {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        lappend bad $name
      }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend bad $name
      continue
    }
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
  if {[llength $bad] > 0} {
    puts "INSERTION FAIL: group $group has [llength $bad] clock pins without extracted wires or an arrival, such as [lindex $bad 0]"
    incr failures
    continue
  }
  lappend rows [list $group $clock [llength $ports] [llength $sinks] $low [expr {$sum / [llength $sinks]}] $high \
    $earliest $latest]
}

# REPORT
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
puts "Clock arrival at the port registers, $corner corner, extracted wires ($::env(CHECK_SPEF)), no derates"
puts [format "%-9s %-9s %6s %9s %8s %8s %8s %9s" group clock ports registers "min ps" "mean ps" "max ps" "spread ps"]
foreach row $rows {
  lassign $row group clock ports registers low mean high
  puts [format "%-9s %-9s %6d %9d %8.1f %8.1f %8.1f %9.1f" $group $clock $ports $registers $low $mean $high \
    [expr {$high - $low}]]
}
foreach row $rows {
  puts [format "%-9s earliest %s, latest %s" [lindex $row 0] [lindex $row 7] [lindex $row 8]]
}

if {$failures > 0} {
  puts "INSERTION FAIL: $failures of [expr {[llength $groups] / 3}] groups cannot be measured"
  exit 1
}
puts "INSERTION PASS: [llength $rows] groups measured"
