source flow/ops_top/setup.tcl

# PORT BUFFERS
buffer_ports

# SCAN ENABLE
# The port buffer of scan_en drives two buffers beside it, one for the four lanes' pins and one for
# the spine's scan flops and clock gates. Repair then builds the spine's tree apart, and the lanes
# are not left at the far end of it. Repair would take the two buffers out again, so they are kept.
set scan_enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable_net [[$scan_enable_buffer findITerm Y] getNet]
foreach branch {lanes spine} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_en_${branch}_buffer]
  set branch_net($branch) [odb::dbNet_create $block scan_en_$branch]
  [$buffer findITerm Y] connect $branch_net($branch)
  $buffer setLocation {*}[$scan_enable_buffer getLocation]
  $buffer setPlacementStatus PLACED
  lappend branch_buffers $buffer
}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set branch [expr {[[[$iterm getInst] getMaster] isBlock] ? "lanes" : "spine"}]
  $iterm disconnect
  $iterm connect $branch_net($branch)
}
foreach buffer $branch_buffers {
  [$buffer findITerm A] connect $scan_enable_net
  $buffer setDoNotTouch 1
}

# GLOBAL PLACEMENT
# The spine's cells fill about a fifth of the free rows, so a target density of 0.6 keeps each
# unit's logic together between the macros that it serves.
global_placement -timing_driven -routability_driven -density $place_density

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/global_place_slack.rpt
report_tns -digits 1 >> $reports/global_place_slack.rpt

write_db $::env(FLOW_OUT)
