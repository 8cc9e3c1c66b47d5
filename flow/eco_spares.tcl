set flow_input $::env(ECO_START_DB)
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/clock_reports.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints

# START LAYOUT
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
puts [format "Start: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_lane_branch a
report_lane_branch b

# Every cell of the 1.1 layout keeps its place and master. Only the spares
# and any repair buffer on their nets are placed, and no start cell is
# resized.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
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

proc add_cell {master name x y} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "Cannot create $name ($master)"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "Cannot create net $name"
  }
  return $net
}

proc connect {cell pin net} {
  [$cell findITerm $pin] connect $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

global_route -start_incremental
remove_fillers

# ORDINARY CORE_CLK LEAVES
# A leaf that drives a clock gate is an early leaf, so that the gated
# branch behind it lands with the other registers. Spare flops stay off
# those leaves.
set early_leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict set early_leaves [$net getName] 1
    }
  }
}

proc ordinary_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set name [$net getName]
  return [expr {[string match clknet_leaf_*_core_clk $name] && ![dict exists $::early_leaves $name]}]
}

# LEAF SLACK
# A spare's clock branch loads its leaf and delays it by a few ps, which
# costs setup on the paths that the leaf's flops launch and hold on those
# that they capture. Only leaves whose flops keep enough of both on the
# start layout take a spare.
set leaf_setup [dict create]
set leaf_hold [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![ordinary_leaf $inst]} {
    continue
  }
  set leaf [[pin_net $inst CLK] getName]
  set path [string map {"\[" "\\\[" "\]" "\\\]"} [$inst getName]]
  foreach {table pin property} {leaf_setup QN slack_max leaf_hold D slack_min leaf_hold SI slack_min} {
    set slack [get_property [get_pins $path/$pin] $property]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {![dict exists [set $table] $leaf] || $slack < [dict get [set $table] $leaf]} {
      dict set $table $leaf $slack
    }
  }
}
set quiet_leaves [dict create]
dict for {leaf slack} $leaf_setup {
  if {$slack >= $::env(SPARE_LEAF_SETUP_SLACK) && [dict exists $leaf_hold $leaf]
      && [dict get $leaf_hold $leaf] >= $::env(SPARE_LEAF_HOLD_SLACK)} {
    dict set quiet_leaves $leaf 1
  }
}
puts "Scan: [dict size $quiet_leaves] of [dict size $leaf_setup] ordinary core_clk leaves keep $::env(SPARE_LEAF_SETUP_SLACK) ps\
  of setup and $::env(SPARE_LEAF_HOLD_SLACK) ps of hold"

# CHAIN LINKS
# Each link is a pair of neighbours in a chain. A spare flop can join a
# link of two flops on ordinary core_clk leaves, and the link then splits
# in two.
set chain_order {}
set order_file [open $::env(ECO_START_SCAN_ORDER)]
foreach line [split [string trim [read $order_file]] \n] {
  lappend chain_order [lindex $line 0] [lindex $line 1]
}
close $order_file

# The two stages of a synchronizer shift as one unit, so no spare goes
# between a first stage and its second.
set links {}
set previous_chain ""
set previous_name ""
foreach {chain name} $chain_order {
  if {$chain eq $previous_chain && ![string match {*.first$_DFF*} $previous_name]} {
    set from [find_inst $previous_name]
    set to [find_inst $name]
    if {[ordinary_leaf $from] && [ordinary_leaf $to]} {
      lappend links [list $chain $previous_name $name [centre $from] [centre $to] \
        [[pin_net $to CLK] getName] [[pin_net $to SE] getName]]
    }
  }
  set previous_chain $chain
  set previous_name $name
}
puts "Scan: [llength $links] links between flops on ordinary core_clk leaves"

# SPARE GROUPS
# Every group holds the same cells at the ordinary threshold voltage. The
# tie-low cell drives every input, the flop's D included, and every other
# output is left open.
set group_cells {
  inv INVx2_ASAP7_75t_R
  buf BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  and3 AND3x1_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
  tie_high TIEHIx1_ASAP7_75t_R
}

set plan_file [open $::env(SPARE_PLAN)]
set plan {}
foreach line [split [string trim [read $plan_file]] \n] {
  if {[string match #* $line]} {
    continue
  }
  lappend plan $line
}
close $plan_file

set spares {}
set spare_nets {}
set spare_flops {}
set chain_gain [dict create]
foreach entry $plan {
  lassign $entry group x_um y_um kind
  set prefix [format spare_g%02d $group]
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]

  set tie [add_cell TIELOx1_ASAP7_75t_R ${prefix}_tie_low $x $y]
  set tie_net [add_net ${prefix}_low]
  connect $tie L $tie_net
  lappend spares $tie
  lappend spare_nets $tie_net

  foreach {function master} $group_cells {
    set cell [add_cell $master ${prefix}_$function $x $y]
    lappend spares $cell
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} {
        $iterm connect $tie_net
      }
    }
    if {$function eq "flop"} {
      lappend spare_flops [list $cell $prefix $kind]
    }
  }
}

# SPARE FLOPS IN THE CHAINS
# A spare flop takes the clock leaf and the scan enable of the next flop of
# a chain link, and the net that drove that flop's SI, hold buffers
# included, so the next flop's leaf clocks both ends of the new link. The
# group takes the link whose next flop is nearest its centre, on a leaf
# that has no spare yet, in a chain that has not taken its share. The west
# band and the SRAM channels hold few flops on ordinary leaves, so that
# flop can lie 20 to 30 um away. A spare flop that far from its link would
# load the leaf and the previous flop's output, which is also a functional
# net, with a long branch. So a flop whose link is farther than the reach
# stands beside the link's next flop instead of in its group.
set chain_share 12
set leaf_share $::env(SPARE_LEAF_SHARE)
set flop_reach [expr {round($::env(SPARE_FLOP_REACH) * $dbu)}]
set leaves_taken [dict create]
foreach spare $spare_flops {
  lassign $spare flop prefix kind
  set here [centre $flop]
  set best_index -1
  set best_cost ""
  set index -1
  foreach link $links {
    incr index
    lassign $link chain previous_name next_name from to leaf enable
    if {[dict exists $chain_gain $chain] && [dict get $chain_gain $chain] >= $chain_share} {
      continue
    }
    if {![dict exists $quiet_leaves $leaf]
        || ([dict exists $leaves_taken $leaf] && [dict get $leaves_taken $leaf] >= $leaf_share)} {
      continue
    }
    set cost [distance $here $to]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_index $index
    }
  }
  if {$best_index < 0} {
    error "No chain link for [$flop getName]"
  }
  lassign [lindex $links $best_index] chain previous_name next_name from to leaf enable
  dict incr leaves_taken $leaf
  set next [find_inst $next_name]
  set scan_net [add_net ${prefix}_scan]
  connect $flop CLK [pin_net $next CLK]
  connect $flop SE [pin_net $next SE]
  connect $flop SI [pin_net $next SI]
  [$next findITerm SI] disconnect
  connect $flop QN $scan_net
  connect $next SI $scan_net
  lappend spare_nets $scan_net
  dict incr chain_gain $chain
  set place "in its group"
  if {$best_cost > $flop_reach} {
    $flop setLocation {*}[$next getLocation]
    set here [centre $flop]
    set place "beside the next flop"
  }
  puts [format "Scan: %s (%s) joins chain %d between %s and %s on %s, %.1f um from its group, %s" [$flop getName] \
    $kind $chain $previous_name $next_name $leaf [expr {double($best_cost) / $dbu}] $place]

  set links [lreplace $links $best_index $best_index \
    [list $chain $previous_name [$flop getName] $from $here $leaf $enable] \
    [list $chain [$flop getName] $next_name $here $to $leaf $enable]]
  set updated {}
  foreach {entry_chain entry_name} $chain_order {
    if {$entry_name eq $next_name} {
      lappend updated $chain [$flop getName]
    }
    lappend updated $entry_chain $entry_name
  }
  set chain_order $updated
}
dict for {chain gain} $chain_gain {
  puts "Scan: chain $chain gains $gain spare flops"
}

set order_file [open $::env(FLOW_BUILD)/scan_chains.txt w]
foreach {chain name} $chain_order {
  puts $order_file "$chain $name"
}
close $order_file

# Repair and later stages leave the spares and their tie nets alone.
foreach cell $spares {
  $cell setDoNotTouch 1
}

# PLACEMENT AND ROUTING
# Start cells are held firm while the spares are legalized into the free
# sites nearest their group's centre. Each spare flop adds a pin to a clock
# leaf, whose extracted wires are then replaced by estimates until it is
# routed again, and those estimates shift the clock at the leaf's other
# sinks. So the changed nets are routed before any repair, and repair runs
# only on what the extracted wires show. It may not resize or move a start
# cell, so it can only buffer the new scan links. Hold is repaired only
# where it misses the margin that the released layout was repaired to.
# The lane strips between the launch and capture flops and the pins are
# blocked while new cells are legalized, and opened again afterwards.
proc legalize_new_cells {start_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus FIRM
    }
  }
  set core [$block getCoreArea]
  set strip [odb::dbBlockage_create $block [expr {round($::env(SPARE_LANE_STRIP_WEST) * $dbu)}] [$core yMin] \
    [$core xMax] [$core yMax]]
  global_connect
  detailed_placement
  odb::dbBlockage_destroy $strip
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
    }
  }
  check_placement
}

proc repair_new_nets {start_cells spare_nets} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $spare_nets {
    if {[string match spare_g*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -skip_cell_moves
  }
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
}

# Nets with a new, moved or resized cell lose their wires and are routed
# again. Every other wire stays as it is.
proc route_changed_nets {start_cells} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 0 1]
        eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $::env(FLOW_BUILD)/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  return [dict size $touched]
}

proc electrical_violations {} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

legalize_new_cells $start_cells
set rerouted [route_changed_nets $start_cells]

# A second round repairs what the extracted wires show. The stage fails if
# a slew or load violation is still left.
set electrical [electrical_violations]
set hold [sta::worst_slack -min]
puts [format "After the first route: %d slew and capacitance violations, setup %.1f ps, hold %.1f ps" \
  $electrical [sta::worst_slack -max] $hold]
if {$electrical > 0 || $hold < $::env(FLOW_ECO_HOLD_MARGIN) || [sta::worst_slack -max] < 0} {
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
  global_route -start_incremental
  repair_new_nets $start_cells $spare_nets
  legalize_new_cells $start_cells
  set rerouted [route_changed_nets $start_cells]
  set electrical [electrical_violations]
  puts "Slew and capacitance violations after the second route: $electrical"
}
set violations [drt::detailed_route_num_drvs]
check_antennas

set added 0
set moved 0
set resized 0
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    if {[string match spare_* $name]} {
      incr spare_count
    } else {
      puts "Repair: $name ($master)"
    }
  } elseif {[lindex [dict get $start_cells $name] 0] ne [$inst getLocation]} {
    incr moved
    puts "Moved: $name from [lindex [dict get $start_cells $name] 0] to [$inst getLocation]"
  } elseif {[lindex [dict get $start_cells $name] 1] ne $master} {
    incr resized
  }
}
set removed 0
dict for {name place} $start_cells {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $place 1]]} {
    incr removed
  }
}
puts "Spares: [llength $plan] groups, $spare_count cells"
puts "ECO cells added $added, moved $moved, resized $resized, removed $removed; nets rerouted $rerouted"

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
if {$electrical > 0} {
  report_check_types -max_slew -max_capacitance -violators
  error "Slew or capacitance violations left after the ECO: $electrical"
}

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# RESULTS
write_db $::env(FLOW_BUILD)/fill.odb
write_def $::env(FLOW_BUILD)/final.def

set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_BUILD)/final.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
report_cells "Spares"
puts "Setup:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "Hold:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_checks -through [get_pins spare_*/SI] -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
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
  eco_cells_removed $removed eco_nets_rerouted $rerouted spare_groups [llength $plan] spare_cells $spare_count \
  router_violations $violations unrouted_nets $unrouted wire_length_um $wire_length]
