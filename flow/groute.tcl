# Barite-ME global routing

source $::env(FLOW_DIR)/corners.tcl
load_corners cts_repair
read_tree_constraints
set report_dir $::env(FLOW_BUILD)/groute
file mkdir $report_dir

# Route globally
# The corridor obstructions already take a third of M7 from the router, so M7 gets the same adjustment as
# the layers below it.
step "global route"
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance on the routed estimate
step "design repair"
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_design.rpt

# Repair timing on the routed estimate
# Hold is repaired without margin here. With a 10 ps margin, 1,567 endpoints were found and the repair had
# not finished after 25 minutes, since each buffer costs an incremental route at this stage.
step "timing repair"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_timing.rpt
check_placement -verbose

# Check antennas
check_antennas -report_file $report_dir/antenna.rpt

# Report timing and size
step "reports"
estimate_parasitics -global_routing
report_corners $report_dir/timing.rpt
report_design_area
save_stage groute
