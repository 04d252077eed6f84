source flow/rename_tile/settings.tcl
load_stage 3_pdn
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow leaves scan_en free, so that shift paths are timed and repaired
# in the functional constraints too.
unset_case_analysis [get_ports scan_en]

# port buffers
buffer_ports -inputs -outputs

# The ready and valid outputs are a register ANDed with rst_n, which crosses
# the tile to reach them within the port budgets, so their gates drive the
# pins without a buffer of their own.
set block [ord::get_db_block]
set port_buffers {}
foreach port $reset_outputs { lappend port_buffers [[[[$block findBTerm $port] getNet] getFirstOutput] getInst] getName] }
remove_buffers [get_cells $port_buffers]

# The bus output buffers stand in a column at the east edge, across the
# tile from the bus registers.
set units [$block getDbUnitsPerMicron]
set buffers {}
set area 0.0
foreach port [get_ports {bus_out_*}] {
  set buffer [[[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput] getInst]
  lappend buffers $buffer
  set area [expr {$area + double([[$buffer getMaster] getWidth]) * [[$buffer getMaster] getHeight] / $units / $units}]
}
set region [odb::dbRegion_create $block bus_out]
odb::dbBox_create $region {*}[band_box {auto 0.05 1.0 0.95} $area]
set group [odb::dbGroup_create $region bus_out]
foreach buffer $buffers { $group addInst $buffer }

# The bands hold their registers for a first placement and are then taken
# away. Held to the end, they parted registers from their logic, which cost
# about 60 ps. The timing-driven pass starts from the planned arrangement and
# moves registers only as far as their paths ask.
global_placement -density $place_density -random_seed 1
foreach group [$block getGroups] {
  if {[$group getName] eq "bus_out"} continue
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -density $place_density -random_seed 1

write_db $build/4_global_place.odb
