read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# GLOBAL ROUTE
# The router's guides cannot fill OpenROAD's congestion map, so the placed
# design is routed again here with the flow's layers. Nothing is written back.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose

# CONGESTION MAP
# The heat map is filled only when a picture is drawn with it, so a coarse
# one is drawn before the map is written out.
save_image -resolution 1 -display_option {"Nets/*" false} -display_option {"Heat Maps/Routing Congestion" true} \
  [file rootname $::env(FLOW_HEATMAP)]_coarse.png
gui::dump_heatmap Routing $::env(FLOW_HEATMAP)
