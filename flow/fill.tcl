set flow_input $::env(FLOW_BUILD)/eco.odb
source $::env(FLOW_SCRIPTS)/setup.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# FILLER CELLS
# Fillers only: decap cells put in after routing can break spacing to wires.
# Each threshold voltage has its own fillers, which continue its implant.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# RESULTS
write_db $::env(FLOW_BUILD)/fill.odb
write_def $::env(FLOW_BUILD)/fill.def
write_def $::env(FLOW_BUILD)/final.def

# The netlist leaves out the cells that have no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_BUILD)/final.v

# FINAL FIGURES
# Routing figures are those of the detailed route, or of the ECO's route
# where it ran one, which filling leaves as they are.
set routing {}
set metrics_file [open $::env(FLOW_BUILD)/route.metrics]
foreach line [split [read $metrics_file] \n] {
  if {[regexp {^(unrouted_nets|router_violations|overflow|wire_length_um) (\S+)$} $line -> name value]} {
    dict set routing $name $value
  }
}
close $metrics_file
if {[dict size $routing] != 4} {
  error "route.metrics lacks routing figures"
}
set metrics_file [open $::env(FLOW_BUILD)/eco.metrics]
set eco_metrics [read $metrics_file]
if {[regexp -line {^eco_router_violations (\S+)$} $eco_metrics -> eco_violations]} {
  dict set routing router_violations $eco_violations
}
if {[regexp -line {^eco_unrouted_nets (\S+)$} $eco_metrics -> eco_unrouted]} {
  dict set routing unrouted_nets $eco_unrouted
}
close $metrics_file
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
write_metrics fill $routing
