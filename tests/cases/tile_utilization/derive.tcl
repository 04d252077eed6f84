# Tile placement with about AREA um2 of unconnected buffers added, placed on the
# core's rows from the south, so that the placed utilization (cell and tap
# area over the core) rises by about 5 points in an 18,000 to 21,000 um2 core.
# Run by $(CHECK_PNR_RUN), with SOURCE, OUTPUT and AREA in the environment.
read_db $::env(SOURCE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set width [$master getWidth]
set each [expr {double($width) * [$master getHeight] / $units / $units}]
set count [expr {int(ceil($::env(AREA) / $each))}]

proc cell_area {} {
  global block units
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set before [cell_area]

set placed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x + $width <= [$box xMax] && $placed < $count} {incr x $width} {
    set inst [odb::dbInst_create $block $master case_buffer_$placed]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    incr placed
  }
  if {$placed >= $count} break
}
if {$placed < $count} { error "only $placed of $count buffers placed" }
set after [cell_area]
puts [format "%d BUFx16f added, %.0f um2: utilization %.1f%% to %.1f%% of the %.0f um2 core" \
  $placed [expr {$after - $before}] [expr {100 * $before / $core_area}] [expr {100 * $after / $core_area}] $core_area]
write_db $::env(OUTPUT)
