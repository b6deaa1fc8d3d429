source flow/ops_lane/setup.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails feed the rows, M5 straps cross the rows and the SRAMs, and the M6 straps are the
# lane's supply pins, which the top's M7 straps meet over the lane. The M2 rail gives every V1 of
# the grid an M2 end-cap. With M1 rails alone, the stacks at the M5 straps left bare V1 landings
# that broke the deck's V1 corner spacing (V1.S.3) against signal vias beside them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' M4 supply rails take the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
flow_check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}

write_db $::env(FLOW_OUT)
