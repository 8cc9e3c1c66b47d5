read_db $::env(CHAIN_DB)
set block [ord::get_db_block]

# Scan input or scan port that a net reaches through buffers and inverters.
proc next_stop {net} {
  set stops {}
  set pending [list $net]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend stops [list flop [$inst getName]]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $stops
}

# EXPECTED ORDER
set order_file [open $::env(CHAIN_ORDER)]
set expected {}
foreach line [split [read $order_file] \n] {
  if {[llength $line] == 2} {
    dict lappend expected [lindex $line 0] [lindex $line 1]
  }
}
close $order_file

# TRACE
set failures 0
set total 0
dict for {chain flops} $expected {
  set traced {}
  set stops [next_stop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $stops] == 1 && [lindex $stops 0 0] eq "flop"} {
    set name [lindex $stops 0 1]
    lappend traced [string map {\\ {}} $name]
    set stops [next_stop [[[$block findInst $name] findITerm QN] getNet]]
  }
  set end [lindex $stops 0]
  if {$traced ne $flops || [llength $stops] != 1 || $end ne [list port "scan_out\[$chain\]"]} {
    puts "Chain $chain: FAIL after [llength $traced] of [llength $flops] flops, then $stops"
    incr failures
  } else {
    puts "Chain $chain: [llength $traced] flops from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  incr total [llength $traced]
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
puts "Chains: [dict size $expected], flops on them: $total of $flop_count"
if {$failures || [dict size $expected] != 24 || $total != $flop_count} {
  puts "SCAN CHAINS FAIL"
  exit 1
}
puts "SCAN CHAINS PASS"
