source /opt/signoff/sdc.tcl
set constraints constraints/rename_tile

# scan clock, the tile's column phase
set period 10000
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test_mode is high in both test modes. The tile reads it nowhere, so the
# case only states the mode.
set_case_analysis 1 [get_ports test_mode]

# scan_en is low for the capture pulse, so every flop loads its D input and
# the clock gates follow their enables, on the scan clock.
set_case_analysis 0 [get_ports scan_en]

source $constraints/common.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set outside [at_mean_arrival scan_clk]

source $constraints/stagger.sdc
