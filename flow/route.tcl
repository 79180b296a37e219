# Barite-ME detailed routing

source $::env(FLOW_DIR)/corners.tcl
load_corners groute
read_tree_constraints
set report_dir $::env(FLOW_BUILD)/route
file mkdir $report_dir

# Route in detail
step "detailed route"
detailed_route -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log -drc_report_iter_step 5 -verbose 1

# Fail on an open net or an antenna
step "checks"
check_antennas -report_file $report_dir/antenna.rpt
if {![design_is_routed]} {
  error "design has unrouted nets"
}
save_stage route
