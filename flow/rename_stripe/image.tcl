source flow/rename_stripe/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $tile_lef
read_def $build/final.def

# tiles and the stripe's cells, without wires, taps or pin markers
# Cells of the stripe are drawn only where a micron spans several pixels, hence the width.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {"Shape Types/Pins" false}
lappend options -display_option {"Shape Types/Pin Names" false}
lappend options -display_option {"Instances/Physical/*" false}
save_image -width 4000 {*}$options $build/$design.png
