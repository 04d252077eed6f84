read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def build/rename_tile/final.def

# Registers keep their unit's name, so each unit's registers are lit in a
# colour of their own. Logic cells lost the hierarchy in synthesis and stay
# grey.
set units {
  {u_alias_table.*}
  {u_checkpoint.*}
  {u_free_list.* u_share_count.*}
  {u_capture.* u_compare.*}
  {u_read.* u_allocate.*}
  {u_output.*}
  {u_bus_stage.*}
}
set group 0
foreach patterns $units {
  foreach pattern $patterns { select -type Inst -name $pattern -highlight $group }
  incr group
}

# cells and pins, with every wire and strap hidden
# The highlights need the viewer, so this runs with the viewer off screen.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Signal" false} -display_option {"Nets/Power" false} \
  -display_option {"Nets/Ground" false} -display_option {"Nets/Clock" false}
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($edge) / $units} }]
save_image -area $area -width 1400 {*}$options build/rename_tile/rename_tile.png
save_image -area $area -width 500 {*}$options build/rename_tile/rename_tile_small.png
exit
