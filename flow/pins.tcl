set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set middle_y [expr {$die_height / 2}]
set end_clearance 4.0

# Bits of a port in index order, or the port itself.
proc bus {name} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {$bits eq {}} {
    error "No port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc buses {args} {
  set ports {}
  foreach name $args {
    lappend ports {*}[bus $name]
  }
  return $ports
}

# Spreads ports evenly from one point of an edge to another, alternating
# between the two layers. The pins snap to the nearest free track.
proc place_along {edge ports from to layers} {
  global die_width die_height placed_ports
  set count [llength $ports]
  set step [expr {double($to - $from) / $count}]
  set i 0
  foreach port $ports {
    set position [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $port -layer [lindex $layers [expr {$i % 2}]] \
      -location $location -force_to_die_boundary
    dict incr placed_ports $port
    incr i
  }
}

# Bits of a 640-bit line port ordered by the SRAM row that holds them, north
# to south. Row k of each bank holds sector bits 64k+63:64k, where sector 0 is
# line data 255:0 with ECC 575:512, and sector 1 is data 511:256 with ECC
# 639:576. The two banks' bits of one row alternate.
proc line_order {name} {
  set ports {}
  for {set k 0} {$k < 5} {incr k} {
    for {set j 0} {$j < 64} {incr j} {
      foreach bank {0 1} {
        if {$k < 4} {
          set bit [expr {256 * $bank + 64 * $k + $j}]
        } else {
          set bit [expr {512 + 64 * $bank + $j}]
        }
        lappend ports "${name}\[$bit\]"
      }
    }
  }
  if {[lsort $ports] ne [lsort [bus $name]]} {
    error "Port $name is not a 640-bit line"
  }
  return $ports
}

proc interleave {first second} {
  set ports {}
  foreach a $first b $second {
    lappend ports {*}[concat $a $b]
  }
  return $ports
}

set placed_ports {}

# WEST: FABRIC
# Requests and write data enter in the north half over the ingress, read
# data leave in the south half over the egress.
set fabric_in [concat [buses fab_req_valid fab_req_write fab_req_ready fab_req_addr fab_req_tag \
  fab_wdata_valid fab_wdata_ready] [line_order fab_wdata]]
set fabric_out [concat [buses fab_rdata_valid fab_rdata_ready fab_rdata_tag fab_rdata_error] \
  [line_order fab_rdata]]
place_along west $fabric_in [expr {$die_height - $end_clearance}] [expr {$middle_y + 0.5}] {M4 M6}
place_along west $fabric_out [expr {$middle_y - 0.5}] $end_clearance {M4 M6}

# EAST: PHY LANES
# TX and RX bits alternate along each lane, so the launch and capture strips
# share its length, and the lane clocks sit in the middle of the data. The
# command ports face the schedulers near the middle of the edge.
foreach lane {a b} {
  set tx [buses tx_${lane}_data tx_${lane}_parity tx_${lane}_valid tx_${lane}_rank]
  set rx [buses rx_${lane}_data rx_${lane}_parity rx_${lane}_valid rx_${lane}_rank]
  set data [interleave $tx $rx]
  set half [expr {[llength $data] / 2}]
  set lane_ports($lane) [concat [lrange $data 0 [expr {$half - 1}]] \
    tx_clk_${lane} rx_clk_${lane} rst_rx_${lane}_n [lrange $data $half end]]
  set command($lane) [buses cmd_${lane}_valid cmd_${lane}_write cmd_${lane}_rank \
    cmd_${lane}_bank cmd_${lane}_row cmd_${lane}_column]
}
place_along east [concat $lane_ports(a) $command(a)] \
  [expr {$die_height - $end_clearance}] [expr {$middle_y + 0.5}] {M4 M6}
place_along east [list cmd_slot_phase] [expr {$middle_y + 0.5}] [expr {$middle_y - 0.5}] {M4 M6}
place_along east [concat $command(b) $lane_ports(b)] \
  [expr {$middle_y - 0.5}] $end_clearance {M4 M6}

# NORTH: REGISTER PORT
# Over the register file at the north edge of the centre.
set register_ports [concat [buses reg_req reg_write reg_addr reg_wdata] \
  cfg_clk rst_cfg_n [buses reg_ack reg_rdata]]
place_along north $register_ports [expr {0.35 * $die_width}] [expr {0.65 * $die_width}] {M5 M7}

# SOUTH: CORE CLOCK, RESET AND SCAN
# Each chain's input and output lie side by side along the edge, and the core
# clock enters in the middle.
set scan_pairs [interleave [bus scan_in] [bus scan_out]]
set half [expr {[llength $scan_pairs] / 2}]
set south_ports [concat [lrange $scan_pairs 0 [expr {$half - 1}]] \
  scan_en rst_core_n core_clk [lrange $scan_pairs $half end]]
place_along south $south_ports $end_clearance [expr {$die_width - $end_clearance}] {M5 M7}

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![dict exists $placed_ports $port]} {
    lappend unplaced $port
  } elseif {[dict get $placed_ports $port] > 1} {
    error "Port $port was placed twice"
  }
}
if {$unplaced ne {}} {
  error "[llength $unplaced] ports have no place in the pin plan: [lrange $unplaced 0 19]"
}
puts "Pins placed: [dict size $placed_ports]"
