# Every query in a constraints file must find something; queries inside procs may come back empty.
proc flow_strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::sta::COMMAND {*}$args]
      if {[info level] == 1 && ![llength $found] && "-quiet" ni $args} {
        error "constraint query COMMAND $args matches nothing"
      }
      return $found
    }]
  }
}

# The layout leaves the shift enable free, so that repair also sees the scan paths for hold. Its
# setup paths are dropped, because it switches only between shift and capture at the 100 MHz shift
# clock, where the shift mode times them. Timed at the functional clock, they only drew fast
# buffers into its tree. A timing view keeps them, so that the top sees the enable's arcs.
proc flow_free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  if {![info exists ::ideal_port_drivers]} { set_false_path -setup -from [get_ports scan_en] }
}

# Every endpoint timed, every register clocked, no loop.
proc flow_check_constraints {report} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }

  # Library notes that the timer prints on the way are not findings.
  set text [join [lsearch -all -inline -not -regexp [split $text \n] {^\[(WARNING|INFO)}] \n]
  set file [open $report w]
  puts $file $text
  close $file
  if {[string trim $text] ne ""} {
    error "constraints leave gaps (see $report):\n[string range $text 0 2000]"
  }
}

# Macros placed, fixed, inside the core, apart, and standing as the plan allows.
proc flow_check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
    if {[$inst getOrient] ni $orientations} { error "macro $name stands [$inst getOrient], not one of $orientations" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name leaves the core"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return [expr {[llength $boxes] / 5}]
}

# Every supply pin of every instance on the grid's nets.
proc flow_check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
  if {[llength $open]} { error "[llength $open] supply pins are not connected, such as [lrange $open 0 9]" }
}

# SLVT cells at most a quarter of the standard cells, taps aside.
proc flow_check_threshold_mix {report} {
  global tap_cell
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $tap_cell && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set file [open $report w]
  dict for {vt count} $counts { puts $file [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]] }
  close $file
  if {$share > 25.0} { error [format "SLVT cells are %.1f%% of %d, over 25%%" $share $total] }
}

# The registers behind a port net, and the cells on the way: buffers, inverters and gates. Going in,
# only gates that feed the next step alone count, as a reset gate before an input register does.
proc flow_port_path {net direction {depth 0}} {
  set registers {}
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {!($direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal])} continue
    if {[$inst isBlock]} continue
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend registers $inst
      continue
    }
    if {$depth >= 3} continue
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || $next eq $net || [$next isSpecial]} continue
      if {$direction eq "in" && [$other isOutputSignal] && [llength [$next getITerms]] <= 2} {
        lassign [flow_port_path $next in [expr {$depth + 1}]] more through
      } elseif {$direction eq "in" && [$other isOutputSignal]} {
        # A reset pin also reaches the link registers' clear logic, so past a fanout only the
        # registers on the net itself are the port's.
        set more {}
        set through {}
        foreach load [$next getITerms] {
          set register [$load getInst]
          if {[$load isInputSignal] && [[$register getMaster] findMTerm CLK] ne "NULL"} { lappend more $register }
        }
      } elseif {$direction eq "out" && [$other isInputSignal]} {
        lassign [flow_port_path $next out [expr {$depth + 1}]] more through
      } else {
        continue
      }
      if {[llength $more]} {
        lappend registers {*}$more
        lappend cells $inst {*}$through
      }
    }
  }
  return [list $registers $cells]
}

proc flow_report_port_registers {report} {
  set block [ord::get_db_block]
  set file [open $report w]
  set worst 0
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    set registers [lindex [flow_port_path $net [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]] 0]
    if {![llength $registers]} {
      puts $file [format "%-16s   none" [$bterm getName]]
      continue
    }
    foreach inst $registers {
      set centre [$inst getBBox]
      set far [expr {max($far, abs(([$centre xMin] + [$centre xMax]) / 2 - $x) + abs(([$centre yMin] + [$centre yMax]) / 2 - $y))}]
    }
    set far [ord::dbu_to_microns $far]
    set worst [expr {max($worst, $far)}]
    puts $file [format "%-16s %6.1f um" [$bterm getName] $far]
  }
  close $file
  return $worst
}
