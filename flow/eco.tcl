# Barite-ME timing ECO on the routed database

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/antennas.tcl
load_corners route
read_tree_constraints
set eco_dir $::env(FLOW_BUILD)/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# Extract the routed wires
# The deck has one RC model, so both corners read the same extraction.
step "extraction"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/routed.spef
read_spef -corner slow $eco_dir/routed.spef
read_spef -corner fast $eco_dir/routed.spef
report_corners $eco_dir/before.rpt

# Note each cell's master and place, and each net's pins
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Repair on the extracted wires
# Nets that the repair changes are estimated from their global routes until they are routed again. The
# margins (ps) allow for the router's detours on those nets.
step "timing repair"
global_route -start_incremental
repair_timing -setup -setup_margin 3 -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 5

# Legalize only new and resized cells
# Every cell that kept its master and place is locked while the placer runs, so that only the repair's
# cells move and the rest of the routing stays.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists cell_before($name)]
      && $cell_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of every net whose pins changed or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![info exists cell_before($name)] || $cell_before($name) ne $now} {
    lappend moved $inst
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set rerouted $name $net
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $moved] cells new, resized or moved; [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# Route the changed nets
set route_args [list -output_drc $eco_dir/drc.rpt -verbose 1]
if {[dict size $rerouted]} {
  step "detailed route"
  detailed_route {*}$route_args
}

# Fail on an antenna or an open net
step "checks"
repair_routed_antennas $route_args $eco_dir/antenna.rpt
if {![design_is_routed]} {
  error "design has unrouted nets"
}
save_stage eco
