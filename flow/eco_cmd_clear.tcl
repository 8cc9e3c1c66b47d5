set flow_input $::env(ECO_START_DB)
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/clock_reports.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints

# START LAYOUT
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
puts [format "Start: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Every cell, fill included, keeps its master, place and status: the change
# is made on the metal layers alone.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
    [$inst getPlacementStatus] [$inst getOrient]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "No instance $name in the start layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "Net [$net getName] has no driving cell"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc pin_path {iterm} {
  return "[string map {"\[" "\\\[" "\]" "\\\]"} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# COMMAND STAGE
# The flop is found by its register name and then traced from the port
# through the inverters and buffers that drive it, so a renamed or
# restructured stage stops the stage instead of rewiring the wrong flop.
proc command_flop {lane} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "u_sched_${lane}.cmd_valid\$*" [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 1} {
    error "Lane $lane: [llength $flops] cells named as its command stage"
  }
  set flop [lindex $flops 0]
  set port [$block findBTerm cmd_${lane}_valid]
  set net [$port getNet]
  set steps 0
  while {1} {
    set driver [net_driver $net]
    set inst [$driver getInst]
    if {$inst eq $flop} {
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [incr steps] > 8} {
      error "Lane $lane: cmd_${lane}_valid is not driven by [$flop getName] through inverters and buffers"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $flop
}

# CORE REFUSE
# The low-active refuse as the NOR beside the core reset synchronizer
# drives it. Its buffered branch feeds the TX lanes' clears, and a new sink
# there would slow those, so the change never takes the refuse from a
# branch.
set refuse_root [$block findNet eco_core_refuse_n]
if {$refuse_root eq "NULL"} {
  error "No net eco_core_refuse_n in the start layout"
}
set refuse_driver [[net_driver $refuse_root] getInst]
if {![string match NOR* [[$refuse_driver getMaster] getName]]} {
  error "eco_core_refuse_n is driven by [[$refuse_driver getMaster] getName], not by the refuse NOR"
}

# SPARE GROUPS
# A group is free for the change when its AND2 and its buffer still have
# every input on the group's tie net and their outputs open.
proc spare_free {cell} {
  set tie [[[ord::get_db_block] findInst [regsub {_[a-z0-9]+$} [$cell getName] _tie_low]] findITerm L]
  set tie_net [$tie getNet]
  foreach iterm [$cell getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] ne $tie_net} {
      return 0
    }
    if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_group {flop taken} {
  set block [ord::get_db_block]
  set best ""
  set best_gap ""
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_and2$} [$inst getName] -> group] || $group in $taken} {
      continue
    }
    set buffer [$block findInst spare_g${group}_buf]
    if {$buffer eq "NULL" || ![spare_free $inst] || ![spare_free $buffer]} {
      continue
    }
    set gap [distance [centre $flop] [centre $inst]]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $group
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "No free spare group for [$flop getName]"
  }
  return $best
}

global_route -start_incremental

# REWIRING
# The AND2 goes in front of the command stage's D, and the buffer repeats
# the refuse into the AND2's other input, so D is low while the core
# refuses transfers. The lane whose group lies nearest the NOR takes the
# refuse from it, and each further lane's buffer repeats the buffer of the
# lane before it, so the NOR drives one new sink. Only connections change.
set lanes {}
set taken {}
foreach lane {a b} {
  set flop [command_flop $lane]
  set group [nearest_group $flop $taken]
  lappend taken $group
  set gap [distance [centre $refuse_driver] [centre [find_inst spare_g${group}_buf]]]
  lappend lanes [list $gap $lane $flop $group]
}

set changed_nets [dict create]
set refuse_net $refuse_root
foreach entry [lsort -integer -index 0 $lanes] {
  lassign $entry gap lane flop group
  set and2 [find_inst spare_g${group}_and2]
  set buffer [find_inst spare_g${group}_buf]
  set tie_net [pin_net $and2 A]
  set d_net [pin_net $flop D]
  puts [format "Lane %s: %s (D on %s, driven by %s), group %02d %s um away, refuse from %s" \
    $lane [$flop getName] [$d_net getName] [[[net_driver $d_net] getInst] getName] $group \
    [um [distance [centre $flop] [centre $and2]]] [$refuse_net getName]]

  set clear_net [odb::dbNet_create $block eco_cmd_${lane}_refuse_n]
  set next_net [odb::dbNet_create $block eco_cmd_${lane}_valid_next]
  if {$clear_net eq "NULL" || $next_net eq "NULL"} {
    error "Lane $lane: the new net names are taken"
  }

  # The spares are dont_touch so that repair leaves them alone. They keep
  # the mark once taken.
  $and2 setDoNotTouch 0
  $buffer setDoNotTouch 0
  [$and2 findITerm A] disconnect
  [$and2 findITerm B] disconnect
  [$buffer findITerm A] disconnect
  [$flop findITerm D] disconnect
  [$and2 findITerm A] connect $d_net
  [$buffer findITerm A] connect $refuse_net
  [$buffer findITerm Y] connect $clear_net
  [$and2 findITerm B] connect $clear_net
  [$and2 findITerm Y] connect $next_net
  [$flop findITerm D] connect $next_net
  $and2 setDoNotTouch 1
  $buffer setDoNotTouch 1
  foreach net [list $d_net $refuse_net $tie_net $clear_net $next_net] {
    dict set changed_nets [$net getName] $net
  }
  set refuse_net $clear_net
}

# ROUTING
# The changed nets lose their wires and are routed again on M2 to M7. The
# fill and the power grid stay as they are, and other wires move only
# where the detailed router clears a violation of the new ones.
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(FLOW_BUILD)/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas

# CELLS
# No cell may be added, removed, moved, flipped or resized, fill included.
set added 0
set moved 0
set resized 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    puts "Added: $name ([[$inst getMaster] getName])"
    continue
  }
  lassign [dict get $start_cells $name] location master status orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $status ne [$inst getPlacementStatus]} {
    incr moved
    puts "Moved: $name"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts "Resized: $name"
  }
}
dict for {name place} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    puts "Removed: $name"
  }
}
# The sign-off run counts the rerouted nets, the neighbours that the
# router moved included.
puts "ECO cells added $added, moved $moved, resized $resized, removed $removed; nets rewired [dict size $changed_nets]"

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "Router violations: $violations, unrouted nets: $unrouted"

# ELECTRICAL AND TIMING
# Nothing may be repaired, so a slew or load violation, a setup miss or a
# hold miss below the released margin stops the stage.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "After routing: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $setup $hold $electrical]

puts "Changed nets:"
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set driver [net_driver $net]
  set sta_net [get_nets [$net getName]]
  set setup_paths [find_timing_paths -through $sta_net -path_delay max -corner slow]
  set hold_paths [find_timing_paths -through $sta_net -path_delay min -corner fast]
  set setup_slack [expr {[llength $setup_paths] ? [format %.1f [get_property [lindex $setup_paths 0] slack]] : "none"}]
  set hold_slack [expr {[llength $hold_paths] ? [format %.1f [get_property [lindex $hold_paths 0] slack]] : "none"}]
  puts [format "  %-28s %6s um, %2d sinks, driver %s, setup %s ps at SS, hold %s ps at FF" [$net getName] [um $length] \
    [expr {[llength [$net getITerms]] - 1}] [[$driver getInst] getName] $setup_slack $hold_slack]
  report_net -digits 2 [$net getName]
}
foreach lane {a b} {
  set flop [command_flop $lane]
  set d_pin [pin_path [$flop findITerm D]]
  puts [format "Lane %s command stage D: setup %.1f ps, hold %.1f ps" $lane \
    [get_property [get_pins $d_pin] slack_max] [get_property [get_pins $d_pin] slack_min]]
  report_checks -to [get_pins $d_pin] -path_delay max -corner slow -digits 1 -fields {slew cap}
  report_checks -to [get_pins $d_pin] -through [get_nets eco_cmd_${lane}_refuse_n] -path_delay max -corner slow -digits 1 -fields {slew cap}
  report_checks -to [get_pins $d_pin] -path_delay min -corner fast -digits 1
  report_checks -to [get_ports cmd_${lane}_valid] -path_delay max -corner slow -digits 1
  report_checks -to [get_ports cmd_${lane}_valid] -path_delay min -corner fast -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$violations > 0 || $unrouted > 0 || $electrical > 0 || $added + $moved + $resized + $removed > 0} {
  error "The metal-only change is not clean: $violations router violations, $unrouted unrouted nets,\
    $electrical slew or load violations, $added added, $moved moved, $resized resized, $removed removed cells"
}
if {$setup < 0 || $hold < $::env(FLOW_ECO_HOLD_MARGIN)} {
  report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
  error [format "Timing after the change: setup %.1f ps, hold %.1f ps" $setup $hold]
}

# RESULTS
write_db $::env(FLOW_BUILD)/fill.odb
write_def $::env(FLOW_BUILD)/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_BUILD)/final.v
file copy -force $::env(ECO_START_SCAN_ORDER) $::env(FLOW_BUILD)/scan_chains.txt
set net_file [open $::env(FLOW_BUILD)/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $net_file $name
}
close $net_file

# REPORTS
report_cells "Metal-only change"
puts "Setup:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "Hold:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_lane_branch a
report_lane_branch b

set wire_length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    incr wire_length [$wire getLength]
  }
}
set wire_length [format %.1f [expr {double($wire_length) / $dbu}]]

# The stage takes the name of the last stage of the released flow, so the
# checks of a routed layout read it as they read that one.
write_metrics fill [dict create eco_cells_added $added eco_cells_moved $moved eco_cells_resized $resized \
  eco_cells_removed $removed eco_nets_rewired [dict size $changed_nets] spares_taken [expr {2 * [llength $taken]}] \
  router_violations $violations unrouted_nets $unrouted wire_length_um $wire_length]
