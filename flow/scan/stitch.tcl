source flow/$::env(FLOW_LEVEL)/setup.tcl

# SCAN FLOPS
# Falling-edge flops lead each chain, so that no bit passes two flops in one cycle.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {[string match $synchronizer_pattern [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [string match SDFL* [[$inst getMaster] getName]] $x $y]
}
set count [llength $flops]
if {$count < $scan_chains} { error "only $count scan flops for $scan_chains chains" }

# CHAINS BY LOCATION
# The flops are cut into as many strips of equal count as there are chains, west to east. Each
# strip is cut again into a west and an east column. A chain runs north up its west column and
# south down its east column, so that it starts and ends near the port edge.
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 3 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 3 [lrange $strip $half end]]
  set order [lsort -integer -decreasing -index 1 [concat $up $down]]
  lappend chains [lmap flop $order { lindex $flop 0 }]
}

# STITCH
# SDFH has only QN, so every flop inverts the shifted data on its way to the next.
proc flop_output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# A net that nothing reads goes, with each driver that drives nothing else, back to the tie cell.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} return
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_unread $input }
}

set chain_report [open $reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  # The scan input port drives the chain through a buffer of its own, since the RTL leaves it unread
  # and the port buffering before placement passed it by. Timing repair would take the buffer out
  # again where the path has slack, which leaves the port on a flop's pin, so it is kept.
  set first [lindex $members 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] scan_in_buffer_$chain]
  [$buffer findITerm A] connect [port_net scan_in\[$chain\]]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [flop_output_net $inst]
  }

  # The scan output port gets a net of its own and a buffer from the last flop, in place of the
  # constant that the RTL drives it with.
  set port [$block findBTerm scan_out\[$chain\]]
  set constant [$port getNet]
  if {$constant ne "NULL"} {
    $port disconnect
    remove_unread $constant
  }
  set port_net [odb::dbNet_create $block [$port getName]]
  $port connect $port_net
  set last [lindex $members end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1

  if {[string match $synchronizer_pattern [$last getName]]} { error "chain $chain ends on synchronizer flop [$last getName]" }
  puts $chain_report "chain $chain: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\], inverting at every flop"
  foreach inst $members { puts $chain_report "  [$inst getName]" }
}
close $chain_report
global_connect
flow_check_supplies

# CHECKS
flow_check_constraints $reports/scan_stitch_constraints.rpt
puts "scan stitch: $count flops in $scan_chains chains of [join [lmap chain $chains { llength $chain }] {, }]"

write_db $::env(FLOW_OUT)
write_verilog -remove_cells [list $tap_cell] [file rootname $::env(FLOW_OUT)].v
