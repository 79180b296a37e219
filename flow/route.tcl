# Barite-ME detailed routing

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/antennas.tcl
load_corners groute
read_tree_constraints
set report_dir $::env(FLOW_BUILD)/route
file mkdir $report_dir

# Route in detail
step "detailed route"
set route_args [list -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Fail on an antenna or an open net
step "checks"
repair_routed_antennas $route_args $report_dir/antenna.rpt
if {![design_is_routed]} {
  error "design has unrouted nets"
}
save_stage route
