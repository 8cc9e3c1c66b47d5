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

# EGRESS REGISTER
# The flop is found by its register name and then traced from the port
# through the inverters and buffers that drive it, so a renamed or
# restructured register stops the stage instead of rewiring the wrong flop.
proc egress_flop {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "u_return_buffer.fab_rdata_valid\$*" [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 1} {
    error "[llength $flops] cells named as the egress valid register"
  }
  set flop [lindex $flops 0]
  set net [[$block findBTerm fab_rdata_valid] getNet]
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
      error "fab_rdata_valid is not driven by [$flop getName] through inverters and buffers"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $flop
}

# CORE REFUSE
# The low-active refuse as the NOR beside the core reset synchronizer
# drives it. The NOR stands about 110 um from the egress register, so a
# spare buffer beside the NOR repeats it, and the NOR's own net gains only
# a short stub.
set refuse_root [$block findNet eco_core_refuse_n]
if {$refuse_root eq "NULL"} {
  error "No net eco_core_refuse_n in the start layout"
}
set refuse_driver [[net_driver $refuse_root] getInst]
if {![string match NOR* [[$refuse_driver getMaster] getName]]} {
  error "eco_core_refuse_n is driven by [[$refuse_driver getMaster] getName], not by the refuse NOR"
}

# SPARE CELLS
# A spare is free when every input is still on its group's tie net and its
# output is open.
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

proc nearest_spare {kind target} {
  set best ""
  set best_gap ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_g\[0-9\]+_${kind}\$" [$inst getName]] || ![spare_free $inst]} {
      continue
    }
    set gap [distance [centre $target] [centre $inst]]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "No free spare $kind near [$target getName]"
  }
  return $best
}

# Every endpoint that the refuse reaches, and the egress register's D, with
# their slack before the change, to show what the added stub costs them.
proc refuse_endpoints {} {
  set slacks [dict create]
  foreach path [find_timing_paths -through [get_nets eco_core_refuse_n] -path_delay max -corner slow \
      -group_path_count 1000 -endpoint_path_count 1] {
    dict set slacks [get_property [get_property $path endpoint] full_name] [get_property $path slack]
  }
  return $slacks
}

set refuse_before [refuse_endpoints]
set d_before [get_property [get_pins [pin_path [[egress_flop] findITerm D]]] slack_max]
set d_hold_before [get_property [get_pins [pin_path [[egress_flop] findITerm D]]] slack_min]

global_route -start_incremental

# REWIRING
# The AND2 nearest the egress register goes in front of its D, and the
# buffer nearest the NOR drives the AND2's other input, so D is low while
# the core refuses transfers. Only connections change.
set flop [egress_flop]
set and2 [nearest_spare and2 $flop]
set buffer [nearest_spare buf $refuse_driver]
set and2_tie [pin_net $and2 A]
set buffer_tie [pin_net $buffer A]
set d_net [pin_net $flop D]
puts [format "Egress register %s (D on %s, driven by %s): %s %s um away, %s %s um from the NOR, %s um between them" \
  [$flop getName] [$d_net getName] [[[net_driver $d_net] getInst] getName] [$and2 getName] \
  [um [distance [centre $flop] [centre $and2]]] [$buffer getName] \
  [um [distance [centre $refuse_driver] [centre $buffer]]] [um [distance [centre $buffer] [centre $and2]]]]

set clear_net [odb::dbNet_create $block eco_rdata_refuse_n]
set next_net [odb::dbNet_create $block eco_rdata_valid_next]
if {$clear_net eq "NULL" || $next_net eq "NULL"} {
  error "The new net names are taken"
}

# The spares are dont_touch so that repair leaves them alone. They keep the
# mark once taken.
$and2 setDoNotTouch 0
$buffer setDoNotTouch 0
[$and2 findITerm A] disconnect
[$and2 findITerm B] disconnect
[$buffer findITerm A] disconnect
[$flop findITerm D] disconnect
[$buffer findITerm A] connect $refuse_root
[$buffer findITerm Y] connect $clear_net
[$and2 findITerm A] connect $d_net
[$and2 findITerm B] connect $clear_net
[$and2 findITerm Y] connect $next_net
[$flop findITerm D] connect $next_net
$and2 setDoNotTouch 1
$buffer setDoNotTouch 1
set taken [list $and2 $buffer]

set changed_nets [dict create]
foreach net [list $d_net $refuse_root $and2_tie $buffer_tie $clear_net $next_net] {
  dict set changed_nets [$net getName] $net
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
set d_pin [pin_path [$flop findITerm D]]
puts [format "Egress register D: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $d_before \
  [get_property [get_pins $d_pin] slack_max] $d_hold_before [get_property [get_pins $d_pin] slack_min]]
puts "Endpoints through the refuse NOR's net, setup at SS before and after:"
set refuse_after [refuse_endpoints]
set worst_loss 0.0
dict for {endpoint before} $refuse_before {
  set after [expr {[dict exists $refuse_after $endpoint] ? [dict get $refuse_after $endpoint] : "none"}]
  if {$after eq "none"} {
    puts [format "  %-60s %7.1f -> none" $endpoint $before]
    continue
  }
  puts [format "  %-60s %7.1f -> %7.1f ps" $endpoint $before $after]
  set worst_loss [expr {max($worst_loss, $before - $after)}]
}
puts [format "Largest loss through the refuse: %.1f ps over %d endpoints" $worst_loss [dict size $refuse_before]]
report_checks -to [get_pins $d_pin] -path_delay max -corner slow -digits 1 -fields {slew cap}
report_checks -to [get_pins $d_pin] -through [get_nets eco_rdata_refuse_n] -path_delay max -corner slow -digits 1 -fields {slew cap}
report_checks -to [get_pins $d_pin] -path_delay min -corner fast -digits 1
report_checks -to [get_ports fab_rdata_valid] -path_delay max -corner slow -digits 1
report_checks -to [get_ports fab_rdata_valid] -path_delay min -corner fast -digits 1
foreach lane {a b} {
  report_checks -to [get_ports cmd_${lane}_valid] -path_delay max -corner slow -digits 1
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
  eco_cells_removed $removed eco_nets_rewired [dict size $changed_nets] spares_taken [llength $taken] \
  router_violations $violations unrouted_nets $unrouted wire_length_um $wire_length]
