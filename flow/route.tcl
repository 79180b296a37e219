# Barite-ME detailed routing

source $::env(FLOW_DIR)/corners.tcl
load_corners groute
read_tree_constraints
set report_dir $::env(FLOW_BUILD)/route
file mkdir $report_dir

# Route in detail
step "detailed route"
set route_args [list -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Repair antennas
# Each round places diodes and routes again, which reruns the router's first passes.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  incr rounds
  step "antenna repair $rounds"
  repair_antennas
  detailed_route {*}$route_args
}

# Fail on an open net or an antenna
step "checks"
if {[check_antennas -report_file $report_dir/antenna.rpt]} {
  error "antenna violations remain after $rounds repair rounds"
}
if {![design_is_routed]} {
  error "design has unrouted nets"
}
save_stage route
