source flow/rename_stripe/settings.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
load_stage $stage $corner
read_sdc [dict get $modes $mode]
estimate_parasitics -placement

set block [ord::get_db_block]
set name ${stage}_${mode}_$corner
set summary [list "$stage, $mode mode, $corner corner, estimated wires, ideal clocks, ps"]
lappend summary [format "setup %.1f (total %.1f), hold %.1f (total %.1f)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# the stripe's own cells
set cells 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] == 1
      && [string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    incr buffers
  }
}
lappend summary [format "%d stripe cells, %d of them port buffers; RVT %d, LVT %d, SLVT %d" $cells $buffers \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL]]

set findings $build/reports/${name}_check_setup.txt
check_setup -verbose > $findings
set channel [open $findings]
set gaps [llength [lsearch -all -not -exact [split [read $channel] "\n"] ""]]
close $channel
lappend summary "check_setup: $gaps lines of findings"

set channel [open $build/reports/$name.summary w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
puts ""

# worst paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
