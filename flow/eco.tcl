set flow_input $::env(FLOW_BUILD)/route.odb
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/clock_reports.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# TIMING ON THE ROUTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "Before the ECO: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ECO ROUND
# Only endpoints that still fail on extracted wires are repaired. Cells that
# the repair adds or moves lose the wires of all their nets, which are then
# routed again, and every other wire stays as it is.
set eco_cells 0
if {$setup_before < 0 || $hold_before < $::env(FLOW_ECO_HOLD_MARGIN)} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  if {$hold_before < $::env(FLOW_ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN)
  }
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup
  }
  detailed_placement
  check_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr eco_cells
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
  puts "ECO cells added, resized or moved: $eco_cells, nets rerouted: [dict size $touched]"
  global_route -end_incremental

  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $::env(FLOW_BUILD)/eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set violations [drt::detailed_route_num_drvs]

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
} else {
  puts "No ECO needed"
  set violations ""
}

# RESULTS
write_db $::env(FLOW_BUILD)/eco.odb
write_def $::env(FLOW_BUILD)/eco.def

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
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_lane_branch a
report_lane_branch b

set figures [dict create eco_cells $eco_cells]
if {$violations ne ""} {
  dict set figures eco_router_violations $violations
  dict set figures eco_unrouted_nets $unrouted
}
write_metrics eco $figures
