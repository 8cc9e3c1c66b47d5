set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# One corner a session, because a model written with several corners loaded
# takes clock-to-output delays from the wrong one.
set corner $::env(HANDOFF_CORNER)
foreach lib [concat $::env(HANDOFF_LIBS) $::env(FLOW_MACRO_LIBS)] {
  read_liberty $lib
}

# DESIGN AND WIRES
read_db $::env(FLOW_BUILD)/fill.odb
read_spef $::env(HANDOFF_DIR)/$::env(FLOW_TOP)_$corner.spef

# TIMING MODEL
# The constraints have no set_driving_cell, or the driver's delay would be
# counted into every arc of the model.
read_sdc $::env(HANDOFF_MODEL_SDC)
write_timing_model -library_name $::env(FLOW_TOP)_$corner -cell_name $::env(FLOW_TOP) \
  $::env(HANDOFF_DIR)/$::env(FLOW_TOP)_$corner.lib
