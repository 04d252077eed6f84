source flow/rename_tile/settings.tcl
load_stage 1_floorplan

# Every DFFHQN flop becomes the SDFH of the same drive and threshold, which
# has the same D, CLK and QN pins. The masters differ in pins, so each
# instance is made anew under its own name, in its own group.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_[A-Z]+)$} $master -> plain flavour]} continue
  if {![dict exists $scan_flops $plain]} { error "$master has no scan twin" }
  set scan_master [$db findMaster "[dict get $scan_flops $plain]$flavour"]

  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  if {$group ne "NULL"} { $group addInst $scan_inst }
  incr swapped
}
puts "scan flops: $swapped"

foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { error "[$inst getName] is still a plain flop" }
}

write_db $build/2_scan_swap.odb
