source flow/rename_tile/settings.tcl
set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]

# One corner a session, or the fast view takes the slow clock to output.
foreach lib $::env([string toupper $corner]_LIBS) { read_liberty $lib }
read_db $build/final.odb

# The constraints carry no driving cell, which the model would count into
# every arc from the clock port.
set ::clock_tree_built 1
read_sdc $build/views/func.sdc
set_propagated_clock [all_clocks]

# The flow's views come from its own extraction, the hand-off's from the
# parasitics of the sign-off run given in PARASITICS.
if {[info exists ::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)
} else {
  set spef $views/${design}_$corner.spef
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "ss"} { write_abstract_lef -bloat_occupied_layers $views/$design.lef }
