read_db $::env(DATABASE)

# A level whose supplies have no pins in the layout gets them here, in this
# session only, so that the netlist has its supply ports.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} continue
  set port [odb::dbBTerm_create $net [$net getName]]
  $port setIoType INOUT
  $port setSigType [$net getSigType]
}

write_verilog -include_pwr_gnd $::env(NETLIST)
