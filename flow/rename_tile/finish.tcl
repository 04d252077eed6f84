source flow/rename_tile/settings.tcl
load_stage 8_eco

# The scan enable tree names each buffer and its net alike, which netlist
# readers refuse, so such nets get a name of their own.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}

# checks
check_placement
check_antennas -report_file $build/reports/final_antennas.rpt

# results
# Extraction drops the router's patches, so nothing is extracted in this
# session.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build/final.v
