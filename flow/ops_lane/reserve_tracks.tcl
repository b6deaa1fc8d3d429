# Every third M6 track (y = 0.192 n) belongs to the top. A routing obstruction one wire wide lies on
# each of them, so that the router keeps the abstract's promise. A lane wire on the next track then
# stands 0.032 um off, as a top wire there will. Tracks within the wide-metal spacing (0.072 um) of
# a supply strap get none, because the strap already keeps lane wires off them and an obstruction
# there would break the spacing to the strap.
proc flow_reserve_top_tracks {} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer M6]
  set die [$block getDieArea]
  set half [ord::microns_to_dbu 0.016]
  set clearance [ord::microns_to_dbu 0.072]
  set pitch [ord::microns_to_dbu 0.192]

  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} { lappend straps [list [$box yMin] [$box yMax]] }
      }
    }
  }

  set count 0
  for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $pitch} {
    set y0 [expr {max($y - $half, [$die yMin])}]
    set y1 [expr {min($y + $half, [$die yMax])}]
    set near 0
    foreach strap $straps {
      lassign $strap s0 s1
      if {$y1 + $clearance > $s0 && $y0 - $clearance < $s1} { set near 1 }
    }
    if {$near} continue
    odb::dbObstruction_create $block $layer [$die xMin] $y0 [$die xMax] $y1
    incr count
  }
  puts "top tracks: $count M6 tracks held for the top"
  return $count
}
