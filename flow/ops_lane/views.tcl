# Timing views leave the port drivers out, so that the top's own cells drive the lane's pins.
set ideal_port_drivers 1
source flow/ops_lane/setup.tcl

# TIMING VIEW
# The finished lane is timed on its extracted wires with its clock tree propagated.
if {$::env(FLOW_VIEW) eq "lib"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  write_timing_model -corner $::env(FLOW_CORNER) -library_name ops_lane_$::env(FLOW_CORNER) -cell_name ops_lane $::env(FLOW_OUT)
  exit
}

# ABSTRACT
# M1 to M4 are closed over the whole lane. M5 and M6 are open in the port strip, where the lane has
# only its pins and the ends of its M5 straps. Above it M5 is closed, and M6 is closed but for the
# top's tracks (every third, at y = 0.192 n) and the supply straps, which are the lane's supply
# pins. Each open track keeps its wire's half width and the 0.032 um spacing.
set raw [file rootname $::env(FLOW_OUT)]_raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]

set strap_bands {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
        lappend strap_bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}
set strap_bands [lsort -real -index 0 -unique $strap_bands]

proc rect {x0 y0 x1 y1} { format "      RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1 }

set clearance [expr {0.016 + 0.032}]
set obstructions {}
foreach layer {M1 M2 M3 M4} {
  lappend obstructions "    LAYER $layer ;" [rect 0 0 $width $height]
}

lappend obstructions "    LAYER M5 ;"
lappend obstructions [rect 0 $port_strip_depth $width $height]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} continue
      set y0 [ord::dbu_to_microns [$box yMin]]
      if {$y0 >= $port_strip_depth} continue
      lappend obstructions [rect [expr {[ord::dbu_to_microns [$box xMin]] - 0.032}] [expr {max(0, $y0 - 0.032)}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + 0.032}] $port_strip_depth]
    }
  }
}

lappend obstructions "    LAYER M6 ;"
set track_count [expr {int(round($height / 0.192))}]
for {set track 0} {$track < $track_count} {incr track} {
  set bands [list [list [expr {0.192 * $track + $clearance}] [expr {0.192 * ($track + 1) - $clearance}]]]
  foreach strap $strap_bands {
    lassign $strap s0 s1
    set cut {}
    foreach band $bands {
      lassign $band b0 b1
      if {$s1 <= $b0 || $s0 >= $b1} { lappend cut $band; continue }
      if {$s0 - 0.032 > $b0} { lappend cut [list $b0 [expr {$s0 - 0.032}]] }
      if {$s1 + 0.032 < $b1} { lappend cut [list [expr {$s1 + 0.032}] $b1] }
    }
    set bands $cut
  }
  foreach band $bands {
    lassign $band b0 b1
    set b0 [expr {max($b0, $port_strip_depth)}]
    if {$b1 > $b0} { lappend obstructions [rect 0 $b0 $width $b1] }
  }
}

set input [open $raw]
set text [read $input]
close $input
set start [string first "  OBS\n" $text]
set end [string first "  END\nEND ops_lane" $text]
if {$start < 0 || $end < 0} { error "abstract of ops_lane has no obstruction section to replace" }
set text [string replace $text $start [expr {$end + 5}] "  OBS\n[join $obstructions \n]\n  END\n"]
set output [open $::env(FLOW_OUT) w]
puts -nonewline $output $text
close $output
file delete $raw
