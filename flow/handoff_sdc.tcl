set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# Both corners of the flow are loaded, so the reference pins of the port
# budgets are those that the layout was repaired against.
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
read_db $::env(FLOW_BUILD)/fill.odb
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)

# CONSTRAINTS
# The budgets count from the mean clock arrival of the built tree, and the
# written file keeps them as plain delays against one register clock pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 4 $::env(HANDOFF_OUTPUT)
