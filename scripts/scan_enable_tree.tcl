# SCAN ENABLE TREE
# Walks the buffers and inverters from the scan_en port to the pins that they feed, and counts
# the tree's cells by threshold voltage, its pins and its depth.
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} { error "no scan_en port in $::env(FLOW_IN)" }

set frontier [list [$port getNet]]
set depth 0
set cells 0
set sinks 0
set thresholds [dict create SL 0 L 0 R 0]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} {
        incr sinks
        continue
      }
      if {![regexp {_(SL|L|R)$} $master -> threshold]} { error "no threshold voltage in $master" }
      incr cells
      dict incr thresholds $threshold
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
      }
    }
  }
  if {[llength $next]} { incr depth }
  set frontier $next
}
if {!$sinks} { error "scan_en reaches no pin" }

set file [open $::env(FLOW_OUT) w]
puts $file [format "%s: scan_en tree of %d buffers and inverters (SLVT %d, LVT %d, RVT %d), %d pins, depth %d" \
  [$block getName] $cells [dict get $thresholds SL] [dict get $thresholds L] [dict get $thresholds R] $sinks $depth]
close $file
