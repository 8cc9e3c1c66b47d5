set flow_input $::env(FLOW_BUILD)/floorplan.odb
source $::env(FLOW_SCRIPTS)/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOP SWAP
# Each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and Vt. The
# scan flops have a QN output too, so the function is unchanged with the
# enable low and every chain inverts at each stage. The cell has more pins
# than the plain flop, so the instance is made again under its own name.
# Until the chains are stitched after global placement, each scan input
# takes the flop's own output and each enable takes scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "Port scan_en has no net"
}

set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name {SDF\1x\2_\3} scan_name]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "No scan cell $scan_name for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  }
  $scan_inst setDoNotTouch $dont_touch
  dict incr swapped "$master_name -> $scan_name"
}

global_connect

set total 0
dict for {pair count} $swapped {
  puts [format "Scan swap: %6d  %s" $count $pair]
  incr total $count
}
puts "Scan swap: $total flops swapped"
dict for {master count} $kept {
  puts [format "Scan swap: %6d  %s left as it is" $count $master]
}

# RESULTS
write_db $::env(FLOW_BUILD)/scan.odb
write_def $::env(FLOW_BUILD)/scan.def
