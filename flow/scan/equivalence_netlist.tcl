source flow/$::env(FLOW_LEVEL)/setup.tcl

# The equivalence check holds scan_en at 0 and compares a copy without the scan outputs, since the
# RTL ties them off. Each scan output goes with its net and the buffer that drives it.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  odb::dbBTerm_destroy $bterm
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1} {
      set inst [$iterm getInst]

      # The stitch keeps its scan buffers from repair, which also stops their removal here.
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
write_verilog -remove_cells [list $tap_cell] $::env(FLOW_OUT)
