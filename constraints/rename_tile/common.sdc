# loads and derates
set_load 5 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port groups
set decoded_inputs [get_ports {dec_valid dec_op_valid[*] dec_move[*] dec_zero[*] dec_branch[*] dec_rs1[*] dec_rs2[*] dec_rd[*]}]
set renamed_outputs [get_ports {ren_valid ren_op_valid[*] ren_eliminated[*] ren_src1[*] ren_src2[*] ren_dst[*] ren_prev[*] ren_checkpoint[*] ren_squash}]
set release_inputs [get_ports {rel_valid[*] rel_tag[*]}]
set recovery_inputs [get_ports {br_valid[*] br_mispredict[*] br_checkpoint[*] br_slot[*]}]
set bus_inputs [get_ports {bus_in_data[*] bus_in_ctrl[*] bus_in_valid}]
set bus_outputs [get_ports {bus_out_data[*] bus_out_ctrl[*] bus_out_valid}]
set stripe_inputs [get_ports {rst_n bus_rst_n cfg_elim_en cfg_zero_en}]
