source /opt/signoff/sdc.tcl
set constraints constraints/rename_stripe

# clocks
set core_period 1176
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name tck -period 2500 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is low in functional operation: every clock mux passes core_clk or apb_clk, and the phase divider is
# held in its first state.
set_case_analysis 0 [get_ports test_mode]

# The divider holds its count at 00 while test_mode is low, so phases 0 and 1 stay low and phases 2 and 3 high. Stated
# here, this keeps the clock muxes from being timed as gates of core_clk and apb_clk by the divider's registers.
foreach phase {0 1 2 3} level {0 0 1 1} {
  set_case_analysis $level [get_pins u_scan_ctrl.u_divider.u_phase$phase/Y]
}

# scan_en is low in functional operation, so every flop loads its D input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source $constraints/common.sdc
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# tile interfaces
foreach {interface budget} {dec 530 ren 590 rel 470 br 470} {
  set inputs [get_ports -filter "direction == input" tile*_${interface}_*]
  set outputs [get_ports -filter "direction == output" tile*_${interface}_*]
  set_input_delay {*}$core -max $budget $inputs
  set_input_delay {*}$core -min 0 $inputs
  set_output_delay {*}$core -max $budget $outputs
  set_output_delay {*}$core -min 0 $outputs
}

# spine bus
set_input_delay {*}$core -max 420 [get_ports row*_bus_in_*]
set_input_delay {*}$core -min 0 [get_ports row*_bus_in_*]
set_output_delay {*}$core -max 420 [get_ports row*_bus_out_*]
set_output_delay {*}$core -min 0 [get_ports row*_bus_out_*]

# apb
set_input_delay {*}$apb -max 5000 [get_ports -filter "direction == input" apb_p*]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_p*]
set_output_delay {*}$apb -max 5000 [get_ports -filter "direction == output" apb_p*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_p*]

# configuration crossing
# ELIM_EN and ZERO_EN bits leave APB registers and enter two-register synchronizers on core_clk, one bit each. The
# path is bounded by one core period and has no hold check. The same bound covers each chain's hop from its APB
# lockup latch into its first synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# scan chains
# With scan_en low the chains carry nothing, but their hops keep a hold check. scan_in is timed like a hop from a
# lockup latch, which changes half a period after the edge.
set_input_delay {*}$core -max [expr {$core_period / 2}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min [expr {$core_period / 2}] [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# With scan_en low the first register of each chain ignores what the hop brings, at the next tile and outside the
# stripe alike, so setup on the hops is left to the shift mode. Hold is kept.
set_false_path -setup -to [get_pins {u_tile*/scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Each chain passes from its west row-end registers into its APB registers, a hop from core_clk to apb_clk. With
# scan_en low the APB register loads D and ignores it, and the shift mode times the hop on phase 3. Like the
# configuration crossing, it is bounded by one core period and has no hold check. No functional path runs from a
# west row-end register to an APB register.
set west_registers [get_cells {u_row0_west.* u_row1_west.*}]
set apb_registers [get_cells u_apb_regs.*]
set_max_delay $core_period -ignore_clock_latency -from $west_registers -to $apb_registers
set_false_path -hold -from $west_registers -to $apb_registers
