source flow/rename_stripe/settings.tcl
load_stage 1_floorplan ss

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# stripe grid
# M7 lands on the tiles' M6 straps, and M8 and M9 carry the bump current across the die. In the 52% outline the
# middle columns' tiles saw 1.83% static drop at their pins, over the stripe's 1.8%, with M8 and M9 straps 1.6 um
# wide. They are now 1.8 um, so that VDD and VSS stand the 1.0 um apart that wide wires on those layers need. M7 stays
# at 0.544 um, since at 0.8 um it broke the deck's 0.64 um width limit.
define_pdn_grid -name stripe -voltage_domains CORE
add_pdn_stripe -grid stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid stripe -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid stripe -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0
add_pdn_stripe -grid stripe -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0

# The stock via arrays break the deck's cut spacing on V6 (45 nm wanted) and the GDS check on V8, so both get a
# wider cut pitch.
add_pdn_connect -grid stripe -layers {M1 M2}
add_pdn_connect -grid stripe -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid stripe -layers {M7 M8}
add_pdn_connect -grid stripe -layers {M8 M9} -cut_pitch 0.114

# tile connection
define_pdn_grid -macro -cells rename_tile -name tiles -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# The supplies have no pins: the bumps below feed them.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# bump array
# VDD and VSS bumps alternate in a checkerboard at 50 um pitch, centred on the die. Each bump feeds the M9 straps of
# its net that lie under its 16 um pad, at points 4 um apart along them; these points are the sign-off sources.
set bump_pitch 50.0
set pad 16.0
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($die_width - $pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $bump_pitch) + 1}]
set x_first [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y_first [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}

set sources {VDD {} VSS {}}
set bumps 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$x_first + $column * $bump_pitch}]
    set y [expr {$y_first + $row * $bump_pitch}]
    set points 0
    foreach strap [lsort -real -unique [dict get $straps $net]] {
      if {abs($strap - $x) > ($pad - 1.8) / 2} {
        continue
      }
      for {set step -2} {$step <= 2} {incr step} {
        dict lappend sources $net [list M9 [format %.3f $strap] [format %.3f [expr {$y + 4.0 * $step}]]]
        incr points
      }
    }
    if {$points == 0} {
      error "the $net bump at ($x, $y) has no M9 strap of its net under its pad"
    }
    incr bumps
  }
}
puts "$bumps bumps, $columns x $rows at $bump_pitch um, [llength [dict get $sources VDD]] VDD and\
  [llength [dict get $sources VSS]] VSS source points"

set toml [open $build/bumps.toml w]
puts $toml "\[power\]"
foreach name {VDD VSS} {
  set points [lmap point [dict get $sources $name] {
    format {["%s", %s, %s]} {*}$point
  }]
  puts $toml "sources.$name = \[\n  [join $points ",\n  "]\n\]"
}
close $toml

write_db $build/2_pdn.odb
