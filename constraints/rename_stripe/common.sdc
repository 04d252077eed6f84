# loads and derates
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# jtag
# The tester drives tms and tdi from the falling edge of tck and samples tdo on the rising edge, so each path has
# half of the 2.5 ns period less these 500 ps.
set jtag [at_mean_arrival tck]
set_input_delay {*}$jtag -clock_fall -max 500 [get_ports {tms tdi}]
set_input_delay {*}$jtag -clock_fall -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 500 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# asynchronous resets
# core_rst_n and bus_rst_n enter two-register synchronizers, and apb_rst_n and trst_n clear their registers at
# once. None has a relation to a clock, so each path is bounded by one core clock period and has no hold check.
set resets [get_ports {core_rst_n bus_rst_n apb_rst_n trst_n}]
set_max_delay 1176 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
