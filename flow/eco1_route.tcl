# Barite-ME ECO 1: route the placed ECO database
# Starts from the placed ECO database (flow/eco1_place.tcl) with FLOW_BUILD at the ECO's build folder and
# saves the route stage that the routed repair of release 1.0 (flow/eco.tcl) then reads.
#
# ECO1_ROUTE chooses how:
#   all   (default) every signal net is ripped up and routed again in this session, as in runs EC3 and EC6.
#   held  only the changed nets are routed, with every other net held as a special net (run EC5).
# Routing the changed nets alone stopped with DRT-1231 on the D pin of the unchanged flop
# u_subpel.g_ref[1].a3_quad[19] in runs EC1, EC2, EC4, EC5 and EC7, in the router's third pass each time,
# including EC5 and EC7, where that pin's net was held and no new cell abuts the flop, and EC7, where the
# router took the access points from the database, which has one for that pin. Ripping up the named cell's
# nets moved the stop to another unchanged flop (EC4). The release route is therefore the full one.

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

set route_mode [expr {[info exists ::env(ECO1_ROUTE)] ? $::env(ECO1_ROUTE) : "all"}]
if {$route_mode ni {all held}} {
  error "ECO1_ROUTE is $route_mode, not all or held"
}
set route_args [list -output_drc $route_dir/drc.rpt -drc_report_iter_step 5 -verbose 1]
set rerouted [dict create]
set attempt 0
proc drc_count {} {
  set stream [open $::route_dir/drc.rpt]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

if {$route_mode eq "all"} {
  # Every signal net from new guides, in a session of its own: EC3 reached no violation so, while the same
  # route after two stopped incremental runs in one session ended at 1,317 (EC4).
  step "rip up every net"
  set changed [dict create]
  foreach name $changed_nets {
    dict set changed $name 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    rip_up $net
    dict set rerouted [$net getName] [expr {[dict exists $changed [$net getName]] ? "changed" : "all nets"}]
  }
  puts "eco1: [dict size $rerouted] nets ripped up of [llength [$block getNets]], [llength $changed_nets] of them changed"
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_global_routing_layer_adjustment M2 0.5
  global_route -congestion_iterations 50 -congestion_report_file $route_dir/congestion.rpt -verbose
  step "detailed route"
  utl::teeFileBegin $route_dir/detailed_route_all.log
  set failed [catch {detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {$failed} {
    error "detailed route of every net failed: $message"
  }
} else {
  step "rip up"
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "changed net $name is not in the placed database"
    }
    rip_up $net
    dict set rerouted $name changed
  }
  puts "eco1: [llength $changed_nets] changed nets ripped up of [llength [$block getNets]]"

  # Pin access for every cell
  # The release 1.0 database keeps the access points of its own route. Computed again for every cell, they
  # include the new cells and their neighbours. This runs before the nets are held: pin_access writes the
  # points of every pin back to the database and crashes on the pins of special nets (signal 11 in
  # dbITerm::setAccessPoint, run EC5).
  step "pin access"
  pin_access

  # Hold the other nets as special nets
  # Left as they are, routed nets are fair game for the router's repair passes: it rips up any net near a
  # violation, and where such a net's pin had no access point it stopped with DRT-1231 (runs EC1, EC2 and twice
  # in EC4, each time at a cell of release 1.0 beside a new one). Every net with wires that kept its pins is
  # therefore made special for the route, with each of its wires copied as a special wire of the same
  # geometry. The router reads special nets as fixed: it routes only the changed nets around them, never
  # rips them up, and needs no access point on their pins. The copies are deleted afterwards and the nets
  # made regular again; their own wires are never edited, which the signatures below show.
  #
  # The copy follows the router's own reading of a wire (dbWireDecoder): a segment runs between successive
  # points of a path at the layer's width, or its wrong-way width across the preferred direction, and extends
  # past each end by the point's extension or half the width; a via sits at the last point and switches the
  # layer; a patch is offset from the last point. Segments are written with a shape type other than NONE,
  # which the router reads without a further extension.
  set op_path 0
  set op_junction 1
  set op_short 2
  set op_vwire 3
  set op_point 4
  set op_point_ext 5
  set op_via 6
  set op_tech_via 7
  set op_rect 8
  set op_rule 11
  set op_end 12
  proc wire_signature {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops 0
    set sum 0
    while {[set op [$decoder next]] != $::op_end} {
      incr ops
      if {$op == $::op_point || $op == $::op_point_ext} {
        lassign [$decoder getPoint] x y
        set sum [expr {($sum * 31 + $x * 7 + $y) % 2147483647}]
      }
    }
    return "$ops:$sum"
  }
  proc copy_segment {swire layer width x0 y0 e0 x1 y1 e1} {
    if {$x0 == $x1 && $y0 == $y1} {
      return
    }
    if {$x0 > $x1 || $y0 > $y1} {
      lassign [list $x1 $y1 $e1 $x0 $y0 $e0] x0 y0 e0 x1 y1 e1
    }
    set horizontal [expr {$y0 == $y1}]
    if {$width == 0} {
      set width [$layer getWidth]
      if {($horizontal && [$layer getDirection] ne "HORIZONTAL") || (!$horizontal && [$layer getDirection] ne "VERTICAL")} {
        set wrong [$layer getWrongWayWidth]
        if {$wrong > 0} {
          set width $wrong
        }
      }
    }
    set half [expr {$width / 2}]
    if {$e0 < 0} {
      set e0 $half
    }
    if {$e1 < 0} {
      set e1 $half
    }
    if {$horizontal} {
      odb::dbSBox_create $swire $layer [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y0 + $width - $half}] COREWIRE
    } else {
      odb::dbSBox_create $swire $layer [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x0 + $width - $half}] [expr {$y1 + $e1}] COREWIRE
    }
  }
  # The decoder gives a patch's offsets only through reference arguments, which Tcl cannot pass, so they
  # are read from the wire's entries: a patch entry holds its first offset, and three operand entries follow.
  proc wire_rects {wire} {
    set rects {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      if {([$wire getOpcode $i] & 31) == 14} {
        set rect {}
        for {set j 0} {$j < 4} {incr j} {
          if {$j && ([$wire getOpcode [expr {$i + $j}]] & 31) != 11} {
            error "patch entry $i of [[$wire getNet] getName] is not followed by three operands"
          }
          lappend rect [$wire getData [expr {$i + $j}]]
        }
        lappend rects $rect
      }
    }
    return $rects
  }
  proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set width 0
    set have 0
    set shapes 0
    while {[set op [$decoder next]] != $::op_end} {
      if {$op <= $::op_vwire} {
        set layer [$decoder getLayer]
        set width 0
        set have 0
      } elseif {$op == $::op_point || $op == $::op_point_ext} {
        if {$op == $::op_point_ext} {
          lassign [$decoder getPoint_ext] x y ext
        } else {
          lassign [$decoder getPoint] x y
          set ext -1
        }
        if {$have} {
          copy_segment $swire $layer $width $px $py $pe $x $y $ext
          incr shapes
        }
        lassign [list $x $y $ext 1] px py pe have
      } elseif {$op == $::op_via || $op == $::op_tech_via} {
        if {!$have} {
          error "[$net getName]: a via without a point"
        }
        if {$op == $::op_via} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        odb::dbSBox_create $swire $via $px $py COREWIRE
        incr shapes
        set bottom [$via getBottomLayer]
        if {[$layer getName] eq [$bottom getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer $bottom
        }
        set pe -1
      } elseif {$op == $::op_rect} {
        if {![info exists rects]} {
          set rects [wire_rects $wire]
        }
        set rects [lassign $rects rect]
        lassign $rect dx0 dy0 dx1 dy1
        odb::dbSBox_create $swire $layer [expr {$px + $dx0}] [expr {$py + $dy0}] [expr {$px + $dx1}] [expr {$py + $dy1}] COREWIRE
        incr shapes
      } elseif {$op == $::op_rule} {
        set rule [$decoder getRule]
        set width [$rule getWidth]
      }
    }
    $net setSpecial
    # The router rips up only nets with guides; the held ones have none (run EC7)
    $net clearGuides
    return $shapes
  }

  step "hold"
  set held [dict create]
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    dict set held [$net getName] [wire_signature $wire]
    incr held_shapes [hold_net $net]
  }
  puts "eco1: [dict size $held] nets held with $held_shapes special shapes"

  proc release_held {} {
    foreach name [dict keys $::held] {
      set net [$::block findNet $name]
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
    }
  }

  # Nets routed again: the changed ones, and any held net whose wire no longer has its signature
  proc count_rerouted {reason} {
    set altered 0
    dict for {name signature} $::held {
      set wire [[$::block findNet $name] getWire]
      if {$wire eq "NULL" || [wire_signature $wire] ne $signature} {
        if {![dict exists $::rerouted $name]} {
          dict set ::rerouted $name $reason
          incr altered
        }
      }
    }
    return $altered
  }

  # Guides for the changed nets
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_global_routing_layer_adjustment M2 0.5
  global_route -congestion_iterations 50 -congestion_report_file $route_dir/congestion.rpt -allow_congestion

  # The router takes the access points that the pin access above wrote for every pin (run EC7), rather
  # than computing them again with the nets held.
  step "detailed route, held"
  utl::teeFileBegin $route_dir/detailed_route_held.log
  set failed [catch {detailed_route -no_pin_access {*}$route_args} message]
  utl::teeFileEnd
  release_held
  if {$failed} {
    error "detailed route of the changed nets failed: $message"
  }
  set altered [count_rerouted "held, yet altered"]
  if {$altered} {
    error "$altered held nets changed during the held route"
  }
  set held_violations [drc_count]
  puts "eco1: held route left $held_violations violations"

  # Repair what the held route left, with every net free
  # Where a changed net could not be routed clean among the held wires, the router is run again on the whole
  # database, which rips up only the nets near the remaining violations. Should it stop on DRT-1231, the
  # nets of the cell that it names are ripped up too and it is run again, three times at most.
  while {$held_violations} {
    incr attempt
    step "detailed route, free $attempt"
    set log $route_dir/detailed_route_free_$attempt.log
    utl::teeFileBegin $log
    set failed [catch {detailed_route -no_pin_access {*}$route_args} message]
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
  puts "eco1: [count_rerouted {repair near a violation}] held nets routed again by the free repair"
}

repair_routed_antennas $route_args $route_dir/antenna.rpt
if {![design_is_routed]} {
  error "design has unrouted nets"
}

# Fail on violations left by the router
# The full route after two stops ended at 1,317 violations in run EC4 and was saved all the same.
set violations [drc_count]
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
puts "eco1: [dict size $rerouted] nets routed again of [llength [$block getNets]] ($route_mode; $attempt free repair runs)"
save_stage route
puts "eco1 route: [expr {[clock seconds] - $::stage_start}] s"
