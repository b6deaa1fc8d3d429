source flow/common/kit.tcl
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]
set_thread_count $::env(THREADS)

# Hardened blocks below this level come as views, and their RTL gives only their ports.
proc setting {name} { expr {[info exists ::env($name)] ? $::env($name) : ""} }
set view_libs [setting SYNTH_VIEW_LIBS]
set view_lefs [setting SYNTH_VIEW_LEFS]
set blackboxes [setting SYNTH_BLACKBOXES]

# LIBRARIES
# Standard cells go first because the first library sets the time unit (ps).
read_liberty -dont_use $synthesis_dont_use {*}$cell_libs(SS) {*}$macro_libs {*}$view_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs {*}$view_lefs
set_tie_cells -high [lrange $tie_cells 0 1] -low [lrange $tie_cells 2 3] -per_port

# DESIGN
set options {}
foreach module $blackboxes { lappend options -blackbox $module }
read_rtl -top $top -ignore_assertions {*}$options {*}$::env(SYNTH_FILES)

# Registers keep their names and polarity, so that the sign-off's RTL check and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

# REPORTS
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/paths.rpt
write_netlist $netlist
