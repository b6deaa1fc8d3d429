source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count $::env(FLOW_THREADS)

# ABSTRACT
# Every routing layer up to M9 is closed over the whole die, but for a window around each pin on
# its own layer: the signal pins on M4 and M5 at the die edge, and the supply straps on M9. The
# router treats an obstruction as wide metal, which keeps 72 nm from a minimum wire on M4 and M5,
# so each window reaches one and a half track pitches past its pin. With one pitch it found no
# access to the clock pin.
if {$::env(FLOW_VIEW) eq "lef"} {
  read_db $::env(FLOW_IN)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set width [[$block getDieArea] xMax]
  set height [[$block getDieArea] yMax]

  set windows [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set clear [expr {3 * [$layer getPitch] / 2}]
        dict lappend windows [$layer getName] [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
          [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
      }
    }
  }

  # Bands of y between window edges, each closed but for the windows that cross it. Equal
  # neighbouring bands are joined.
  proc closed_rectangles {width height windows} {
    set edges [list 0 $height]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      lappend edges [expr {max(0, $y0)}] [expr {min($height, $y1)}]
    }
    set edges [lsort -integer -unique $edges]
    set rectangles {}
    set previous {}
    set start 0
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
      set open {}
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {$y0 < $top && $y1 > $bottom} { lappend open [list [expr {max(0, $x0)}] [expr {min($width, $x1)}]] }
      }
      set closed {}
      set x 0
      foreach span [lsort -integer -index 0 $open] {
        lassign $span x0 x1
        if {$x0 > $x} { lappend closed [list $x $x0] }
        set x [expr {max($x, $x1)}]
      }
      if {$x < $width} { lappend closed [list $x $width] }
      if {$closed ne $previous} {
        foreach span $previous { lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $bottom] }
        set previous $closed
        set start $bottom
      }
    }
    foreach span $previous { lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $height] }
    return $rectangles
  }

  set obstructions {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    lappend obstructions "    LAYER $name ;"
    set layer_windows [expr {[dict exists $windows $name] ? [dict get $windows $name] : {}}]
    foreach rectangle [closed_rectangles $width $height $layer_windows] {
      lappend obstructions [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rectangle { ord::dbu_to_microns $value }]]
    }
    if {$name eq "M9"} break
  }

  set raw [file rootname $::env(FLOW_OUT)]_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set input [open $raw]
  set text [read $input]
  close $input
  set start [string first "  OBS\n" $text]
  set end [string first "  END\nEND ops_top" $text]
  if {$start < 0 || $end < 0} { error "abstract of ops_top has no obstruction section to replace" }
  set text [string replace $text $start [expr {$end + 5}] "  OBS\n[join $obstructions \n]\n  END\n"]
  set output [open $::env(FLOW_OUT) w]
  puts -nonewline $output $text
  close $output
  file delete $raw
  exit
}

# LIBRARIES
# A timing view loads its own corner alone, the lane's view of that corner included, so that no
# arc of the model can take another corner's delays.
set corner $::env(FLOW_CORNER)
set lane_views [expr {[info exists ::env(TOP_LANE_VIEWS)] ? $::env(TOP_LANE_VIEWS) : "build/ops_lane/views"}]
define_corners $corner
foreach file [concat $cell_libs($corner) $macro_libs [list $lane_views/ops_lane_$corner.lib]] {
  read_liberty -corner $corner $file
}

read_db $::env(FLOW_IN)

# CONSTRAINTS
# The view leaves the input drivers out, so that the chip's own cells drive the pins. The model
# would otherwise count the SDC's buffer into every arc, the clock pin's included, so its
# set_driving_cell is passed over while the file is read.
set ::clock_tree_built 1
flow_strict_queries
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $constraints_dir/ops_top_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The shift enable is left free, so that the scan ports keep their arcs in the view.
unset_case_analysis [get_ports scan_en]

# PARASITICS
# The kit has one set of extraction rules, which signoff takes at every corner, so each corner's
# file is the same extraction. It keeps the couplings, and the timer reads it back.
set spef [file rootname $::env(FLOW_OUT)].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# TIMING VIEW
set raw [file rootname $::env(FLOW_OUT)]_raw.lib
write_timing_model -corner $corner -library_name ops_top_$corner -cell_name ops_top $raw

# The model's setup and hold arcs carry the constraints' 5% derate, but its clock-to-output arcs
# and clock insertion are nominal, and take the derate of the design that reads the view. Both
# facts, and the insertion at zero clock slew, are written into the file.
set input [open $raw]
set text [read $input]
close $input
foreach type {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)} $type]
  if {![regexp $pattern $text -> insertion($type)]} { error "the view of ops_top has no $type clock insertion" }
}
set note "Setup and hold carry the 5% OCV derate. Clock-to-output arcs and the clock insertion are\
  nominal: derate them as the cells of the reading design."
set clock_note [format "/* Insertion from clk to every register, the lanes' included, %.1f to %.1f ps at 0 ps\
  slew, nominal. Every arc already counts it. */" $insertion(min) $insertion(max)]
set count 0
incr count [regsub {comment : "";} $text "comment : \"$note\";" text]
incr count [regsub {(\n(\s*)pin\("clk"\) \{\n)} $text "\\1\\2  $clock_note\n" text]
if {$count != 2} { error "the view of ops_top lacks its comment or its clock pin" }
set output [open $::env(FLOW_OUT) w]
puts -nonewline $output $text
close $output
file delete $raw
