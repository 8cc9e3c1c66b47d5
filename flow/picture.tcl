read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Supply wires, the M8 and M9 supply pins and the fillers are left out, so
# that the picture shows the cells and the signal routing.
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution $::env(FLOW_PICTURE_RESOLUTION) \
  -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  -display_option {"Layers/M8" false} -display_option {"Layers/M9" false} -display_option {"Layers/Pad" false} \
  -display_option {"Instances/Physical/*" false} \
  $::env(FLOW_PICTURE)
