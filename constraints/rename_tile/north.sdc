# The stripe buffers every north port, so each budget carries 100 ps more on
# inputs and 120 ps more on outputs than the interface figure (530, 590, 470).

# decoded ops
set_input_delay {*}$outside -max 630 $decoded_inputs
set_input_delay {*}$outside -min 0 $decoded_inputs
set_output_delay {*}$outside -max 650 [get_ports dec_ready]
set_output_delay {*}$outside -min 0 [get_ports dec_ready]

# renamed ops
set_output_delay {*}$outside -max 710 $renamed_outputs
set_output_delay {*}$outside -min 0 $renamed_outputs
set_input_delay {*}$outside -max 690 [get_ports ren_ready]
set_input_delay {*}$outside -min 0 [get_ports ren_ready]

# release
set_input_delay {*}$outside -max 570 $release_inputs
set_input_delay {*}$outside -min 0 $release_inputs
set_output_delay {*}$outside -max 590 [get_ports rel_ready]
set_output_delay {*}$outside -min 0 [get_ports rel_ready]

# recovery
set_input_delay {*}$outside -max 570 $recovery_inputs
set_input_delay {*}$outside -min 0 $recovery_inputs
set_output_delay {*}$outside -max 590 [get_ports br_ready]
set_output_delay {*}$outside -min 0 [get_ports br_ready]
