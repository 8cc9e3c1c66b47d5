set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# SRAM COLUMNS
# West to east: return buffer PR0 and PR1 with pins facing west toward the
# egress, then write buffer PR0 and PR1 with pins facing east toward the lanes.
set columns {
  return 0 R0
  return 1 R0
  write  0 MY
  write  1 MY
}
set sram_master fakeregfile_64x64
set sram_width 8.36
set sram_height 28.0

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 20} {
  error "Expected 20 instances of $sram_master, found [llength $srams]"
}

# The west band takes the fabric registers, ingress and egress, the east band
# the lane flops and crossing FIFOs. Each pair of columns has a channel at
# the pin edge of its second column for SRAM input hold buffers and routing.
set west_band [expr {0.19 * $core_width}]
set east_band [expr {0.18 * $core_width}]
set channel 10.0
set column_x [list \
  [expr {$core_lx + $west_band}] \
  [expr {$core_lx + $west_band + $sram_width + $channel}] \
  [expr {$core_ux - $east_band - 2 * $sram_width - $channel}] \
  [expr {$core_ux - $east_band - $sram_width}]]

# SRAMs in a column are 3.92 um apart, so each one's pins stay on the M4
# tracks, and the gaps and column ends carry the horizontal routes that M6
# alone cannot take over the macros.
set gap 3.92
set column_height [expr {5 * $sram_height + 4 * $gap}]
set column_y [expr {floor(($core_ly + ($core_height - $column_height) / 2) / 2.16) * 2.16}]

foreach {buffer bank orient} $columns x $column_x {
  set x [expr {round($x / 0.108) * 0.108}]
  for {set k 0} {$k < 5} {incr k} {
    set pattern "u_${buffer}_buffer\[./\]u_pr${bank}_sram${k}\[./\]u_macro"
    set name [lsearch -inline -regexp $srams "^${pattern}\$"]
    if {$name eq ""} {
      error "No SRAM matches $pattern"
    }
    set y [expr {$column_y + (4 - $k) * ($sram_height + $gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set box [[$block findInst $name] getBBox]
    puts [format "Macro %-40s %s at %.3f %.3f" $name $orient \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}
