source flow/rename_tile/settings.tcl
set corner $::env(CORNER)

# one corner a session, or the fast view takes the slow clock to output
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $build/6_place.odb
read_sdc $build/views/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {$corner eq "ss"} { write_abstract_lef -bloat_occupied_layers $build/views/$design.lef }
