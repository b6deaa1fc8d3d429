# FLOORPLAN
set arm_height 90.0                  ;# an 84 um SRAM upright with 3 um above and below
set channel_width 10.0               ;# clock trunk, scan and reset wires
set channel_max 12.0
set edge_margin 2.5                  ;# least; the 8.64 um die step adds the rest
set sram_column 27.0                 ;# registers for the 523 pins that each macro faces
set macro_halo 1.08                  ;# four rows, twenty sites
set lane_quadrants {u_lane0 NW u_lane1 NE u_lane2 SW u_lane3 SE}
set lane_orientations {NW R0 NE MY SW MX SE R180}
set sram_orientations {u_ingress_ram0 MY u_ingress_ram1 R0 u_egress_ram0 MY u_egress_ram1 R0}
set lane_utilization 53.0
set lane_utilization_tolerance 5.0

# PLACEMENT
set place_density 0.6

# PINS
set west_ports {in_valid in_ready in_type in_data}
set east_ports {out_valid out_ready out_data out_last out_bytes}
set south_ports {clk rst_n scan_en scan_in scan_out}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# CLOCK TREE
set clock_buffers {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}  ;# tried in this order
set clock_threshold L
set clock_slew_target 40.0            ;# ps at SS, at every H-tree load
set clock_pad_buffer BUFx4
set tree_buffers {BUFx4 BUFx8 BUFx12f}
set lane_insertion_default 0.0        ;# ps, until the lane view carries its own tree

# POWER
set mesh_pitch 8.64                   ;# each 16 um bump covers straps of both nets
set bump_pitch 25.2                  ;# bumps of one net 35.6 um apart on the diagonal
set bump_size 16
set ir_budget 2.0
set lane_power_mw 30.0                ;# estimate: 12.5 mW of SRAMs and about 17 mW of logic
set staging_sram_power_mw 5.0

# ROUTING
set top_routing_layer M7
set lane_routing_layer M6
set reserved_track_layer M6
set reserved_track_period 3

# SCAN
set top_chains 16
set lane_chains 4
