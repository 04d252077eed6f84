set context $::env(CONTEXT)
set corner $::env(CORNER)
set result $::env(RESULT)
set_thread_count $::env(CHECK_THREADS)

puts "port timing of rename_stripe, $context, $corner corner"

# design
# One corner a session. Flat, both levels' netlists with each level's own
# parasitics. As a model, one instance of the stripe's Liberty view.
foreach lib $::env(LIBS) { read_liberty $lib }
if {$context eq "flat"} {
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(STRIPE_NETLIST)
  link_design rename_stripe
  read_spef $::env(STRIPE_SPEF)
  foreach tile [get_cells -filter "ref_name == rename_tile" *] {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
} else {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design rename_stripe_model
}

# constraints
# Plain budgets of 0 against each clock's edge at its port, without driving
# cells, so that each port's slack is its own setup or clock-to-output time.
# The case analysis and the derates are those of the functional mode. The
# model's arcs are derated as a cell's are, as at the stripe's sign-off.
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name tck -period 2500 [get_ports tck]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
if {$context eq "flat"} {
  foreach phase {0 1 2 3} level {0 0 1 1} {
    set_case_analysis $level [get_pins u_scan_ctrl.u_divider.u_phase$phase/Y]
  }
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_load 5 [all_outputs]

set core_ports [get_ports {tile*_dec_* tile*_ren_* tile*_rel_* tile*_br_* row*_bus_*}]
set apb_ports [get_ports {apb_p*}]
set_input_delay 0 -clock core_clk [get_ports -filter "direction == input" $core_ports]
set_output_delay 0 -clock core_clk [get_ports -filter "direction == output" $core_ports]
set_input_delay 0 -clock apb_clk [get_ports -filter "direction == input" $apb_ports]
set_output_delay 0 -clock apb_clk [get_ports -filter "direction == output" $apb_ports]

# The loads are timed wrongly until the parasitics are read again.
if {$context eq "flat"} {
  read_spef $::env(STRIPE_SPEF)
  foreach tile [get_cells -filter "ref_name == rename_tile" *] {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}

# slack of each port, in ps
set channel [open $result w]
puts $channel "port\tdirection\tclock\tsetup\thold"
foreach {clock ports} [list core_clk $core_ports apb_clk $apb_ports] {
  foreach port [lsort [lmap port $ports { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    puts $channel "$port\t$direction\t$clock\t$setup\t$hold"
  }
}
close $channel
puts "wrote $result"
