set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# DESIGN
if {[string match *.odb $flow_input]} {
  read_db $flow_input
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $flow_input
  link_design $::env(FLOW_TOP)
}

# CONSTRAINTS
# Names that match nothing are counted for the stage metrics.
proc read_constraints {} {
  tee -variable messages [list read_sdc $::env(FLOW_SDC)]
  set ::unmatched_constraints [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
}
read_constraints
set_dont_use $::env(FLOW_DONT_USE)

# WIRE PARASITICS
# Layer values are those of the platform correlation. M1 carries no signal
# capacitance there, so it gets a negligible positive value.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

# The technology gives M8 and M9 no resistance, which stops the IR analysis,
# so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01

# Clock nets are routed on M4 to M7 (set_routing_layers above). The
# platform's clock estimate of 51 ohm/um lies far above M5's, so the
# estimate takes M5's values.
set_wire_rc -clock -layer M5

# CELL CENSUS
# Counts by kind and threshold voltage, from the masters' names.
proc report_cells {title} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create total 0 flops 0 buffers 0 inverters 0 clock_gates 0 taps 0 macros 0 LVT 0 RVT 0 SLVT 0]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts total
    set cell_area [expr {$cell_area + $area}]
    switch -regexp -- $name {
      {^(DFF|SDF)} { dict incr counts flops }
      {^(BUF|HB)} { dict incr counts buffers }
      {^(INV|CKINV)} { dict incr counts inverters }
      {^ICG} { dict incr counts clock_gates }
    }
    switch -regexp -- $name {
      {_SL$} { dict incr counts SLVT }
      {_L$} { dict incr counts LVT }
      {_R$} { dict incr counts RVT }
    }
  }
  set total [dict get $counts total]
  puts [format "%s: %d cells (taps and macros apart), %.1f um2" $title $total $cell_area]
  foreach kind {flops buffers inverters clock_gates LVT RVT SLVT} {
    puts [format "%s:   %-12s %7d  %5.1f %%" $title $kind [dict get $counts $kind] \
      [expr {100.0 * [dict get $counts $kind] / max($total, 1)}]]
  }
  puts [format "%s:   %-12s %7d" $title taps [dict get $counts taps]]
  puts [format "%s:   %-12s %7d" $title macros [dict get $counts macros]]
  return $cell_area
}

# STAGE METRICS
# One line a figure, setup at the slow corner and hold at the fast one, in
# ns and um. Routed stages add the routing figures that they pass in.
proc write_metrics {stage {routing {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set metrics [dict create]

  # Figures are those of the functional mode, with scan_en held at 0 as its
  # constraints say.
  set_case_analysis 0 [get_ports scan_en]
  dict set metrics setup_wns_ns [format %.4f [expr {[sta::worst_slack -max -corner slow] / 1000.0}]]
  dict set metrics setup_tns_ns [format %.4f [expr {[sta::total_negative_slack -max -corner slow] / 1000.0}]]
  dict set metrics hold_wns_ns [format %.4f [expr {[sta::worst_slack -min -corner fast] / 1000.0}]]
  dict set metrics hold_tns_ns [format %.4f [expr {[sta::total_negative_slack -min -corner fast] / 1000.0}]]

  tee -variable unconstrained -quiet {check_setup -verbose -unconstrained_endpoints}
  set count 0
  regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count
  dict set metrics unconstrained_endpoints $count

  # The endpoints themselves go to a list that the flow gate holds against
  # the explained ones.
  set file [open $::env(FLOW_BUILD)/$stage.unconstrained w]
  foreach line [split $unconstrained \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
      puts $file $endpoint
    }
  }
  close $file
  dict set metrics unmatched_constraints $::unmatched_constraints
  unset_case_analysis [get_ports scan_en]

  # Macros must lie inside the core, on the manufacturing grid, fixed and
  # clear of each other.
  set grid [expr {max(1, $dbu / 1000)}]
  set core [$block getCoreArea]
  set macros {}
  set illegal 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      if {![$inst isFixed] || $x % $grid || $y % $grid
          || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr illegal
      }
      foreach other $macros {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
          incr illegal
        }
      }
      lappend macros $box
    }
  }
  dict set metrics illegal_macros $illegal

  set unconnected 0
  set unplaced 0
  set counts [dict create instances 0 std_cells 0 flops 0 buffers 0 inverters 0 clock_gates 0 \
    macros 0 taps 0 fillers 0 slvt_cells 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    dict incr counts instances
    if {![$inst isPlaced]} {
      incr unplaced
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts fillers
      continue
    }
    dict incr counts std_cells
    set cell_area [expr {$cell_area + $area}]
    switch -regexp -- $name {
      {^(DFF|SDF)} { dict incr counts flops }
      {^(BUF|HB)} { dict incr counts buffers }
      {^(INV|CKINV)} { dict incr counts inverters }
      {^ICG} { dict incr counts clock_gates }
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt_cells
    }
  }
  dict set metrics unconnected_supply_pins $unconnected
  dict set metrics unplaced_instances $unplaced
  dict set metrics cell_area_um2 [format %.1f $cell_area]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

  # Utilization counts logic cells and macros, as the target does, so taps,
  # fill and decap are free area.
  dict set metrics utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  dict set metrics slvt_pct [format %.2f [expr {100.0 * [dict get $counts slvt_cells] / max(1, [dict get $counts std_cells])}]]
  dict for {kind count} $counts {
    dict set metrics ${kind}_count $count
  }
  set metrics [dict merge $metrics $routing]

  set file [open $::env(FLOW_BUILD)/$stage.metrics w]
  dict for {name value} $metrics {
    puts $file "$name $value"
    puts "Metric: $name $value"
  }
  close $file
}

# ROUTER SETTINGS
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
  source $::env(FLOW_TOOL_HOOKS)
}
