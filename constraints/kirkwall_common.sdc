# FORWARDED CLOCKS
# Each forwarded clock is the lane branch of core_clk, taken through the lane
# clock gate and inverted by the forwarding cells.
create_generated_clock -name tx_clk_a -source [get_ports core_clk] -master_clock core_clk \
  -divide_by 1 -invert [get_ports tx_clk_a]
create_generated_clock -name tx_clk_b -source [get_ports core_clk] -master_clock core_clk \
  -divide_by 1 -invert [get_ports tx_clk_b]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean arrival of their clock at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# FABRIC PORTS
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$core_outside -max 410 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 410 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# REGISTER PORT
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$cfg_outside -max 2500 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 2500 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# PHY COMMAND PORTS
set_output_delay {*}$core_outside -max 360 [get_ports {cmd_a_* cmd_b_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {cmd_a_* cmd_b_*}]
set_input_delay {*}$core_outside -max 360 [get_ports cmd_slot_phase]
set_input_delay {*}$core_outside -min 0 [get_ports cmd_slot_phase]

# CROSSINGS
# Signals between clocks enter a sync_cell first stage, or are held stable
# while a synchronized pointer or request qualifies them. Each such path is
# bounded to one core_clk period of data delay. This keeps the bits of a Gray
# pointer within one cycle of each other and lets held data settle before its
# qualifier is seen. Hold is not checked, because the clocks have no fixed
# phase. The bounds start at the other clock's registers, so scan_en, which
# reaches the same cells, keeps its own budget in the shift mode.

# Lane A into core_clk
set lane_a_into_core [get_cells {u_fifo_a*u_write_sync*first* u_fifo_a*u_lane_reset_sync*first* u_fifo_a*fifo_word*}]
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock rx_clk_a] -to $lane_a_into_core
set_false_path -hold -from [all_registers -clock rx_clk_a] -to $lane_a_into_core

# Lane B into core_clk
set lane_b_into_core [get_cells {u_fifo_b*u_write_sync*first* u_fifo_b*u_lane_reset_sync*first* u_fifo_b*fifo_word*}]
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock rx_clk_b] -to $lane_b_into_core
set_false_path -hold -from [all_registers -clock rx_clk_b] -to $lane_b_into_core

# core_clk into lane A
set core_into_lane_a [get_cells {u_fifo_a*u_read_sync*first* u_fifo_a*u_clear_sync*first*}]
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock core_clk] -to $core_into_lane_a
set_false_path -hold -from [all_registers -clock core_clk] -to $core_into_lane_a

# core_clk into lane B
set core_into_lane_b [get_cells {u_fifo_b*u_read_sync*first* u_fifo_b*u_clear_sync*first*}]
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock core_clk] -to $core_into_lane_b
set_false_path -hold -from [all_registers -clock core_clk] -to $core_into_lane_b

# cfg_clk into core_clk
# The parameter snapshot and the counter select are held while their request
# is high, and the core loads them only on the synchronized request.
set cfg_into_core [get_cells {
  u_register_file*u_params_request_sync*first* u_register_file*u_params_level_sync*first*
  u_register_file*u_count_request_sync*first* u_register_file*u_lane_a_on_sync*first*
  u_register_file*u_lane_b_on_sync*first* u_register_file*params_copy* u_register_file*count_value*}]
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock cfg_clk] -to $cfg_into_core
set_false_path -hold -from [all_registers -clock cfg_clk] -to $cfg_into_core

# core_clk into cfg_clk
# The counter value is held until the request falls, and reg_rdata takes it
# only on the synchronized acknowledge.
set core_into_cfg [get_cells {
  u_register_file*u_params_ack_sync*first* u_register_file*u_count_ack_sync*first*
  u_register_file*u_core_reset_sync*first* u_register_file*u_loaded_sync*first*
  u_register_file*u_lane_a_reset_sync*first* u_register_file*u_lane_b_reset_sync*first*
  u_register_file*reg_rdata*}]
set_max_delay 909 -ignore_clock_latency -from [all_registers -clock core_clk] -to $core_into_cfg
set_false_path -hold -from [all_registers -clock core_clk] -to $core_into_cfg

# RESETS
# The reset pins are asynchronous. Each reaches only the first stage of the
# reset_sync in its domain and is given one period of that clock to get there.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_a_n rst_rx_b_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_a_n rst_rx_b_n}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it takes twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
