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

# Every cell of the released layout keeps its place and master. Only the
# cells added here are placed, and repair may not resize a start cell.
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
  lappend ::added_cells $cell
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

proc nearest_core_clock_net {x y exclude} {
  set best ""
  set best_distance ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || $net eq $exclude || ![string match *_core_clk [$net getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "No core_clk leaf near ($x, $y)"
  }
  puts "Clock: [$best getName] for the flop at ($x, $y)"
  return $best
}

set added_cells {}
global_route -start_incremental
remove_fillers

# CORE REFUSE
# The reset synchronizer's three refuse terms are merged into other logic in
# the start netlist, so a low-active copy is built beside it. The second
# synchronizer stage holds the synchronized pin level, so its QN is the
# request term, and the QN pins of the two reset stages are their inverses.
set sync_second [find_inst {u_core_reset.u_sync.second$_DFF_P_}]
set reset_stage [find_inst {u_core_reset.reset_stage$_DFF_P_}]
set release_stage [find_inst {u_core_reset.release_stage$_DFF_P_}]
lassign [$reset_stage getLocation] x y

set stages_clear [add_net eco_core_reset_stages_clear_n]
set refuse_n [add_net eco_core_refuse_n]
set cell [add_cell NAND2x1_ASAP7_75t_R eco_core_refuse_stages_nand $x $y]
connect $cell A [pin_net $reset_stage QN]
connect $cell B [pin_net $release_stage QN]
connect $cell Y $stages_clear
set cell [add_cell NOR2x1_ASAP7_75t_R eco_core_refuse_nor $x $y]
connect $cell A [pin_net $sync_second QN]
connect $cell B $stages_clear
connect $cell Y $refuse_n

# LANES
# The delayed lane bit and the enable gates go beside the lane clock gate,
# and the valid clear beside the tx_valid launch flop. Nothing is added on
# the launch flops' outputs or on the lane clock branch.
set chain_links {}
foreach lane {a b} {
  set gate [find_inst u_tx_${lane}.u_lane_clock_gate.u_cell]
  set valid_flop [find_inst u_tx_${lane}.tx_valid\$_DFF_P_]
  set lane_on [pin_net $gate ENA]
  set scan_enable [pin_net $valid_flop SE]
  set valid_next [pin_net $valid_flop D]

  # The lane bit's driver was sized for the clock gate alone, so the new
  # loads hang on a buffer of their own beside the gate.
  lassign [$gate getLocation] x y
  set lane_bit [add_net eco_${lane}_lane_on]
  set cell [add_cell BUFx2_ASAP7_75t_R eco_${lane}_lane_on_buffer $x $y]
  connect $cell A $lane_on
  connect $cell Y $lane_bit

  # The clock gate sits on an early core_clk leaf, so that the lane branch
  # behind it lands with the other registers. The new flop takes the leaf
  # of the nearest register clocked straight from core_clk instead.
  set core_clock [nearest_core_clock_net $x $y [pin_net $gate CLK]]

  set delayed_n [add_net eco_${lane}_lane_on_delayed_n]
  set flop [add_cell SDFHx1_ASAP7_75t_R u_tx_${lane}.lane_on_delayed\$_DFF_P_ $x $y]
  connect $flop CLK $core_clock
  connect $flop D $lane_bit
  connect $flop SE $scan_enable
  connect $flop QN $delayed_n
  lappend chain_links $flop

  set held [add_net eco_${lane}_lane_held_n]
  set enable [add_net eco_${lane}_lane_clock_enable]
  set cell [add_cell NAND2x1_ASAP7_75t_R eco_${lane}_lane_held_nand $x $y]
  connect $cell A $delayed_n
  connect $cell B $refuse_n
  connect $cell Y $held
  set cell [add_cell OR2x2_ASAP7_75t_R eco_${lane}_lane_clock_enable_or $x $y]
  connect $cell A $held
  connect $cell B $lane_bit
  connect $cell Y $enable
  [$gate findITerm ENA] disconnect
  connect $gate ENA $enable

  lassign [$valid_flop getLocation] x y
  set valid_gated [add_net eco_${lane}_tx_valid_next]
  set cell [add_cell AND3x1_ASAP7_75t_R eco_${lane}_tx_valid_clear_and $x $y]
  connect $cell A $valid_next
  connect $cell B $lane_bit
  connect $cell C $refuse_n
  connect $cell Y $valid_gated
  [$valid_flop findITerm D] disconnect
  connect $valid_flop D $valid_gated
}

# SCAN
# Each new flop joins the chain link of ungated core_clk flops that passes
# closest to it, and the chain order file follows.
set order {}
set order_file [open $::env(ECO_START_SCAN_ORDER)]
foreach line [split [string trim [read $order_file]] \n] {
  lappend order [lindex $line 0] [lindex $line 1]
}
close $order_file

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

foreach flop $chain_links {
  set here [centre $flop]
  set best {}
  set best_cost {}
  set previous_chain ""
  set previous_name ""
  foreach {chain name} $order {
    if {$chain eq $previous_chain && [string match *_core_clk [[pin_net [find_inst $previous_name] CLK] getName]]
        && [string match *_core_clk [[pin_net [find_inst $name] CLK] getName]]} {
      set from [centre [find_inst $previous_name]]
      set to [centre [find_inst $name]]
      set cost [expr {[distance $from $here] + [distance $here $to] - [distance $from $to]}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $chain $previous_name $name]
      }
    }
    set previous_chain $chain
    set previous_name $name
  }
  if {$best eq ""} {
    error "No chain link for [$flop getName]"
  }
  lassign $best chain previous_name next_name
  set next [find_inst $next_name]
  connect $flop SI [pin_net $next SI]
  [$next findITerm SI] disconnect
  connect $next SI [pin_net $flop QN]
  puts [format "Scan: %s joins chain %d between %s and %s (%.1f um longer)" [$flop getName] $chain \
    $previous_name $next_name [expr {double($best_cost) / $dbu}]]

  set updated {}
  foreach {entry_chain entry_name} $order {
    if {$entry_name eq $next_name} {
      lappend updated $chain [$flop getName]
    }
    lappend updated $entry_chain $entry_name
  }
  set order $updated
}

set order_file [open $::env(FLOW_BUILD)/scan_chains.txt w]
foreach {chain name} $order {
  puts $order_file "$chain $name"
}
close $order_file

# PLACEMENT AND ROUTING
# Start cells are held firm while the new cells are legalized into the free
# sites nearest to where they were put, and repair may not resize or move a
# start cell, so it can only add buffers. Hold is repaired only where it
# misses the margin that the released layout was repaired to, because the
# repair otherwise pads every narrow end.
proc legalize_new_cells {start_cells} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus FIRM
    }
  }
  global_connect
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
    }
  }
  check_placement
}

proc repair_new_nets {start_cells} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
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
repair_new_nets $start_cells
legalize_new_cells $start_cells
set rerouted [route_changed_nets $start_cells]

# The new wires are only estimated until they are routed, so slew and load
# are checked again on the extracted wires, and a second round repairs
# what they show. The stage fails if a violation is still left.
set electrical [electrical_violations]
puts "Slew and capacitance violations after the first route: $electrical"
if {$electrical > 0} {
  report_check_types -max_slew -max_capacitance -violators
  global_route -start_incremental
  repair_new_nets $start_cells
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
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
report_cells "ECO"
puts "Setup:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "Hold:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_checks -through [get_pins {u_tx_a.u_lane_clock_gate.u_cell/ENA u_tx_b.u_lane_clock_gate.u_cell/ENA}] -corner slow -digits 1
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
  eco_cells_removed $removed eco_nets_rerouted $rerouted \
  router_violations $violations unrouted_nets $unrouted wire_length_um $wire_length]
