# Barite-ME hand-off views read back

if {![info exists ::env(VIEWS_DIR)]} {
  error "VIEWS_DIR must name the folder of the views"
}
set out $::env(VIEWS_DIR)
set part $::env(VIEW_CHECK)
if {$part ni {abstract func shift}} {
  error "VIEW_CHECK must be abstract, func or shift, not $part"
}
set failures 0
set corner_libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if {$part ne "abstract"} {
  set corner $::env(VIEW_CORNER)
  if {![dict exists $corner_libraries $corner]} {
    error "VIEW_CORNER must be slow, typical or fast, not $corner"
  }
  set check_dir $::env(VIEW_CHECK_DIR)
  file mkdir $check_dir
}

proc fail {message} {
  puts "views_check: FAIL $message"
  incr ::failures
}

# Check every view is there
set views {gds/barite_me.gds lef/barite_me.lef lef/barite_me_pins.txt lib/barite_me_slow.lib lib/barite_me_typical.lib
  lib/barite_me_fast.lib verilog/barite_me.v verilog/barite_me_pg.v spef/barite_me.spef sdc/barite_me_func.sdc
  sdc/barite_me_shift.sdc}
foreach view $views {
  if {![file exists $out/$view]} {
    error "views_check: $view is missing"
  }
  if {[file size $out/$view] == 0} {
    error "views_check: $view is empty"
  }
}
puts "views_check: all [llength $views] views present in $out"

if {$part eq "abstract"} {
  # Read the abstract
  read_lef $::env(TECH_LEF)
  read_lef $out/lef/barite_me.lef
  set master [[ord::get_db] findMaster barite_me]
  if {$master eq "NULL"} {
    error "views_check: the abstract defines no macro barite_me"
  }
  set tech [ord::get_db_tech]
  set width [$master getWidth]
  set height [$master getHeight]
  puts "views_check: abstract barite_me [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um,\
    class [$master getType]"

  # Compare the pins with the pin order
  set handle [open $out/lef/barite_me_pins.txt]
  set listed [expr {[llength [split [string trim [read $handle]] "\n"]] - 1}]
  close $handle
  set signals 0
  set supplies {}
  foreach mterm [$master getMTerms] {
    set layers {}
    set boxes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr boxes
      }
    }
    if {$boxes == 0} {
      fail "pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] $boxes
      if {[lsort -unique $layers] ne "M9"} {
        fail "supply pin [$mterm getName] has shapes on [lsort -unique $layers], not on M9 alone"
      }
    } else {
      incr signals
    }
  }
  if {$signals != $listed} {
    fail "the abstract has $signals signal pins and the pin order lists $listed"
  }
  foreach net {VDD VSS} {
    if {![dict exists $supplies $net]} {
      fail "the abstract has no $net pin"
    }
  }
  puts "views_check: $signals signal pins as in the pin order, supply pins $supplies (M9 landing straps)"

  # Measure the obstructions of each signal layer
  set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set corridors {}
  set margin [expr {round($::env(CORE_MARGIN) * 1000)}]
  set corridor_width [expr {round($::env(CORRIDOR_WIDTH) * 1000)}]
  set corridor_pitch [expr {round($::env(CORRIDOR_PITCH) * 1000)}]
  for {set x $margin} {$x + $corridor_width <= $width - $margin} {incr x $corridor_pitch} {
    lappend corridors [list [ord::microns_to_dbu [ord::dbu_to_microns $x]] \
      [ord::microns_to_dbu [ord::dbu_to_microns [expr {$x + $corridor_width}]]]]
  }
  set covered {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    dict incr covered [$layer getName] [expr {wide([$box getDX]) * [$box getDY]}]
    if {$layer eq $top_signal} {
      foreach corridor $corridors {
        if {[$box xMin] < [lindex $corridor 1] && [$box xMax] > [lindex $corridor 0]} {
          fail "an obstruction at x [ord::dbu_to_microns [$box xMin]] to [ord::dbu_to_microns [$box xMax]] blocks\
            the corridor at [ord::dbu_to_microns [lindex $corridor 0]]"
        }
      }
    }
  }
  set die_area [expr {wide($width) * $height}]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
      continue
    }
    set area [expr {[dict exists $covered [$layer getName]] ? [dict get $covered [$layer getName]] : 0}]
    set free [expr {$die_area - $area}]
    if {$layer eq $top_signal} {
      set expected [expr {wide([llength $corridors]) * $corridor_width * $height}]
      if {$free != $expected} {
        fail "[$layer getName] leaves [expr {$free / 1e6}] um2 free, the [llength $corridors] corridors are\
          [expr {$expected / 1e6}] um2"
      }
    } elseif {$area < 0.99 * $die_area} {
      fail "[$layer getName] obstructions cover [format %.2f [expr {100.0 * $area / $die_area}]]% of the block"
    }
    puts [format "views_check: %-3s obstructed %6.2f%%" [$layer getName] [expr {100.0 * $area / $die_area}]]
  }
  puts "views_check: [llength $corridors] corridors of $::env(CORRIDOR_WIDTH) um every $::env(CORRIDOR_PITCH) um\
    open on [$top_signal getName]"

  # Read the timing models
  foreach corner {slow typical fast} {
    read_liberty $out/lib/barite_me_$corner.lib
    set cell [get_lib_cells -quiet barite_me_$corner/barite_me]
    if {$cell eq ""} {
      fail "lib/barite_me_$corner.lib holds no cell barite_me"
      continue
    }
    set missing {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$cell find_liberty_port [$mterm getName]] eq "NULL"} {
        lappend missing [$mterm getName]
      }
    }
    if {[llength $missing]} {
      fail "lib/barite_me_$corner.lib lacks [llength $missing] pins of the abstract, first [lindex $missing 0]"
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} {
      fail "lib/barite_me_$corner.lib has no timing arcs"
    }
    puts "views_check: lib/barite_me_$corner.lib cell barite_me with every signal pin of the abstract, $arcs arc sets"
  }
} else {
  # Read the netlist and its parasitics
  source $::env(PLATFORM_TCL)
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach library [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  read_verilog $out/verilog/barite_me.v
  link_design barite_me
  puts "views_check: netlist linked, [llength [get_cells *]] instances, [llength [get_ports *]] ports"
  read_spef $out/spef/barite_me.spef

  # Read the mode constraints
  set ::clock_tree_built 1
  read_sdc $out/sdc/barite_me_$part.sdc
  set_propagated_clock [all_clocks]
  # Read the SPEF again after the constraints, as sign-off does, so that the port loads reach the reduced nets
  read_spef $out/spef/barite_me.spef
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$clocks ne {clk ring_clk}} {
    fail "the $part constraints define the clocks $clocks, not clk and ring_clk"
  }

  # Check the parasitics and the constraints
  # A driver whose net has no load, such as a clock tree's dummy load, has nothing to extract.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $annotation] != 2} {
    fail "cannot read the parasitic annotation report"
  }
  set unloaded 0
  set bare {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match "Found*" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] < 2} {
      incr unloaded
    } else {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] loaded drivers have no parasitics from the SPEF, first [lindex $bare 0]"
  }
  puts "views_check: every loaded net annotated from the SPEF ($unloaded drivers without a load have none)"
  sta::redirect_string_begin
  check_setup -verbose
  set problems [string trim [sta::redirect_string_end]]
  if {$problems ne ""} {
    puts $problems
    fail "check_setup reports problems in the $part constraints"
  }
  puts "views_check: $part constraints read at the $corner corner, clocks $clocks, check_setup clean"
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4

  # Record the port slacks and the points the port budgets count from
  # The comparison with the timing models reads these, with the constraints as the timer holds them.
  set_cmd_units -time ps
  write_sdc -no_timestamp -digits 6 $check_dir/constraints_${part}_$corner.sdc
  set handle [open $check_dir/ports_${part}_$corner.tsv w]
  foreach clock [all_clocks] {
    # Take the clock at the port's loads, because the port's own arrival leaves out its driving cell
    set name [get_name $clock]
    set early {}
    set late {}
    set nets [lmap source [get_property $clock sources] {get_nets -quiet [get_full_name $source]}]
    foreach pin [get_pins -of_objects $nets] {
      lappend early {*}[dict values [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]]
      lappend late {*}[dict values [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]]
    }
    if {![llength $early] || ![llength $late]} {
      fail "no clock arrival at the loads of the $name port"
      continue
    }
    puts $handle [join [list source $name [expr {[tcl::mathfunc::min {*}$early] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$late] * 1e12}]] "\t"]
  }
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] name label
    set times {}
    foreach side {min max} {
      set edges [::clock_arrival::edges [lindex [$::clock_arrival::chosen($key) vertices] 0] rise $side]
      lappend times [expr {[lindex [dict values $edges] 0] * 1e12}]
    }
    puts $handle [join [concat reference $name $label $times] "\t"]
  }
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    puts $handle [join [list port [get_full_name $port] $direction [get_property $port slack_max] \
      [get_property $port slack_min]] "\t"]
  }
  close $handle
  puts "views_check: port slacks written to $check_dir/ports_${part}_$corner.tsv"
}

if {$failures} {
  error "views_check: $failures checks of the $part views failed"
}
puts "views_check: PASS $part"
