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

# The port strip gets an M6 obstruction across the lane and M5 obstructions between the pins and
# the M5 straps. An obstruction counts as wide metal, so it keeps the wide spacing (0.072 um) from
# them. A pin is then reached only by a via from M4 inside it.
proc flow_reserve_port_strip {} {
  global port_strip_depth
  set block [ord::get_db_block]
  set tech [$block getTech]
  set die [$block getDieArea]
  set depth [ord::microns_to_dbu $port_strip_depth]
  set clearance [ord::microns_to_dbu 0.072]
  set y0 [$die yMin]
  set y1 [expr {$y0 + $depth}]

  odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $y0 [$die xMax] $y1

  set m5 [$tech findLayer M5]
  set keep {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m5 && [$box yMin] < $y1} {
          lappend keep [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
            [expr {min([$box yMax] + $clearance, $y1)}]]
        }
      }
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m5 && [$box yMin] < $y1} {
          lappend keep [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] $y1]
        }
      }
    }
  }

  set count 0
  set x [$die xMin]
  foreach gap [lsort -integer -index 0 $keep] {
    lassign $gap g0 g1 top
    if {$g0 > $x} {
      odb::dbObstruction_create $block $m5 $x $y0 $g0 $y1
      incr count
    }
    if {$top < $y1} {
      odb::dbObstruction_create $block $m5 $g0 $top $g1 $y1
      incr count
    }
    set x [expr {max($x, $g1)}]
  }
  if {$x < [$die xMax]} {
    odb::dbObstruction_create $block $m5 $x $y0 [$die xMax] $y1
    incr count
  }
  puts "port strip: M6 closed and $count M5 obstructions in the first $port_strip_depth um"
}
