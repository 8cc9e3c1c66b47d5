set flow_input $::env(FLOW_BUILD)/cts.odb
source $::env(FLOW_SCRIPTS)/setup.tcl

set ::clock_tree_built 1
read_constraints

# GLOBAL ROUTE
# Signals stay on M2 to M7. The congestion report marks every gcell edge
# left over capacity.
set_routing_layers -signal M2-M7 -clock M4-M7

# Overflow and wire length come from the final congestion table.
proc route_figures {messages} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> horizontal vertical overflow]} {
    error "The global route printed no congestion table"
  }
  if {![regexp {Total wirelength: ([\d.]+) um} $messages -> length]} {
    error "The global route printed no wire length"
  }
  return [dict create overflow $overflow wire_length_um $length]
}
tee -variable route_messages [list global_route -verbose -allow_congestion \
  -congestion_report_file $::env(FLOW_BUILD)/global_route_congestion.rpt]
puts "Global route: [route_figures $route_messages]"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)

# The repairs moved and added cells, so they are legalized and the design
# is routed again, which takes seconds.
detailed_placement
check_placement
tee -variable route_messages [list global_route -verbose -allow_congestion \
  -congestion_report_file $::env(FLOW_BUILD)/global_route_congestion.rpt]
set route [route_figures $route_messages]
puts "Global route after repair: $route"

# REPORTS
estimate_parasitics -global_routing
report_cells "Global route"
puts "Setup:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "Hold:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# RESULTS
write_metrics global_route $route
write_db $::env(FLOW_BUILD)/global_route.odb
write_def $::env(FLOW_BUILD)/global_route.def
write_guides $::env(FLOW_BUILD)/global_route.guide
