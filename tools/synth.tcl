# settings come from the environment, so the tile and the stripe share this script
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "synthesis needs $name" }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 8]

# libraries
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
set_dont_use [setting SYNTH_DONT_USE none]
foreach lef [setting SYNTH_LEFS none] {
  if {$lef ne "none"} { read_lef $lef }
}

# figures of the layout estimate, such as the price of leaky thresholds
set figures [setting SYNTH_FIGURES none]
if {$figures ne "none"} { set_layout_estimate -figures $figures }

# registers keep their source names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set blackboxes {}
foreach module [setting SYNTH_BLACKBOXES none] {
  if {$module ne "none"} { lappend blackboxes -blackbox $module }
}
set library_dirs {}
foreach folder [setting SYNTH_LIBRARY_DIRS none] {
  if {$folder ne "none"} { lappend library_dirs -library_dir $folder }
}
read_rtl -top $top {*}$blackboxes {*}$library_dirs {*}[setting SYNTH_FILES]

# constraints
set sdc_dirs {}
foreach folder [setting SYNTH_SDC_DIRS none] {
  if {$folder ne "none"} { lappend sdc_dirs -read_dir $folder }
}
read_sdc {*}$sdc_dirs [setting SYNTH_SDC]

set stages [setting SYNTH_STAGES none]
if {$stages ne "none"} {
  file delete -force $stages
  synthesize -stages $stages
} else {
  synthesize
}

# results
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist $netlist
