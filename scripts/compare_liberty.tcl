source flow/common/kit.tcl

set corner $::env(COMPARE_CORNER)
set liberty $::env(COMPARE_LIBERTY)
set stem [file rootname $::env(COMPARE_OUT)]
set tolerance 5.0                     ;# ps
file mkdir [file dirname $stem]

# WRAPPER
# One instance of the view, each of its ports on a wrapper port of the same name. A damaged copy
# of the view relates the named pin's arcs to rst_n, so that the pin has no clock arcs.
set input [open $liberty]
set text [read $input]
close $input
if {[info exists ::env(COMPARE_DAMAGE)]} {
  set start [string first "pin(\"$::env(COMPARE_DAMAGE)\")" $text]
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  if {$start < 0 || $end < 0} { error "no pin $::env(COMPARE_DAMAGE) in $liberty to damage" }
  set damaged [string map {{related_pin : "clk"} {related_pin : "rst_n"}} [string range $text $start $end-1]]
  set text [string replace $text $start $end-1 $damaged]
  set liberty ${stem}_damaged.lib
  set output [open $liberty w]
  puts -nonewline $output $text
  close $output
}
set pins [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*(?:/\*[^*]*\*/\s*)?direction\s*:\s*(\w+)} $text]
if {![llength $pins]} { error "no pins in $liberty" }
set widths [dict create]
set directions [dict create]
foreach {match name direction} $pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    set name $base
    if {![dict exists $widths $name] || $index >= [dict get $widths $name]} { dict set widths $name [expr {$index + 1}] }
  }
  dict set directions $name $direction
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper ${stem}_wrapper.v
set output [open $wrapper w]
puts $output "module ops_top_wrapper ([join [dict keys $directions] {, }]);"
puts $output [join $declarations \n]
puts $output "  ops_top view ([join $connections {, }]);"
puts $output "endmodule"
close $output

read_liberty [lsearch -inline $cell_libs($corner) *INVBUF_RVT*]
read_liberty $liberty
read_verilog $wrapper
link_design ops_top_wrapper

# CONSTRAINTS
# The flat design's period and port conditions: the same driving cell and load. The view is
# derated as the top derates its lane views, unless the run is told to leave that out.
set sdc [open $constraints_dir/ops_top_func.sdc]
if {![regexp {create_clock -name clk -period ([0-9.]+)} [read $sdc] -> period]} { error "no clk period in $constraints_dir/ops_top_func.sdc" }
close $sdc
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay 0 -clock clk [lmap port [all_inputs] { expr {[get_name $port] eq "clk" ? [continue] : $port} }]
set_output_delay 0 -clock clk [all_outputs]
set derate [expr {[info exists ::env(COMPARE_NO_DERATE)] ? 0.0 : 0.05}]
set_timing_derate -early [expr {1 - $derate}] -cell_delay
set_timing_derate -late [expr {1 + $derate}] -cell_delay
report_checks -group_path_count 5 -fields {slew cap} -digits 2 > ${stem}_paths.rpt

# ARCS
# Every input but the clock needs a setup and a hold arc, and every output its clock-to-output
# arcs. The constraints drop the hold check of rst_n, whose release is synchronized, so that pin
# has a setup arc alone.
set missing {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name eq "clk"} continue
  foreach delay {max min} check {setup hold} {
    if {$name eq "rst_n" && $check eq "hold"} continue
    if {![llength [find_timing_paths -from $port -path_delay $delay]]} { lappend missing "$check $name" }
  }
}
foreach port [all_outputs] {
  foreach delay {max min} {
    if {![llength [find_timing_paths -to $port -path_delay $delay]]} { lappend missing "$delay [get_name $port]" }
  }
}
if {[llength $missing]} {
  puts "VIEW ARCS FAIL: [llength $missing] arcs missing in the $corner view, such as [lrange $missing 0 5]"
  exit 1
}
puts "VIEW ARCS PASS: every one of the $corner view's [llength [all_inputs]] inputs and [llength [all_outputs]] outputs has its arcs"
if {![info exists ::env(COMPARE_FLAT)]} { exit }

# FIGURES
# The same quantities as the flat design's, from the view's own arcs and counted from the clock
# edge at the wrapper's clk port: setup and hold time for an input, clock-to-output delay for an
# output, and the clock insertion of the clock pin's tree arcs at the slew that the pin sees.
proc tree_delay {type slew} {
  global text
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $type]
  if {![regexp $pattern $text -> template values]} { error "the view has no $type clock tree arc" }
  if {![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template] $text -> index]} {
    error "the view has no table template $template"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc view_figure {name check} {
  global period derate
  if {$check in {early late}} {
    set pin [get_pins view/clk]
    set slew [get_property $pin slew_[expr {$check eq "late" ? "max" : "min"}]_rise]
    set scale [expr {$check eq "late" ? 1 + $derate : 1 - $derate}]
    set type [expr {$check eq "late" ? "max" : "min"}]
    return [expr {[get_property $pin arrival_${type}_rise] + $scale * [tree_delay $type $slew]}]
  }
  set port [get_ports $name]
  if {$check in {setup hold}} {
    set end [lindex [find_timing_paths -from $port -path_delay [expr {$check eq "setup" ? "max" : "min"}]] 0]
    if {$end eq ""} { error "the view has no $check arc for $name" }
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set slack [get_property $end slack]
    if {$check eq "setup"} { return [expr {$period - $arrival - $slack}] }
    return [expr {$arrival - $slack}]
  }
  set end [lindex [find_timing_paths -to $port -path_delay $check] 0]
  if {$end eq ""} { error "the view has no clock-to-output arc for $name" }
  return [get_property [lindex [get_property $end points] end] arrival]
}

# TABLE
set input [open $::env(COMPARE_FLAT)]
set rows [lrange [split [string trim [read $input]] \n] 1 end]
close $input
if {![llength $rows]} { error "no paths in $::env(COMPARE_FLAT)" }

set output [open $::env(COMPARE_OUT) w]
puts $output [format "%-6s %-12s %-6s %8s %8s %8s  %s" corner port check view flat view-flat "flat path"]
set failed 0
foreach row $rows {
  lassign [split $row \t] row_corner name check flat credit path
  if {$row_corner ne $corner} { error "row of corner $row_corner in the flat table of $corner" }
  set figure [view_figure $name $check]
  set difference [expr {$figure - $flat}]
  puts $output [format "%-6s %-12s %-6s %8.1f %8.1f %8.1f  %s" $corner $name $check $figure $flat $difference $path]
  if {abs($difference) > $tolerance} { incr failed }
}
close $output

set input [open $::env(COMPARE_OUT)]
puts [read -nonewline $input]
close $input
if {$failed} {
  puts "VIEW COMPARE FAIL: $failed figures of the $corner view differ from flat timing by more than $tolerance ps"
  exit 1
}
puts "VIEW COMPARE PASS: the $corner view is within $tolerance ps of flat timing on [llength $rows] figures"
