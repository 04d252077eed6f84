read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def build/rename_tile/6_place.def

# cells, M3, M4 and M6 pins and the M6 straps, with rails and M5 hidden
set options {}
foreach layer {M1 M2 M5 M7 M8 M9 Pad} { lappend options -display_option [list "Layers/$layer" false] }
lappend options -display_option {"Misc/Regions" true}
save_image -width 1400 {*}$options build/rename_tile/rename_tile.png
