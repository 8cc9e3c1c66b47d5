set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_BUILD)/fill.odb

# ABSTRACT
# The supply straps on M8 and M9 are the block's pins, and every other
# shape up to M7 becomes an obstruction.
set lef_file $::env(HANDOFF_DIR)/$::env(FLOW_TOP).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The abstract also blocks the implant layers, M8 and M9 over the whole
# block. Only the obstructions of M1 to M7 are kept, so the top's grid can
# land on the supply pins.
set file [open $lef_file]
set lines [split [read -nonewline $file] \n]
close $file
set kept {}
set in_obstructions 0
set keep_layer 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set keep_layer 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep_layer [regexp {^M[1-7]$} $layer]
  }
  if {$keep_layer} {
    lappend kept $line
  }
}
set file [open $lef_file w]
puts $file [join $kept \n]
close $file

# NETLISTS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$::env(FLOW_TOP).v
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/$::env(FLOW_TOP)_physical.v
