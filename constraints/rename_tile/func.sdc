source /opt/signoff/sdc.tcl
set constraints constraints/rename_tile

# core clock
set period 1176
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test_mode is low in functional operation. The tile reads it nowhere, so
# the case only states the mode.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in functional operation, so every flop loads its D input
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source $constraints/common.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set outside [at_mean_arrival core_clk]

source $constraints/north.sdc

# spine bus
set_input_delay {*}$outside -max 420 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 420 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# resets and configuration
# Each comes from a register in the stripe's spine channel. That register
# takes about 60 ps from clock to output at SS, its buffers along the spine
# to the eight tiles about 190 ps, and this tile's registers may be clocked
# up to 45 ps before the stripe's mean.
set_input_delay {*}$outside -max 300 $stripe_inputs
set_input_delay {*}$outside -min 0 $stripe_inputs

# scan enable
# scan_en is static in every mode. The layout flow frees the case above so
# that shift paths get hold repair, and this delay then sizes its buffer tree.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan chains
# A chain leaves each tile through a lockup latch that opens on the falling
# edge, so scan_in changes no earlier than half a period after the edge. The
# previous tile's latch and the hop along the spine channel take up to 350 ps.
set_input_delay {*}$outside -max [expr {$period / 2 + 350}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min [expr {$period / 2}] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# With scan_en low the next tile's first flop ignores what scan_out carries,
# so setup to it is left to the shift mode, at the scan clock. Hold is kept.
set_false_path -setup -to [get_ports {scan_out[*]}]
