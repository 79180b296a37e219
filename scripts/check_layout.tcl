# Barite-ME routed layout check

set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "build/flow/final/barite_me.odb"}]
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

source [file join [file dirname [info script]] check_common.tcl]
set settings [read_settings $config]

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "checking the routing of $database against $config"

set core [$block getCoreArea]
set m7 [$tech findLayer M7]
set m7_level [$m7 getRoutingLevel]

# Find the corridors
# They are the M7 obstructions that span the core's height, as the floorplan creates them.
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
    lappend corridors [list [$box xMin] [$box xMax]]
  }
}
set corridors [lsort -integer -index 0 $corridors]
puts "[llength $corridors] M7 corridors"

# Collect the wire shapes
# Signal and clock wires are read path by path. A via counts as M7 metal when M7 is one of its layers, and
# as a shape above M7 when its top layer is higher.
set routed 0
set unrouted 0
set high {}
set m7_shapes {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    continue
  }
  incr routed
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
      } else {
        set bottom [[$shape getTechLayer] getRoutingLevel]
        set top $bottom
      }
      if {$top > $m7_level} {
        lappend high [$net getName]
      }
      if {$bottom <= $m7_level && $top >= $m7_level} {
        lappend m7_shapes [list [$shape xMin] [$shape xMax] [$net getName]]
      }
    }
  }
}
set signal_shapes [llength $m7_shapes]

# Add the supply straps on M7
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend m7_shapes [list [$box xMin] [$box xMax] [$net getName]]
      }
    }
  }
}
puts [format "%d routed signal and clock nets, %d with two or more pins unrouted" $routed $unrouted]
puts [format "%d M7 shapes of signal and clock nets, %d of supply straps" $signal_shapes \
  [expr {[llength $m7_shapes] - $signal_shapes}]]

# Refuse a database without routing
# Every count below would pass on it, so each of them fails instead.
set unrouted_note [expr {$routed ? "" : "no signal routing to count, "}]
verdict [expr {$routed > 0}] "database has signal routing" "$routed nets with wires"
verdict [expr {$routed > 0 && [llength $high] == 0}] "signal and clock wires on M1 to M7" \
  [expr {[llength $high] ? "[llength [lsort -unique $high]] nets above M7: [lrange [lsort -unique $high] 0 9]" \
    : $routed ? "" : "no signal routing to count"}]

# Count wiring in the corridors
set intruders {}
foreach item $m7_shapes {
  lassign $item x1 x2 name
  foreach corridor $corridors {
    if {$x1 < [lindex $corridor 1] && $x2 > [lindex $corridor 0]} {
      lappend intruders [format "%s at %.3f um in the corridor at %.3f um" $name [um $x1] [um [lindex $corridor 0]]]
    }
  }
}
verdict [expr {$routed > 0 && [llength $corridors] > 0 && [llength $intruders] == 0}] "no block wiring in the M7 corridors" \
  [format "%s%d M7 shapes against %d corridors%s" $unrouted_note [llength $m7_shapes] [llength $corridors] \
    [expr {[llength $intruders] ? ", [llength $intruders] inside: [join [lrange $intruders 0 4] {; }]" : ""}]]

# Count the free M7 tracks
# A track is taken when a shape overlaps the strip of minimum width centred on it.
set grid [$block findTrackGrid $m7]
set tracks [lsort -integer [$grid getGridX]]
set track_count [llength $tracks]
set first [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first}]
set half_width [expr {[$m7 getWidth] / 2}]
set taken [lrepeat $track_count 0]
foreach item $m7_shapes {
  lassign $item x1 x2
  set low [expr {max(0, int(ceil(double($x1 - $half_width - $first + 1) / $pitch)))}]
  set high_index [expr {min($track_count - 1, int(floor(double($x2 + $half_width - $first - 1) / $pitch)))}]
  for {set index $low} {$index <= $high_index} {incr index} {
    lset taken $index 1
  }
}
set free [expr {$track_count - [tcl::mathop::+ {*}$taken]}]
set corridor_tracks 0
foreach x $tracks {
  foreach corridor $corridors {
    if {$x > [lindex $corridor 0] && $x < [lindex $corridor 1]} {
      incr corridor_tracks
    }
  }
}
verdict [expr {$routed > 0 && 3 * $free >= $track_count}] "at least a third of the M7 tracks free of block wiring" \
  [format "%s%d of %d tracks free (%.1f%%), %d tracks in the corridors (%.1f%%)" $unrouted_note $free $track_count \
    [expr {100.0 * $free / $track_count}] $corridor_tracks [expr {100.0 * $corridor_tracks / $track_count}]]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
