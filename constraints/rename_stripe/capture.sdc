source /opt/signoff/sdc.tcl
set constraints constraints/rename_stripe

# scan_en is low for the capture pulse, so every flop loads its D input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source $constraints/test.sdc
