source flow/rename_tile/settings.tcl
set corner $::env(CORNER)

# One corner a session, or the fast view takes the slow clock to output.
foreach lib $::env([string toupper $corner]_LIBS) { read_liberty $lib }
read_db $build/final.odb

# The constraints carry no driving cell, which the model would count into
# every arc from the clock port.
set ::clock_tree_built 1
read_sdc $build/views/func.sdc
set_propagated_clock [all_clocks]

set spef $build/views/${design}_$corner.spef
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
read_spef $spef
file delete $spef

write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {$corner eq "ss"} { write_abstract_lef -bloat_occupied_layers $build/views/$design.lef }
