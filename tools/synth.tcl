# SETTINGS FROM MAKE
set top         $::env(SYNTH_TOP)
set sources     $::env(SYNTH_SOURCES)
set include_dirs [expr {[info exists ::env(SYNTH_INCLUDE_DIRS)] ? $::env(SYNTH_INCLUDE_DIRS) : ""}]
set netlist     $::env(SYNTH_NETLIST)
set report_dir  $::env(SYNTH_REPORT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the time unit (ps).
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS) {*}$::env(SYNTH_MACRO_LEFS)

set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers pair by name with the RTL for the equivalence and sign-off checks,
# so none is dropped, merged or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set include_args {}
foreach dir $include_dirs {
  lappend include_args -include $dir
}
read_rtl -top $top {*}$include_args {*}$sources

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# SYNTHESIS
synthesize

# REPORTS
file mkdir $report_dir
report_results
report_cell_usage -flat
write_netlist $netlist
