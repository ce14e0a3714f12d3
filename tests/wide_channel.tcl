# the top's floorplan with every tile east of the die's middle moved WIDE_CHANNEL_UM
# further east
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set shift [expr {round($::env(WIDE_CHANNEL_UM) * $dbu)}]

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcf_tile" || [[$inst getBBox] xMin] < $middle} continue
  # a fixed or firm instance keeps its origin, so it is released for the move
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
  puts [format "wide channel: %s moved to %.3f %.3f" [$inst getName] \
    [expr {double($x + $shift) / $dbu}] [expr {double($y) / $dbu}]]
  incr moved
}
if {$moved != 4} {
  error "wide channel: $moved tiles east of the die's middle, not 4"
}

write_db $::env(OUT_DB)
