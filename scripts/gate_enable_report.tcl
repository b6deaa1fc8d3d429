source flow/ops_lane/setup.tcl

# The finished lane, extracted as the eco stage reads it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# SRAM CLOCK GATES
# Each SRAM's gate is clocked one gate delay ahead of its macro, so its enable is a class of its
# own: setup at SS and hold at FF into the gates' enable pins, and the macros' clock arrival
# against the registers' mean.
set gates {}
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      lappend gates [[$iterm getInst] getName]
      lappend macro_clocks [$inst getName]/clk
    }
  }
}
if {[llength $gates] != 7} { error "GATE REPORT FAIL: [llength $gates] SRAM clock gates, not 7" }

proc arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at $pin" }
  list $early $late
}

set file [open $::env(FLOW_OUT) w]
foreach {scene type} {SS max FF min} {
  set paths [find_timing_paths -path_delay $type -scene $scene -to [lmap gate $gates { get_pins $gate/ENA }] \
    -group_path_count 100 -endpoint_path_count 1]
  if {[llength $paths] != [llength $gates]} { error "GATE REPORT FAIL: [llength $paths] enable paths at $scene" }
  set worst [lindex $paths 0]
  puts $file [format "enable %-4s %s %8.1f ps  %s -> %s" [expr {$type eq "max" ? "setup" : "hold"}] $scene \
    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}
set registers [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"]
foreach scene {SS FF} {
  set total 0.0
  set count 0
  foreach pin $registers {
    set total [expr {$total + [lindex [arrival [get_full_name $pin] $scene] 1]}]
    incr count
  }
  set mean [expr {$total / $count}]
  foreach pin $macro_clocks {
    puts $file [format "macro clock %s %-24s %6.1f ps, register mean %6.1f ps" $scene $pin \
      [lindex [arrival $pin $scene] 1] $mean]
  }
}
close $file
puts "GATE REPORT: see $::env(FLOW_OUT)"
