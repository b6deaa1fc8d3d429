# A test netlist comes with a setup script of its own.
source [expr {[info exists ::env(FLAT_SETUP)] ? $::env(FLAT_SETUP) : "scripts/flat_setup.tcl"}]

set corner [lindex $flat_corners 0]
set mode $::env(FLAT_MODE)
set tag ${mode}_$corner

# PATH CLASSES
# Registers by level: each lane and the spine. A path class is a pair of levels, so that ring hops
# between lanes and links between a lane and the spine are read apart from paths inside a level.
set levels [concat $lanes top]
foreach level $levels { set registers($level) {} }
foreach cell [all_registers] {
  set name [get_full_name $cell]
  set level top
  foreach lane $lanes { if {[string match $lane/* $name]} { set level $lane } }
  lappend registers($level) $cell
}

proc class_of {from to} {
  if {$from eq "top" && $to eq "top"} { return spine }
  if {$from eq $to} { return lane }
  if {$from ne "top" && $to ne "top"} { return ring_hop }
  if {$from eq "top"} { return spine_to_lane }
  return lane_to_spine
}

proc worst_path {check args} {
  set ends [find_timing_paths -path_delay $check -group_path_count 1 {*}$args]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Clock gates are not registers to the timer, so their enables form a class of their own.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set gate_enables [get_pins -quiet [lmap gate $clock_gates { string cat [get_full_name $gate] /ENA }]]
if {[llength $gate_enables] != [llength $clock_gates]} {
  error "[llength $gate_enables] enable pins on [llength $clock_gates] clock gates"
}

set classes {lane ring_hop lane_to_spine spine_to_lane spine port clock_gate}
set file [open $reports/flat_$tag.rpt w]
puts $file "$mode $corner: worst slack by class of path, and endpoints that fail, ps"
puts $file [format "clock_gate enables %d" [llength $gate_enables]]
foreach check {max min} {
  set worst [dict create]
  foreach from $levels {
    foreach to $levels {
      set found [worst_path $check -from $registers($from) -to $registers($to)]
      if {![llength $found]} continue
      set class [class_of $from $to]
      if {![dict exists $worst $class] || [lindex $found 0] < [lindex [dict get $worst $class] 0]} {
        dict set worst $class $found
      }
    }
  }
  foreach found [list [worst_path $check -from [all_inputs]] [worst_path $check -to [all_outputs]]] {
    if {[llength $found] && (![dict exists $worst port] || [lindex $found 0] < [lindex [dict get $worst port] 0])} {
      dict set worst port $found
    }
  }
  if {[llength $gate_enables]} {
    set found [worst_path $check -to $gate_enables]
    if {[llength $found]} { dict set worst clock_gate $found }
  }
  set failing [llength [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  foreach class $classes {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    if {![dict exists $worst $class]} {
      puts $file [format "%-5s %-14s no paths" $name $class]
      continue
    }
    lassign [dict get $worst $class] slack start end
    puts $file [format "%-5s %-14s %8.1f  %s -> %s" $name $class $slack $start $end]
  }
  puts $file [format "%-5s failing endpoints %d" [expr {$check eq "max" ? "setup" : "hold"}] $failing]
}
close $file

# SCAN ENABLE
# Shift mode times scan_en from its port into every scan flop and every clock gate's test pin.
# Worst path into each level's flops and gates, then the worst setup and hold paths in full.
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_en]
  set file [open $reports/flat_$tag.rpt a]
  set detail [open $reports/scan_enable_$tag.rpt w]
  puts $detail "$mode $corner: worst scan_en path into each level's scan flops and clock gates, ps"
  foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set worst {}
    foreach level $levels {
      set flops [lmap cell $registers($level) {
        expr {[string match ICG* [get_property $cell ref_name]] ? [continue] : $cell}
      }]
      set gates [lmap cell $clock_gates {
        set cell_name [get_full_name $cell]
        set inside [expr {$level eq "top" ? [lsearch -glob -inline $lanes [lindex [split $cell_name /] 0]] eq "" \
                                          : [string match $level/* $cell_name]}]
        expr {$inside ? $cell : [continue]}
      }]
      foreach {kind cells} [list flops $flops gates $gates] {
        if {![llength $cells]} continue
        set found [worst_path $check -from $scan_enable -to $cells]
        if {![llength $found]} {
          puts $detail [format "%-5s %-8s %-6s no paths" $name $level $kind]
          continue
        }
        lassign $found slack start end
        puts $detail [format "%-5s %-8s %-6s %8.1f  %s" $name $level $kind $slack $end]
        if {![llength $worst] || $slack < [lindex $worst 0]} { set worst $found }
      }
    }
    if {![llength $worst]} { error "no scan_en paths in shift mode" }
    lassign $worst slack start end
    puts $file [format "%-5s %-14s %8.1f  %s -> %s" $name scan_enable $slack $start $end]
  }
  close $file
  puts $detail ""
  foreach check {max min} {
    with_output_to_variable text {
      report_checks -path_delay $check -from $scan_enable -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    puts $detail $text
  }
  close $detail
}

# LANE PORTS
# For every port of every lane, the delay that the outside takes, counted from the mean clock
# arrival at that lane's registers as the lane's own constraints count it: input arrival less
# that mean, and for outputs the period, the mean and the uncertainty less the required time.
set period [get_property [get_clocks clk] period]
set setup_uncertainty 35.0
set hold_uncertainty 10.0

proc port_figures {lane name mean} {
  global period setup_uncertainty hold_uncertainty
  set direction [get_property [get_pins $lane/$name] direction]
  set worst -inf
  set least inf
  foreach leaf [lane_port_leaves $lane $name] {
    if {$direction eq "input" && [get_property $leaf direction] eq "input"} {
      set late [get_property $leaf arrival_max]
      set early [get_property $leaf arrival_min]
      if {$late eq "" || $early eq ""} continue
      set worst [expr {max($worst, $late - $mean)}]
      set least [expr {min($least, $early - $mean)}]
    } elseif {$direction eq "output" && [get_property $leaf direction] eq "output"} {
      set late [get_property $leaf required_max]
      set early [get_property $leaf required_min]
      if {$late eq "" || $early eq ""} continue
      set worst [expr {max($worst, $period + $mean - $setup_uncertainty - $late)}]
      set least [expr {min($least, $mean + $hold_uncertainty - $early)}]
    }
  }
  if {$worst == -Inf || $least == Inf || abs($worst) > 1e6 || abs($least) > 1e6} { return {} }
  format "%s\t%s\t%s\t%.1f\t%.1f" $lane $name $direction $worst $least
}

set table [open $reports/flat_ports_$tag.tsv w]
puts $table "lane\tport\tdirection\tmax\tmin"
foreach lane $lanes {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match $lane/* [get_full_name $pin]]} continue
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lassign [clock_arrival $pin $corner] early late
    set total [expr {$total + ($early + $late) / 2}]
    incr count
  }
  set lane_mean($lane) [expr {$total / $count}]
  foreach port [get_pins $lane/*] {
    set name [string range [get_full_name $port] [string length $lane/] end]
    if {$name eq "clk" || $name eq "scan_en"} continue
    set row [port_figures $lane $name $lane_mean($lane)]
    if {$row ne ""} { puts $table $row }
  }
}

# The functional mode holds the shift enable by case analysis, so it has no arrival there. It is
# read with the case analysis taken off, last, so that no other figure sees the change.
if {$mode eq "func"} { unset_case_analysis [get_ports scan_en] }
foreach lane $lanes {
  set row [port_figures $lane scan_en $lane_mean($lane)]
  if {$row ne ""} { puts $table $row }
}
close $table

set file [open $reports/flat_$tag.rpt]
puts [read $file]
close $file
