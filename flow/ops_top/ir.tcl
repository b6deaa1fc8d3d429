source flow/ops_top/setup.tcl

# LANE POWER
# Each lane carries the total power of its own sign-off run on the sustained workload, SRAMs
# included, because the drops of the two levels add. Until that run exists the settings give an
# estimate. A lane without a load would hide its share of the drop, so it stops the stage.
set lane_power $lane_power_mw
set source "the estimate in the settings"
set lane_report $::env(TOP_LANE_POWER_REPORT)
if {[file exists $lane_report]} {
  set file [open $lane_report]
  set text [read $file]
  close $file
  if {[regexp {"power_mw"\s*:\s*([-0-9.eE+]+)} $text -> value]} {
    set lane_power $value
    set source $lane_report
  }
}
puts [format "lane power %.2f mW from %s" $lane_power $source]

set loaded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ops_lane"} {
    if {$lane_power <= 0} { error "lane [$inst getName] has no power load" }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_power * 1e-3}]
    lappend loaded [$inst getName]
  } elseif {$master eq "fakeram7_256x256"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$staging_sram_power_mw * 1e-3}]
  }
}
if {[llength $loaded] != 4} { error "[llength $loaded] lanes carry a load, not four" }

# SPINE POWER
# The spine's logic takes a toggle rate of 0.1 at every input and 0.2 on register outputs.
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.2
if {[file exists [file rootname $::env(FLOW_IN)].spef]} {
  read_spef [file rootname $::env(FLOW_IN)].spef
} else {
  estimate_parasitics -placement
}
report_power -corner SS > $reports/ir_power.rpt

# STATIC DROP
# The sources are the bump sites that the grid stage wrote, VDD and VSS on alternate sites.
set report [open $reports/ir.rpt w]
puts $report [format "lane power %.2f mW each from %s" $lane_power $source]
foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -corner SS -vsrc $::env(TOP_BUMPS)/bumps_$net.csv -voltage_file $reports/ir_$net.csv
  }
  puts $text
  puts $report $text
}
close $report
