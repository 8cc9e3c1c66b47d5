# Rising arrival at a pin at one corner, midway between early and late.
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "No rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# LANE BRANCHES
# The launch flops of a lane and its forwarding cells hang on one branch of
# core_clk behind the lane clock gate. Their clock arrivals are compared at
# each corner.
proc report_lane_branch {lane} {
  set flops [get_cells "u_tx_${lane}.tx_*"]
  set forward_pin [get_pins u_tx_${lane}.u_clock_forward.u_invert/A]
  foreach corner {slow fast} {
    set arrivals {}
    foreach flop $flops {
      lappend arrivals [rise_arrival [get_pins -of_objects $flop -filter "name == CLK"] $corner]
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set forward [rise_arrival $forward_pin $corner]
    puts [format "Lane %s %s: %d launch flops at %.1f to %.1f ps (skew %.1f, mean %.1f), forwarding cells at %.1f ps (%+.1f from the mean)" \
      $lane $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $mean $forward [expr {$forward - $mean}]]
  }
}

# SRAM CLOCKS
# Each SRAM hangs on its own clock gate, and its pins should see the clock
# with the registers of the tree.
proc report_sram_clocks {} {
  set pins [get_pins {*u_macro/rclk *u_macro/wclk}]
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [rise_arrival $pin $corner]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "SRAM clocks %s: %d pins at %.1f to %.1f ps" $corner [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end]]
  }
}
