set side $::env(MODEL_SIDE)
set output $::env(MODEL_SLACKS)

proc fail {message} {
  puts "MODEL CHECK FAIL: $message"
  exit 1
}

foreach name {MODEL_LIBS MODEL_LEFS MODEL_NETLIST MODEL_TOP MODEL_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# DESIGN
foreach lef $::env(MODEL_LEFS) {
  read_lef $lef
}
foreach lib $::env(MODEL_LIBS) {
  if {![file readable $lib]} {
    fail "no library $lib"
  }
  read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_TOP)

# WIRES
# Only the flat side has wires. The model's arcs already hold the block's own.
if {$side eq "flat"} {
  if {![file readable $::env(MODEL_SPEF)]} {
    fail "no parasitics file $::env(MODEL_SPEF)"
  }
  read_spef $::env(MODEL_SPEF)
}

# CONSTRAINTS
read_sdc $::env(MODEL_SDC)
if {[info exists ::env(MODEL_DERATES)] && $::env(MODEL_DERATES) ne ""} {
  read_sdc $::env(MODEL_DERATES)
}

# The forwarded clocks are measured as data, against the core_clk edge that
# launches them, so that their clock to output can be compared too.
set forwarded [get_ports {tx_clk_a tx_clk_b}]
set_output_delay 0 -clock core_clk $forwarded

# PORT SLACKS
# A port's slack is the worst over the paths through it: the setup and hold
# of every path from an input, and the check at an output. A port that
# reaches no register or port keeps a number in that property, so it is
# marked untimed from its fanout instead. Clock inputs are left out.
set clock_ports {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
}

set file [open $output w]
puts $file "# $side slacks in ps"
set timed 0
set sampled {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set checks {setup max hold min}
    set reached [get_fanout -from $port -endpoints_only -flat]
  } elseif {$direction eq "output"} {
    set checks {max max min min}
    set reached [get_fanin -to $port -startpoints_only -flat]
  } else {
    continue
  }
  foreach {check delay} $checks {
    set slack [get_property $port slack_$delay]
    if {[llength $reached] == 0 || ![string is double -strict $slack] || abs($slack) > 1e20} {
      puts $file "$name $check - untimed"
      continue
    }
    puts $file "$name $check - [format %.2f $slack]"
    incr timed
    if {$timed % 97 == 1} {
      lappend sampled $port $delay $slack
    }
  }
}
close $file
puts "Slacks of the $side side: $output ($timed timed checks)"
if {$timed == 0} {
  fail "no port of the $side side is timed"
}

# PROPERTY AGAINST PATHS
# Every 97th timed check is repeated as a path search, which must give the
# same worst slack.
set disagree 0
foreach {port delay slack} $sampled {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set path_slack [get_property $path slack]
    if {$worst eq "" || $path_slack < $worst} {
      set worst $path_slack
    }
  }
  if {$worst eq "" || abs($worst - $slack) > 0.01} {
    puts "Port [get_full_name $port] ($delay): property $slack, worst path [expr {$worst eq "" ? "none" : $worst}]"
    incr disagree
  }
}
puts "Path searches agree with the port slacks on [expr {[llength $sampled] / 3 - $disagree}] of [expr {[llength $sampled] / 3}] checks"
if {$disagree > 0} {
  fail "$disagree port slacks differ from their worst paths"
}
