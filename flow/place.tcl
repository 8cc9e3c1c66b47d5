set flow_input $::env(FLOW_BUILD)/scan.odb
source $::env(FLOW_SCRIPTS)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
global_placement -timing_driven -virtual_cts -density $::env(FLOW_PLACE_DENSITY)

# RX CAPTURE STRIPS
# Global placement draws the RX capture flops west toward the crossing FIFOs
# that they feed. Each flop is moved beside the pin that it samples and
# legalization settles the strip, so the lane windows rest on short input
# wires. A flop whose D comes from logic goes to the middle of its lane.
set core [$block getCoreArea]
set strip_x [expr {[$core xMax] - round(3.0 * $dbu)}]
foreach lane {a b} {
  set pin_ys {}
  set others {}
  foreach inst [$block getInsts] {
    if {![string match "u_rx_${lane}.*" [$inst getName]]} {
      continue
    }
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    if {[llength $bterms] != 1} {
      lappend others $inst
      continue
    }
    set box [[lindex $bterms 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setLocation $strip_x $y
    lappend pin_ys $y
  }
  if {[llength $pin_ys] == 0} {
    error "No RX capture flop of lane $lane samples a pin"
  }
  set middle_y [expr {round([tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys]))}]
  foreach inst $others {
    $inst setLocation $strip_x $middle_y
  }
  puts "RX strip $lane: [llength $pin_ys] flops beside their pins, [llength $others] at the middle of the lane"
}

# SCAN CHAINS
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# PORT BUFFERS
# Every port meets one buffer next to its pin, so the block's pin loads and
# drives do not depend on the logic behind them. Clock ports are left out.
buffer_ports

# ELECTRICAL REPAIR
# This also gives scan_en its buffer tree.
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Long paths are repaired once the cells have places, so that the tree and
# the repairs after it start from a placement that meets timing.
repair_timing -setup

# LEGALIZATION
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
set cell_area [report_cells Placed]

set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "Placed utilization: (cells %.0f + taps %.0f + macros %.0f) / core %.0f um2 = %.1f %%" \
  $cell_area $tap_area $macro_area $core_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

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
write_metrics place
write_db $::env(FLOW_BUILD)/place.odb
write_def $::env(FLOW_BUILD)/place.def
