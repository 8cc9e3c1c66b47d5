include = "signoff/kirkwall.limits.toml"
name = "kirkwall"
design = "build/egress/design.json"
patience = 3

# Release 1.4 is the 1.3 layout with the read-data egress register cleared
# by the core refuse, made by rewiring two spares on the metal layers. The
# sources are the 1.3 copy with the 1.4 patches on top, and the reference of
# the equivalence check is that copy synthesized again.
[vars]
metal = "build/metal"
egress = "build/egress"

[files]
synth = "$egress/synth/synth.v"
def = "$egress/layout/final.def"
gds = "$egress/layout/final.gds"

# FROZEN LAYOUT
# Only connections change. Every cell of the 1.3 layout, fill included,
# keeps its master and place, and the clock tree and scan chains keep
# their cells and sinks. Logic is not kept, because the change is one of
# function.
[frozen]
start = "$metal/layout/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# CHANGE FIGURES
# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change rewires six nets: the egress register's old D net, the AND2
# and BUF outputs, the two groups' tie nets and the refuse NOR's net, which
# gains the BUF. Every rewired net is routed again in full, 416 um of wire
# on the router's reading, and the detailed router moves the wires of
# neighbours where the new ones cause violations. The highest rate seen in
# a metal-only change of this layout was one neighbour for each 7.3 um of
# rerouted wire, so the bound allows one for each 3.6 um, twice that rate:
# 116 neighbours and the six nets, so at most 122.
[[goal]]
figure = "nets_rerouted"
max = 122


[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

# HAND-OFF VIEWS
# The committed abstract and timing models must equal those that make
# handoff writes from the layout under judgement.
[[rebuilt]]
committed = "views/kirkwall.lef"
built = "build/handoff/kirkwall.lef"

[[rebuilt]]
committed = "views/kirkwall_*.lib"
built = "build/handoff/kirkwall_*.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kirkwall_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kirkwall_shift.sdc"]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# PHY COMMAND PORTS
# cmd_slot_phase shares the command port's budget as an input.
[[timing.port]]
name = "cmd_slot_phase"
modes = ["func"]
input_ns = [0.0, 0.36]

# SCAN PORTS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# FUNCTIONAL PORTS IN SHIFT MODE
# The functional budgets are kept while the chains shift, so every endpoint
# stays constrained in that mode too. The RX lanes keep their functional
# window, counted from the mean clock arrival, and the TX lanes take the
# command port's budget.
[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "rx_a_*"
modes = ["shift"]
input_ns = [0.26, 0.649]

[[timing.port]]
name = "rx_b_*"
modes = ["shift"]
input_ns = [0.26, 0.649]

[[timing.port]]
name = "tx_a_*"
modes = ["shift"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "tx_b_*"
modes = ["shift"]
output_ns = [0.0, 0.36]

# LAUNCH STRIPS
[[timing.offset]]
name = ["u_tx_a.tx_*", "u_tx_b.tx_*"]
reason = "the lane launch flops hang on the lane branch behind u_lane_clock_gate and are timed against their forwarded clock at the pins, not against the mean arrival of core_clk"

# SPARE CELLS
# The structure check reports no constant output of a spare, because the
# gates' outputs are open and the flop's QN drives a scan input, so the
# field needs no [[allow]] entry. Three AND2 and three BUF cells are taken:
# two of each drive the command stages and one of each the egress register.

# SCAN
# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["fab_req_addr[0]", "fab_req_addr[1]", "fab_req_addr[2]", "fab_req_addr[3]", "fab_req_addr[4]", "fab_req_addr[5]", "fab_req_addr[37]", "fab_req_addr[38]", "fab_req_addr[39]", "fab_req_addr[40]", "fab_req_addr[41]", "fab_req_addr[42]", "fab_req_addr[43]", "fab_req_addr[44]", "fab_req_addr[45]", "fab_req_addr[46]", "fab_req_addr[47]"]
reason = "the channel decodes address bits 36 to 6; bits 5 to 0 select a byte inside the 64-byte line and bits 47 to 37 lie above the channel's range, as the address map of the interface note states"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are 32-bit aligned, so reg_addr bits 1 and 0 are not decoded, and every writable field lies in bits 7 to 0, so reg_wdata bits 31 to 8 are ignored on writes, as the register map states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched by location after global placement, so the scan ports stand unconnected in the RTL with scan_out tied low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_rx_a_n", "rst_rx_b_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized for assertion and release in its own clock by a reset_sync"

# scan_en is free in the shift mode, so that mode is searched too. The
# reset pins still reach only the first stage of each reset_sync there,
# because no scan flop has an asynchronous reset and scan adds no bypass.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_rx_a_n", "rst_rx_b_n"]
modes = ["shift"]
reason = "asynchronous reset pins in the shift mode, each reaching only the first stage of its reset_sync, as in the functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.write_gray*", "u_fifo_a.read_gray*", "u_fifo_b.write_gray*", "u_fifo_b.read_gray*"]
reason = "Gray write and read pointers of the crossing FIFOs, each bit through a two-stage sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.clear_request", "u_fifo_b.clear_request", "u_*_reset.reset_stage"]
reason = "the FIFO clear request into the lane clock, and the core and lane reset levels read in another clock, each through a sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.params_request", "u_register_file.params_level", "u_register_file.count_request", "u_register_file.ctrl_lane_a_on", "u_register_file.ctrl_lane_b_on"]
reason = "parameter and counter requests and the control levels from cfg_clk into core_clk, each through a sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.params_ack", "u_register_file.count_ack", "u_register_file.params_valid", "u_fifo_a.u_lane_reset_sync.second", "u_fifo_b.u_lane_reset_sync.second"]
reason = "acknowledges and the loaded and lane reset status levels from core_clk into cfg_clk, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_a.g_entry*", "u_fifo_b.g_entry*"]
reason = "FIFO words, loaded into the core only from entries that the synchronized Gray write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.snapshot*", "u_register_file.count_select*"]
reason = "the parameter snapshot and the counter select, held in cfg_clk while the synchronized request that loads them into the core is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.count_value*"]
reason = "the counter value, held in core_clk until the request falls, and taken into reg_rdata only on the synchronized acknowledge"
