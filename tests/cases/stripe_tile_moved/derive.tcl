# Stripe placement with u_tile5 moved 3 um east, so that its column and the
# channels on either side leave the planned outline.
# Run by $(CHECK_PNR_RUN), with SOURCE and OUTPUT in the environment.
read_db $::env(SOURCE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tile [$block findInst u_tile5]
if {$tile eq "NULL"} { error "no u_tile5 in $::env(SOURCE)" }
lassign [$tile getLocation] x y
set status [$tile getPlacementStatus]
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 3 * $units}] $y
$tile setPlacementStatus $status
puts [format "u_tile5 moved from %.3f to %.3f um east (%s)" [expr {double($x) / $units}] \
  [expr {double([lindex [$tile getLocation] 0]) / $units}] $status]
write_db $::env(OUTPUT)
