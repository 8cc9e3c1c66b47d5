set_thread_count $::env(FLOW_THREADS)

# DESIGN
read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. Each takes the value
# that setup.tcl gives the estimates.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The rules hold one process corner, which serves SS, TT and FF.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
