source flow/rename_stripe/settings.tcl
load_stage 2_pdn ss
read_sdc [dict get $modes func]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan phases are defined on the divider's output cells, which must stay as they are.
set_dont_touch [get_cells u_scan_ctrl.u_divider.u_phase*]

# The functional constraints hold test_mode and scan_en by case analysis, which keeps port buffers and repairs off
# their nets across the die. Here both are freed, so that they are buffered like any other input.
unset_case_analysis [get_ports {test_mode scan_en}]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# global placement
global_placement -timing_driven -density $place_density

# port buffers at their pins
# The placer's own repairs may take an input's buffer out again, which the second call puts back. The placer also sets a
# buffer anywhere along its two-pin net, and left those of scan_out 290 um from their pins, while the port budgets
# count on a buffer beside each pin. Every buffer is put there before legalizing, and kept from later repairs, which
# would fold it into the inverter behind it.
buffer_ports -inputs -buffer_cell $port_buffer
global_connect

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setDoNotTouch 1
}

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $build/3_place.odb
write_def $build/3_place.def
