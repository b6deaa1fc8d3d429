# The equivalence check holds scan_en at 0 and compares a copy without the scan outputs, since the
# RTL ties them off. Each scan output goes with its net and the buffer that drives it.
proc remove_scan_outputs {block} {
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
}
