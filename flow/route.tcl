set flow_input $::env(FLOW_BUILD)/global_route.odb
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/clock_reports.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# DETAILED ROUTE
# ASAP7 has no antenna rules, so no antenna repair runs ahead of this.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(FLOW_BUILD)/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Router violations: $violations"

# ROUTING FIGURES
# A signal net with two or more pins and no wire is unrouted.
set unrouted 0
set wire_length 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    continue
  }
  incr wire_length [$wire getLength]
}
set wire_length [format %.1f [expr {double($wire_length) / [$block getDbUnitsPerMicron]}]]
puts "Unrouted nets: $unrouted"
puts "Signal wire: $wire_length um"

set overflow ""
set metrics_file [open $::env(FLOW_BUILD)/global_route.metrics]
regexp -line {^overflow (\d+)$} [read $metrics_file] -> overflow
close $metrics_file
if {$overflow eq ""} {
  error "No overflow figure in global_route.metrics"
}

# RESULTS
# The database is written before extraction, which drops the router's
# patches.
write_db $::env(FLOW_BUILD)/route.odb
write_def $::env(FLOW_BUILD)/route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
report_cells "Route"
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
puts "Clock trees:"
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
}
report_lane_branch a
report_lane_branch b
report_sram_clocks

write_metrics route [dict create unrouted_nets $unrouted router_violations $violations \
  overflow $overflow wire_length_um $wire_length]
