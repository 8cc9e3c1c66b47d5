set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set out_dir [expr {[info exists ::env(CHECK_PATHS_DIR)] ? $::env(CHECK_PATHS_DIR) : "build/paths"}]

# Setup is reported at the slow corner and hold at the fast one.
if {$corner eq "slow"} {
  set delay max
  set check setup
} else {
  set delay min
  set check hold
}

file mkdir $out_dir
set report [open [file join $out_dir $corner.txt] w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc fail {message} {
  say "PATHS FAIL: $message"
  close $::report
  exit 1
}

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

# The SDC measures the port budgets from the mean clock arrival, so the wires
# go in before it and the tree is declared built.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    fail "no parasitics file $::env(CHECK_SPEF)"
  }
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

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# GROUPS
proc require {what objects} {
  if {[llength $objects] == 0} {
    fail "nothing matches $what"
  }
  return $objects
}

proc unit_cells {pattern} {
  require "cells $pattern" [get_cells -quiet $pattern]
}

proc unit_registers {pattern clock} {
  set found {}
  foreach cell [all_registers -cells -clock $clock] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  require "registers $pattern on $clock" $found
}

set macros [require "SRAM macros" [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *]]
set registers [require registers [all_registers -cells]]
set clock_gates [require "clock gates" [get_cells -quiet -filter "ref_name =~ ICG*" *]]
set capture_cells [concat $registers $macros $clock_gates]
set capturing [dict create]
foreach cell $capture_cells {
  dict set capturing [get_full_name $cell] 1
}

# Scan stitches end at SI, and they are left out of every class, because in
# the functional mode they would give the worst hold path of most classes.
proc capture_pins {what cells} {
  set pins {}
  foreach cell $cells {
    if {![dict exists $::capturing [get_full_name $cell]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {CLK SI wclk rclk}} {
        lappend pins $pin
      }
    }
  }
  require "capture pins of $what" $pins
}

set capture_inputs [capture_pins "registers, clock gates and macros" $capture_cells]
set fabric_inputs [require "fabric inputs" [get_ports -quiet -filter "direction == input" fab_*]]
set fabric_outputs [require "fabric outputs" [get_ports -quiet -filter "direction == output" fab_*]]
set tx_ports [require "TX lane ports" [get_ports -quiet -filter "direction == output" {tx_a_* tx_b_*}]]

# CLASSES
# Each class is a list of -from/-to queries, and its row gives the worst path
# over them. Every query must find a constrained path.
set classes {}

# SCHEDULER PICK AND TIMER LOOP
# Registers and clock gates of one scheduler, its rank timers included, to
# those of the same scheduler.
set queries {}
foreach side {a b} {
  set cells [unit_cells "u_sched_$side.*"]
  lappend queries [list "scheduler [string toupper $side]" -from $cells -to [capture_pins "u_sched_$side.*" $cells]]
}
lappend classes [list "scheduler pick and timer loop" $queries]

# WRITE-BUFFER SRAM TO TX STRIP
# SRAM macros and registers of the write buffer to the TX formatter
# registers and the TX lane ports.
set tx_pins [capture_pins "TX formatters" [concat [unit_cells u_tx_a.*] [unit_cells u_tx_b.*]]]
lappend classes [list "write-buffer SRAM to TX strip" \
  [list [list "write buffer" -from [unit_cells u_write_buffer.*] -to [concat $tx_pins $tx_ports]]]]

# RX FIFO TO RETURN BUFFER
# Registers of the crossing FIFOs on core_clk, the read side, to the return
# buffer.
set return_cells [unit_cells u_return_buffer.*]
set return_pins [capture_pins "return buffer" $return_cells]
set queries {}
foreach side {a b} {
  lappend queries [list "FIFO [string toupper $side]" -from [unit_registers "u_fifo_$side.*" core_clk] -to $return_pins]
}
lappend classes [list "RX FIFO to return buffer" $queries]

# RETURN BUFFER TO FABRIC PORT
# Return buffer to the fab_* outputs.
lappend classes [list "return buffer to fabric port" \
  [list [list "return buffer" -from $return_cells -to $fabric_outputs]]]

# FABRIC INPUTS
# The fab_* inputs to every register, clock gate and SRAM macro.
lappend classes [list "fabric inputs" \
  [list [list "fabric inputs" -from $fabric_inputs -to $capture_inputs]]]

# REGISTER FILE
# Paths that start or end at a register of the register file, on core_clk
# and on cfg_clk.
set queries {}
foreach clock {core_clk cfg_clk} {
  set cells [unit_registers u_register_file.* $clock]
  lappend queries [list "from $clock" -from $cells -to [concat $capture_inputs [all_outputs]]]
  lappend queries [list "to $clock" -to [capture_pins "register file on $clock" $cells]]
}
lappend classes [list "register file" $queries]

# WORST PATHS
# Buffers and inverters are counted apart from the other cells of the data
# path. The launching cell is not counted.
proc logic_levels {path} {
  set start [get_property $path startpoint]
  set start_cell [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
  set logic 0
  set buffers 0
  set counting 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {!$counting} {
      set counting [expr {[get_full_name $pin] eq [get_full_name $start]}]
      continue
    }
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [$pin instance]
    if {[get_full_name $cell] eq $start_cell} {
      continue
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
      incr buffers
    } else {
      incr logic
    }
  }
  return [list $logic $buffers]
}

proc worst_path {delay arguments} {
  set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    return {}
  }
  lassign [logic_levels $path] logic buffers
  return [list $slack $logic $buffers [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set rows {}
set missing {}
foreach class $classes {
  lassign $class name queries
  set worst {}
  foreach query $queries {
    set result [worst_path $delay [lrange $query 1 end]]
    if {[llength $result] == 0} {
      lappend missing "$name ([lindex $query 0])"
      continue
    }
    if {[llength $worst] == 0 || [lindex $result 0] < [lindex $worst 0]} {
      set worst $result
    }
  }
  lappend rows [list $name $worst]
}

# TABLE
# Names go in as literals, because a trailing underscore would make a
# reference in reStructuredText.
proc literal {name} {
  return "``[string map {\\ {}} $name]``"
}

set header [list class "$check slack ps" logic "buf/inv" startpoint endpoint]
set lines {}
foreach row $rows {
  lassign $row name worst
  if {[llength $worst] == 0} {
    lappend lines [list $name "no path" - - - -]
    continue
  }
  lassign $worst slack logic buffers start end
  lappend lines [list $name [format %.1f $slack] $logic $buffers [literal $start] [literal $end]]
}

set widths {}
foreach column [lsearch -all $header *] {
  set width [string length [lindex $header $column]]
  foreach line $lines {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

proc table_line {widths cells} {
  set parts {}
  foreach width $widths cell $cells {
    lappend parts [format "%-${width}s" $cell]
  }
  return [string trimright [join $parts "  "]]
}

say "Worst $check path of each class at the $corner corner, wires $wires"
say ""
say $rule
say [table_line $widths $header]
say $rule
foreach line $lines {
  say [table_line $widths $line]
}
say $rule
say ""

if {[llength $missing] > 0} {
  fail "no constrained $check path in [join $missing {, }]"
}
say "PATHS PASS: every class has a constrained $check path"
close $report
