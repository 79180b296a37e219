# Barite-ME timing repair after placement

source $::env(FLOW_DIR)/stage.tcl
load_stage place
set report_dir $::env(FLOW_BUILD)/repair
file mkdir $report_dir
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup on the placed netlist
# Clocks are still ideal here. Hold is left to the stages after the clock tree, where the skew is known.
step "setup repair"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10

# Legalize the resized and added cells
step "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing and size
step "reports"
estimate_parasitics -placement
report_worst_slack -max > $report_dir/timing.rpt
report_tns >> $report_dir/timing.rpt
report_worst_slack -min >> $report_dir/timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_dir/timing.rpt
report_worst_slack -max
report_tns
report_design_area
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
save_stage repair
