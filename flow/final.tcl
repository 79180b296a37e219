# Barite-ME final database

source $::env(FLOW_DIR)/corners.tcl
# The routed repair's stage, or the stage that FINAL_FROM names (ECO 1: eco_fix)
load_corners [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco"}]
set final_dir $::env(FLOW_BUILD)/final
file mkdir $final_dir

# Fill the rows
step "fill"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database, DEF and netlist
# They are written before extraction, which drops the router's patches.
step "write"
save_stage final
write_def $final_dir/barite_me.def
write_verilog $final_dir/barite_me.v
write_verilog -include_pwr_gnd $final_dir/barite_me_power.v

# Report timing on extracted parasitics
step "extraction"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/barite_me.spef
foreach corner [dict keys $::corner_libraries] {
  read_spef -corner $corner $final_dir/barite_me.spef
}

# Read the constraints on the extracted wires
# As in the routed repair, the port budgets take the mean clock arrival on the extracted clock nets, and the
# scan inputs are timed against their budget.
read_tree_constraints
set_input_delay {*}$::outside -min 0 $::scan_main_in
set_input_delay {*}$::ring_outside -min 0 [get_ports {scan_in[0]}]
report_corners $final_dir/timing.rpt
report_design_area
