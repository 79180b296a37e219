# Barite-ME ECO 1: route the changed nets
# Starts from the placed ECO database (flow/eco1_place.tcl) with FLOW_BUILD at the ECO's build folder, routes
# only the nets whose pins changed, and saves the route stage that the routed repair of release 1.0
# (flow/eco.tcl) then reads.

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/antennas.tcl
load_corners place
set route_dir $::env(FLOW_BUILD)/route
file mkdir $route_dir
set block [ord::get_db_block]

# The nets whose pins changed
set stream [open $::env(FLOW_BUILD)/place/changed_nets.txt]
set changed_nets {}
foreach line [split [read $stream] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend changed_nets $line
  }
}
close $stream
if {![llength $changed_nets]} {
  error "no changed nets listed"
}

proc rip_up {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
}

step "rip up"
set rerouted [dict create]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the placed database"
  }
  rip_up $net
  dict set rerouted $name changed
}
puts "eco1: [llength $changed_nets] changed nets ripped up of [llength [$block getNets]]"

# Pin access for every cell, then guides
# The release 1.0 database keeps the access points of its own route. Computed again for every cell, they
# include the new cells and their neighbours.
step "pin access"
pin_access
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -congestion_iterations 50 -congestion_report_file $route_dir/congestion.rpt -allow_congestion

# Detailed route of the ripped-up nets
# The router keeps the routed nets but may rip up unchanged ones around its remaining violations. Where such
# a net's pin has no access point, the router stops with DRT-1231 (runs EC1 and EC2); the nets on that
# cell are then ripped up too and the route is run again. Should the second run stop too, every net is
# ripped up and routed again from new guides, as in run EC3.
step "detailed route"
set route_args [list -output_drc $route_dir/drc.rpt -drc_report_iter_step 5 -verbose 1]
set attempt 0
while 1 {
  incr attempt
  set log $route_dir/detailed_route_$attempt.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 3} {
    error "detailed route attempt $attempt failed: $message"
  }
  if {$attempt == 2} {
    puts "eco1: DRT-1231 again in attempt 2; every net is ripped up"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        rip_up $net
        if {![dict exists $rerouted [$net getName]]} {
          dict set rerouted [$net getName] "all nets"
        }
      }
    }
    global_route -congestion_iterations 50 -congestion_report_file $route_dir/congestion_all.rpt -verbose
    continue
  }
  foreach {match pin} $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, whose cell is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        rip_up $net
        if {![dict exists $rerouted [$net getName]]} {
          dict set rerouted [$net getName] "access $pin"
        }
      }
    }
    puts "eco1: DRT-1231 at $pin in attempt $attempt; the nets of [$inst getName] are ripped up too"
  }
  global_route -congestion_iterations 50 -congestion_report_file $route_dir/congestion_$attempt.rpt -allow_congestion
}
repair_routed_antennas $route_args $route_dir/antenna.rpt
if {![design_is_routed]} {
  error "design has unrouted nets"
}

# Fail on violations left by the router
# The full route after two stops ended at 1,317 violations in run EC4 and was saved all the same.
set stream [open $route_dir/drc.rpt]
set violations [regexp -all {violation type:} [read $stream]]
close $stream
if {$violations} {
  save_stage route_failed
  error "$violations routing violations remain (route/drc.rpt)"
}
set stream [open $route_dir/routed_nets.tsv w]
puts $stream "# nets routed again by ECO 1 and why (written by flow/eco1_route.tcl)"
foreach name [lsort [dict keys $rerouted]] {
  puts $stream "$name\t[dict get $rerouted $name]"
}
close $stream
puts "eco1: [dict size $rerouted] nets routed again of [llength [$block getNets]] in $attempt detailed route runs"
save_stage route
puts "eco1 route: [expr {[clock seconds] - $::stage_start}] s"
