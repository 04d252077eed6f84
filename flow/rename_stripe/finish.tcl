source flow/rename_stripe/settings.tcl
load_stage 6_eco ss

# Netlist readers refuse a net that has the name of an instance, which the tree and repair buffers can give, so
# such nets are renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# checks
check_placement
check_antennas -report_file $build/reports/final_antennas.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# results
# Extraction drops the router's patches, so nothing is extracted in this session.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build/final.v
