source flow/rename_tile/settings.tcl
load_stage 5_scan_stitch
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair on estimated wires, both corners
# The outline leaves room, so repair may spend area for period beyond its
# default price, at which it left late paths with area to spare.
set_opt_config -area_per_period $area_per_period
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Repair reaches for SLVT on every late path. Cells on paths with slack go
# back to slower thresholds, to keep SLVT under a quarter of the cells, and
# the paths that this made late are repaired again.
repair_timing -recover_power 100
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_design_area

write_db $build/6_place.odb
write_def $build/6_place.def
write_verilog -remove_cells [list $tap_cell] $build/6_place.v
