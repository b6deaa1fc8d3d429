source scripts/flat_setup.tcl

set corner [lindex $flat_corners 0]
set period [get_property [get_clocks clk] period]
set setup_uncertainty 35.0
set hold_uncertainty 10.0

# NAMED PORTS
# Each figure is what the top's timing view should state for the port: for an input the setup or
# hold time, for an output the clock-to-output delay, all counted from the clock edge at the clk
# port, ahead of the driving cell that the constraints put on every input. The port budgets count
# from a register inside the design, so the flat slack carries a pessimism credit between that
# register's clock and the capture clock, which the view cannot have. It is taken back out.
set ports {in_valid in_data[0] out_ready out_valid out_data[0] scan_in[0] scan_out[0]}

proc pessimism_credit {args} {
  with_output_to_variable text { report_checks {*}$args -digits 3 }
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    error "no pessimism line in the path report for $args"
  }
  return $credit
}

# Arrival at the port pin itself, behind its driving cell
proc port_arrival {end name} {
  set arrival ""
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $name} { set arrival [get_property $point arrival] }
  }
  if {$arrival eq ""} { error "the path from $name does not pass its port pin" }
  return $arrival
}

set table [open $::env(FLOW_OUT) w]
puts $table "corner\tport\tcheck\tflat\tcredit\tpath"
foreach name $ports {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    foreach check {setup hold} delay {max min} {
      set end [lindex [find_timing_paths -from $port -path_delay $delay] 0]
      if {$end eq ""} { error "no $check path from $name" }
      set slack [get_property $end slack]
      set arrival [port_arrival $end $name]
      set credit [pessimism_credit -from $port -path_delay $delay]
      if {$check eq "setup"} {
        set figure [expr {$period - $setup_uncertainty - $arrival - $slack + $credit}]
      } else {
        set figure [expr {$arrival - $hold_uncertainty - $slack - $credit}]
      }
      puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%s" $corner $name $check $figure $credit \
        [get_full_name [get_property $end endpoint]]]
    }
  } else {
    foreach check {max min} {
      set end [lindex [find_timing_paths -to $port -path_delay $check] 0]
      if {$end eq ""} { error "no $check path to $name" }
      set figure [get_property $port arrival_$check]
      puts $table [format "%s\t%s\t%s\t%.1f\t0.0\t%s" $corner $name $check $figure \
        [get_full_name [get_property $end startpoint]]]
    }
  }
}

# CLOCK INSERTION
# The earliest and latest clock arrival at any register, the lanes' included.
set earliest {inf {}}
set latest {-inf {}}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  if {$early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
  if {$late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
}
foreach check {early late} found [list $earliest $latest] {
  if {![llength [lindex $found 1]]} { error "no register has a clock arrival" }
  puts $table [format "%s\tclk\t%s\t%.1f\t0.0\t%s" $corner $check {*}$found]
}
close $table
