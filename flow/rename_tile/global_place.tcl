source flow/rename_tile/settings.tcl
load_stage 3_pdn
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow leaves scan_en free, so that shift paths are timed and repaired
# in the functional constraints too.
unset_case_analysis [get_ports scan_en]

# port buffers
buffer_ports -inputs -outputs

# reset to the ready and valid outputs
# The gates of these outputs that take rst_n itself (those of ren_valid and
# dec_ready) take it from its port buffer on a net of their own, which
# repair leaves as it is, since repeaters on it cost more than they gain on
# its wide wire. The rest of the reset hangs on a buffer beside the port
# buffer.
set block [ord::get_db_block]
set port_buffer [[lindex [[[$block findBTerm rst_n] getNet] getITerms] 0] getInst]
set reset_net [[$port_buffer findITerm Y] getNet]
set gates {}
foreach port $reset_outputs {
  set output_buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  set gate [[[[$output_buffer findITerm A] getNet] getFirstOutput] getInst]
  set taps 0
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq $reset_net} { incr taps }
  }
  if {$taps == 1} { lappend gates [$gate getName] }
}
if {![llength $gates]} { error "no gate of [join $reset_outputs {, }] takes rst_n from its port buffer" }
set tree_net [odb::dbNet_create $block rst_n_tree]
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $gates} {
    $iterm disconnect
    $iterm connect $tree_net
  }
}
set strong [[ord::get_db] findMaster $reset_buffer]
$port_buffer swapMaster $strong
set tree_buffer [odb::dbInst_create $block $strong rst_n_tree_buffer]
[$tree_buffer findITerm A] connect $reset_net
[$tree_buffer findITerm Y] connect $tree_net
$reset_net setDoNotTouch 1
puts "rst_n: [llength $gates] gates on the net of [$port_buffer getName], the rest of the reset behind [$tree_buffer getName]"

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
