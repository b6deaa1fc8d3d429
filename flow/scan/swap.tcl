source flow/$::env(FLOW_LEVEL)/setup.tcl

# SCAN SWAP
# Each plain flop becomes its scan twin under the same name, with SE on scan_en. SI stays open
# until the chains are stitched by location after global placement. Flops of a synchronizer keep
# their own cells, as do flops with an asynchronous control, which have no twin.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]} continue
  if {![dict exists $scan_twins $base]} {
    if {[string match *DFF* $base] || [string match *SDF* $base]} { lappend kept [$inst getName] }
    continue
  }
  if {[string match $synchronizer_pattern [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $base]_$suffix]
  if {$twin eq "NULL"} { error "no scan twin [dict get $scan_twins $base]_$suffix" }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# A flop outside the chains is a fault unless it belongs to a synchronizer.
set strays [lmap name $kept { expr {[string match $synchronizer_pattern $name] ? [continue] : $name} }]
if {[llength $strays]} { error "[llength $strays] flops have no scan twin, such as [lrange $strays 0 9]" }
global_connect
flow_check_supplies
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept"

write_db $::env(FLOW_OUT)
