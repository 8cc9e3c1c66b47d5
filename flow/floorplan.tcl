set flow_input $::env(FLOW_NETLIST)
source $::env(FLOW_SCRIPTS)/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

report_cells Netlist

# CORE SIZE
# Flops are counted at the area of their scan twin, because the swap follows
# this stage. Port buffers, taps, clock trees and repair added 9 % to the
# cells from synthesis to the routed layout (run route-2), and 62 % is the
# target for the finished design.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] {SDF\1x\2_\3} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set growth 1.09
set placed_area [expr {$cell_area * $growth + $macro_area}]
set core_area [expr {$placed_area / 0.62}]
set core_width [expr {sqrt($core_area / 1.4)}]
set core_height [expr {1.4 * $core_width}]
puts [format "Core estimate: cells %.0f um2 (scan flops counted) x %.2f + macros %.0f um2 = %.0f um2 placed" \
  $cell_area $growth $macro_area $placed_area]
puts [format "Core estimate: %.0f um2 / 0.62 = %.0f um2, %.1f um wide by %.1f um tall at 1.4:1" \
  $placed_area $core_area $core_width $core_height]

if {$::env(FLOW_CORE_SIZE) ne ""} {
  lassign $::env(FLOW_CORE_SIZE) core_width core_height
  puts "Core size set by the flow settings: $core_width x $core_height um"
}

# Widths step by 1.08 um (20 sites, 30 M1 tracks) and heights by 2.16 um
# (8 rows, 45 M4 tracks), so rows, rails and tracks share one origin.
set core_width [expr {ceil($core_width / 1.08) * 1.08}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um, placed utilization estimate %.1f %%" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# DIE, CORE AND ROWS
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

set_routing_layers -signal M2-M7 -clock M4-M7

# MACROS
source $::env(FLOW_SCRIPTS)/macros.tcl

# TAPS AND ENDCAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.16 -halo_width_y 2.16

# PINS
source $::env(FLOW_SCRIPTS)/pins.tcl

# POWER GRID
source $::env(FLOW_SCRIPTS)/pdn.tcl

# RESULTS
write_db $::env(FLOW_BUILD)/floorplan.odb
write_def $::env(FLOW_BUILD)/floorplan.def
