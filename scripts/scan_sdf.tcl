set level $::env(LEVEL)
set corner $::env(CORNER)
set libs $::env(LIBS)
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdf $::env(SDF)
set_thread_count $::env(CHECK_THREADS)

puts "delays of $level at the $corner corner"

# inputs
set missing {}
foreach {what file} [list netlist $netlist SPEF $spef] {
  if {![file readable $file]} { lappend missing "$what $file" }
}
foreach lib [concat $libs $macro_libs] {
  if {![file readable $lib]} { lappend missing "library $lib" }
}
if {[llength $missing]} {
  foreach entry $missing { puts "FAIL  missing input: $entry" }
  exit 1
}

foreach lib [concat $libs $macro_libs] { read_liberty $lib }
read_verilog $netlist
link_design $level
read_spef $spef

# No constraints are read, so no net is an ideal clock and every delay,
# clock tree included, comes from the slews the wires and cells give.
write_sdf -divider . -digits 1 $sdf

if {![file exists $sdf] || [file size $sdf] == 0} {
  puts "FAIL  no SDF written to $sdf"
  exit 1
}
puts "info  [llength [get_cells *]] cells, SDF $sdf ([file size $sdf] bytes)"
