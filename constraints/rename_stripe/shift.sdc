source /opt/signoff/sdc.tcl
set constraints constraints/rename_stripe

# scan_en is high while shifting: every flop loads its SI input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

source $constraints/test.sdc
