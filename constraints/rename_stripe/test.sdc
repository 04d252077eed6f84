# test clock and scan phases
# On successive rising edges of tck the divider counts 00, 10, 11, 01 (a then b). Phases 0 to 3 are a, b, not a and
# not b, defined on the library cells after the registers, so phase k rises k tck periods (2.5 ns) after phase 0.
# The -edges lists count both edges of tck.
create_clock -name tck -period 2500 [get_ports tck]
foreach phase {0 1 2 3} {
  create_generated_clock -name scan_phase$phase -source [get_ports tck] \
    -edges [list [expr {1 + 2 * $phase}] [expr {5 + 2 * $phase}] [expr {9 + 2 * $phase}]] \
    [get_pins u_scan_ctrl.u_divider.u_phase$phase/Y]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is high in both test modes: each column's clock mux passes its phase, the channel, west and APB
# registers run on phase 3 and the east registers on phase 0. With one clock through each mux, none is created on
# the muxes, where two generated clocks on one output would stop the tree builder.
set_case_analysis 1 [get_ports test_mode]

# The tester holds the functional clocks low in test mode, where the muxes pass the phases in their place.
set_case_analysis 0 [get_ports {core_clk apb_clk}]

# scan_en is set by each mode's own file. It changes only while tck stands still after phase 3 rises, until it has
# settled at every tile, so neither mode has a path from it to time.

source $constraints/common.sdc

# ports on their phases
# The tester changes each input at the falling edge of the phase that clocks its register, and it settles within a
# quarter period. Each output is sampled at that edge with 1 ns to spare. The tiles' ready outputs also follow the
# core reset from the channel's phase 3 register, which reaches a column 1 output only 2.5 ns before its edge.
set input_window 2500
set output_window 1000
foreach column {0 1 2 3} {
  set reference [at_mean_arrival scan_phase[expr {3 - $column}]]
  # Phases 1 and 2 clock the tiles of columns 2 and 1 alone, whose registers the mean leaves out where the tiles
  # are blocks, so those ports then count from the clock pin of the column's north tile. Flat, the mean finds them.
  if {$column in {1 2} && [llength $reference] == 2} {
    lappend reference -reference_pin [get_pins u_tile${column}/clk]
  }
  set ports [list tile${column}_* tile[expr {$column + 4}]_*]
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  set_input_delay {*}$reference -clock_fall -max $input_window $inputs
  set_input_delay {*}$reference -clock_fall -min 0 $inputs
  set_output_delay {*}$reference -clock_fall -max $output_window $outputs
  set_output_delay {*}$reference -clock_fall -min 0 $outputs
}

set west [at_mean_arrival scan_phase3]
set west_inputs [get_ports -filter "direction == input" {row*_bus_in_* apb_p* scan_in[*]}]
set west_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$west -clock_fall -max $input_window $west_inputs
set_input_delay {*}$west -clock_fall -min 0 $west_inputs
set_output_delay {*}$west -clock_fall -max $output_window $west_outputs
set_output_delay {*}$west -clock_fall -min 0 $west_outputs

set east [at_mean_arrival scan_phase0]
set east_outputs [get_ports {row*_bus_out_* scan_out[*]}]
set_output_delay {*}$east -clock_fall -max $output_window $east_outputs
set_output_delay {*}$east -clock_fall -min 0 $east_outputs
