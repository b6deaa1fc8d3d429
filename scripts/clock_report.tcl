source scripts/flat_setup.tcl

set limit_pin_root 90.0
set limit_root_tap 110.0
set limit_lane_tree 300.0
set limit_insertion 595.0
set limit_margin 95.0
set limit_root_lane_flop [expr {$limit_insertion - $limit_pin_root - $limit_margin}]
set limit_skew 100.0
set limit_tap_spread 15.0

# The damaged copy delays each leg buffer by 200 ps, as a leg padded far past the lanes' spare
# tree budget would be, with or without pads on the legs.
if {[info exists ::env(CLOCK_DAMAGE)]} {
  set legs [get_cells -quiet {clock_legs_w clock_legs_e}]
  if {[llength $legs] != 2} { error "no leg buffers to damage" }
  foreach leg $legs {
    foreach corner $flat_corners {
      set_assigned_delay -cell -max -scene $corner -from [get_pins [get_full_name $leg]/A] -to [get_pins [get_full_name $leg]/Y] 200
    }
  }
}

# TAPS
# The taps are the cells that take the clock off the H's bar: the four spine taps and the feeds of
# the two pairs of legs. A lane's clock pin is timed at the cells that it feeds inside the lane.
set taps {}
foreach pin [get_pins -of_objects [get_nets clock_h]] {
  if {[get_property $pin direction] eq "input"} { dict set taps [get_full_name $pin] [list $pin] }
}
if {[dict size $taps] != 6} { error "[dict size $taps] taps on the bar, not six" }
set lane_pins {}
foreach lane $lanes { dict set lane_pins $lane [lane_port_leaves $lane clk] }

proc mean_late {pins corner} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [lindex [clock_arrival $pin $corner] 1]}] }
  expr {$total / [llength $pins]}
}

# REGISTERS
# Every flop at both levels; the SRAMs are macros and count apart.
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  lappend flops $pin
}

set failures {}
set insertion {}
set file [open $reports/clock_report.rpt w]
proc item {name value limit {unit ps}} {
  global file failures
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { lappend failures $name }
  puts $file [format "%-4s  %-40s %7.1f %s (at most %.0f)" $verdict $name $value $unit $limit]
}

foreach corner $flat_corners {
  puts $file "$corner"
  set arrivals {}
  foreach group [list $taps $lane_pins] label {"tap spread on the bar" "lane clock pin spread"} {
    set values {}
    dict for {name pins} $group {
      set late [mean_late $pins $corner]
      dict set arrivals $name $late
      lappend values $late
      puts $file [format "      %-34s %7.1f ps" $name $late]
    }
    item "$corner $label" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $limit_tap_spread
  }
  set values [dict values $arrivals]

  set late_values {}
  set early_values {}
  set lane_worst 0.0
  set lane_latest 0.0
  set sums {top 0.0 lanes 0.0}
  set counts {top 0 lanes 0}
  foreach pin $flops {
    lassign [clock_arrival $pin $corner] early late
    dict lappend insertion [get_full_name $pin] $early $late
    lappend late_values $late
    lappend early_values $early
    set name [get_full_name $pin]
    set level top
    foreach lane $lanes {
      if {[string match $lane/* $name]} {
        set lane_worst [expr {max($lane_worst, $late - [dict get $arrivals $lane])}]
        set lane_latest [expr {max($lane_latest, $late)}]
        set level lanes
      }
    }
    dict set sums $level [expr {[dict get $sums $level] + $late}]
    dict incr counts $level
  }
  puts $file [format "      mean late arrival: spine flops %.1f ps, lane flops %.1f ps" \
    [expr {[dict get $sums top] / [dict get $counts top]}] [expr {[dict get $sums lanes] / [dict get $counts lanes]}]]
  set latest [tcl::mathfunc::max {*}$late_values]
  set earliest [tcl::mathfunc::min {*}$late_values]
  puts $file [format "      flops %d, late arrival %.1f to %.1f ps, earliest early arrival %.1f ps" \
    [llength $flops] $earliest $latest [tcl::mathfunc::min {*}$early_values]]
  item "$corner global skew" [expr {$latest - $earliest}] $limit_skew

  # Segment budgets hold at SS, where the tree is slowest.
  if {$corner ne "SS"} continue
  set root [lindex [clock_arrival [get_pins clock_root/A] $corner] 1]
  set port_to_root [expr {$root - [lindex [clock_arrival [get_ports clk] $corner] 1]}]
  item "SS pin to H root" $port_to_root $limit_pin_root
  set tap_latest [tcl::mathfunc::max {*}[lmap name [dict keys $taps] { dict get $arrivals $name }]]
  set lane_pin_latest [tcl::mathfunc::max {*}[lmap name [dict keys $lane_pins] { dict get $arrivals $name }]]
  item "SS H root to tap" [expr {$tap_latest - $root}] $limit_root_tap
  puts $file [format "      H root to lane pin, with the legs' padding %7.1f ps" [expr {$lane_pin_latest - $root}]]
  item "SS lane pin to lane flop" $lane_worst $limit_lane_tree

  # The legs are padded toward the latest branch, so they may take what the lane's own tree
  # leaves: the root to lane flop budget is the insertion's less the pin's segment and the margin.
  item "SS H root to lane flop" [expr {$lane_latest - $root}] $limit_root_lane_flop
  item "SS insertion, port to any flop" $latest $limit_insertion
}
close $file

# Insertion at every flop, early and late, at each corner.
set table [open $reports/clock_insertion.tsv w]
puts $table "flop\t[join [lmap corner $flat_corners { format "%s early\t%s late" $corner $corner }] \t]"
dict for {name values} $insertion { puts $table "$name\t[join $values \t]" }
close $table

set file [open $reports/clock_report.rpt]
puts [read $file]
close $file
if {[llength $failures]} { error "clock targets missed: [join $failures {, }]" }
