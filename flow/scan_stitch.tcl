set block [ord::get_db_block]
set chain_count 24

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {$bterms ne {}} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# FLOPS BY CLOCK DOMAIN
# The two stages of a synchronizer shift as one unit, first stage ahead, so
# a first stage never ends a chain and feeds only its own second stage.
set units {}
set seconds {}
foreach inst [$block getInsts] {
  if {[string match {*.second$_DFF*} [$inst getName]]} {
    dict set seconds [$inst getName] $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $seconds $name]} {
    continue
  }
  set members [list $inst]
  if {[regsub {\.first(\$_DFF\w*)$} $name {.second\1} second_name]} {
    if {![dict exists $seconds $second_name]} {
      error "Synchronizer stage $name has no second stage"
    }
    lappend members [dict get $seconds $second_name]
  }
  set domain [clock_port [$inst findITerm CLK]]
  foreach member $members {
    if {[clock_port [$member findITerm CLK]] ne $domain} {
      error "Synchronizer $name has stages in two clock domains"
    }
  }
  if {$domain eq ""} {
    error "No clock port reaches flop $name"
  }
  lassign [$inst getLocation] x y
  dict lappend units $domain [list $x $y $members]
}

# CHAINS PER DOMAIN
# The chain ranges of each clock come from the table that the shift-mode
# constraints also read, so each scan port is timed against its own chain.
source constraints/scan_chains.tcl
dict for {domain list} $units {
  set count 0
  foreach unit $list {
    incr count [llength [lindex $unit 2]]
  }
  dict set flop_counts $domain $count
  if {![dict exists $scan_chain_clocks $domain]} {
    error "Clock domain $domain has no chains in constraints/scan_chains.tcl"
  }
  lassign [dict get $scan_chain_clocks $domain] low high
  dict set chains_of $domain [expr {$high - $low + 1}]
}
set listed 0
dict for {domain range} $scan_chain_clocks {
  incr listed [expr {[lindex $range 1] - [lindex $range 0] + 1}]
}
if {$listed != $chain_count} {
  error "constraints/scan_chains.tcl lists $listed chains, not $chain_count"
}

# ORDER BY LOCATION
# Each chain takes a strip of its domain's flops by x. It runs north up the
# strip's west half and back south down the east half, so both its ends lie
# near the scan ports on the south edge.
set chains {}
dict for {domain list} $units {
  set sorted [lsort -integer -index 0 $list]
  set strips [dict get $chains_of $domain]
  set size [llength $sorted]
  for {set k 0} {$k < $strips} {incr k} {
    set first [expr {$k * $size / $strips}]
    set last [expr {($k + 1) * $size / $strips - 1}]
    set strip [lrange $sorted $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set flops {}
    set x_sum 0.0
    foreach unit [concat $west $east] {
      lappend flops {*}[lindex $unit 2]
      set x_sum [expr {$x_sum + [lindex $unit 0]}]
    }
    lappend chains [list [expr {$x_sum / max(1, [llength $strip])}] $domain $flops]
  }
}

# SCAN PORTS
# Within a domain the chains take its port indices in order of x.
set chains [lsort -real -index 0 $chains]
set ports {}
set next_index {}
dict for {domain range} $scan_chain_clocks {
  dict set next_index $domain [lindex $range 0]
}
foreach chain $chains {
  set domain [lindex $chain 1]
  set i [dict get $next_index $domain]
  dict incr next_index $domain
  if {[$block findBTerm "scan_in\[$i\]"] eq "NULL"} {
    error "No port scan_in\[$i\]"
  }
  lappend ports [list 0 $i]
}

# STITCHING
# The scan_out ports are tied low in the netlist. The ties and their buffers
# are taken out once the chain ends drive the ports.
set old_outputs {}
set order_file [open $::env(FLOW_BUILD)/scan_chains.txt w]
foreach chain $chains port $ports {
  lassign $chain x domain flops
  set index [lindex $port 1]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $net
  }
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      $output connect $net
    }
    puts $order_file "$index [string map {\\ {}} [$flop getName]]"
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    lappend old_outputs $old_net
  }
  if {[$net getBTerms] ne {}} {
    puts "Scan: chain $index ends on a net that already drives a port"
  }
  $scan_out connect $net
  puts [format "Scan: chain %2d  %-9s %5d flops  %s ... %s" $index $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $order_file

set removed 0
foreach net $old_outputs {
  while {$net ne "NULL" && [$net getBTerms] eq {}} {
    set loads 0
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set next [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
puts "Scan: $removed tie and buffer cells behind scan_out removed"
dict for {domain count} $flop_counts {
  puts [format "Scan: %-9s %6d flops in %2d chains" $domain $count [dict get $chains_of $domain]]
}
