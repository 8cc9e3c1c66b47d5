set flow_input $::env(FLOW_BUILD)/place.odb
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/clock_reports.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK GATES
# Each SRAM clock pin loads its clock gate with 25 fF, and placement leaves
# some gates 20 um from their SRAM, which gave a 160 ps edge from the x1
# cell. The gates are sized up and moved next to the pins they drive.
set gate_master [[ord::get_db] findMaster $::env(FLOW_SRAM_CLOCK_GATE)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set gate [$driver getInst]
      $gate swapMaster $gate_master
      set pin_box [$iterm getBBox]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$gate_master getHeight] / 2}]
      set clearance [expr {round(0.5 * $dbu)}]
      if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - $clearance - [$gate_master getWidth]}]
      } else {
        set x [expr {[$macro_box xMax] + $clearance}]
      }
      $gate setLocation $x $pin_y
      $gate setPlacementStatus PLACED
    }
  }
}
detailed_placement

# SRAM CLOCK PINS
# The SRAM clock pins stay on their gated nets while the tree is built. With
# the pins taken off and joined again afterwards, the tree saw neither the
# gates' delay nor their load, and the SRAMs were clocked 80 ps after their
# registers, which took twice the hold buffers.

# CLOCK TREES
# Skew is bounded on every tree, and the slew aim keeps the clock pins
# under 60 ps at the typical corner.
clock_tree_synthesis -max_skew $::env(FLOW_CTS_MAX_SKEW) -max_slew $::env(FLOW_CTS_MAX_SLEW)

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

puts "Clock trees before repair:"
report_clock_skew -digits 1
report_clock_latency -digits 1

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one, with a
# small hold margin for the routed wires.
repair_timing -setup
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)

# LEGALIZATION
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_cells "Clock tree"
puts "Clock trees:"
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
}
report_lane_branch a
report_lane_branch b
report_sram_clocks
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
write_metrics cts
write_db $::env(FLOW_BUILD)/cts.odb
write_def $::env(FLOW_BUILD)/cts.def
