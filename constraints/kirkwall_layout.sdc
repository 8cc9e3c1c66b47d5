# FUNCTIONAL MODE
source constraints/kirkwall_func.sdc

# SCAN ENABLE
# The layout is repaired against one set of constraints, so scan_en is left
# free here and hold repair covers the scan inputs and the enable tree that
# the shift mode times. The enable takes only the shift mode's hold budget.
# Its setup budget is half of the 10 ns shift cycle, which the functional
# clocks cannot express, so its setup is timed in the shift mode alone.
unset_case_analysis [get_ports scan_en]
dict for {clock range} $scan_chain_clocks {
  set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_en]
}
