source flow/ops_lane/setup.tcl

# POWERS
# The SRAMs take the planned estimates. The logic's power follows from a toggle rate of 0.1 at
# every input and 0.2 on register outputs, at 800 MHz.
set sram_power_mw {fakeram_256x64 1.5 fakeram_256x128 2.5}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_power_mw $master] * 1e-3}]
  }
}
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.2
estimate_parasitics -placement
report_power -corner SS > $reports/power.rpt

# STATIC DROP
# The top feeds the lane where its M7 straps cross the lane's M6 straps, so every M6 strap is a source.
set report [open $reports/ir.rpt w]
foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -corner SS -source_type STRAPS -voltage_file $reports/ir_$net.csv
  }
  puts $report $text
}
close $report
