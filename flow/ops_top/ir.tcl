source flow/ops_top/setup.tcl

# POWERS
# A lane's view carries no power, so each lane is given the estimate from the settings (its
# seven SRAMs at 12.5 mW and about 17 mW of logic). The staging SRAMs take the planned 5 mW.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ops_lane"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_power_mw * 1e-3}]
  } elseif {$master eq "fakeram7_256x256"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$staging_sram_power_mw * 1e-3}]
  }
}
estimate_parasitics -placement

# STATIC DROP
# The sources are the bump sites that the grid stage wrote, VDD and VSS on alternate sites.
set bumps [file dirname $::env(FLOW_IN)]
set report [open $reports/ir.rpt w]
foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -corner SS -vsrc $bumps/bumps_$net.csv -voltage_file $reports/ir_$net.csv
  }
  puts $text
  puts $report $text
}
close $report
