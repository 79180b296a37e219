# Barite-ME hand-off views

set corner $::env(VIEW_CORNER)
set corner_libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if {![dict exists $corner_libraries $corner]} {
  error "VIEW_CORNER must be slow, typical or fast, not $corner"
}
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$::env(FLOW_BUILD)/final/barite_me.odb"}]
set gds [expr {[info exists ::env(VIEW_GDS)] ? $::env(VIEW_GDS) : "[file rootname $database].gds"}]
if {![info exists ::env(VIEWS_DIR)]} {
  error "VIEWS_DIR must name the folder for the views"
}
set out $::env(VIEWS_DIR)
set skip [expr {[info exists ::env(VIEW_SKIP)] ? $::env(VIEW_SKIP) : ""}]
set clocks [expr {[info exists ::env(VIEW_CLOCKS)] ? $::env(VIEW_CLOCKS) : "propagated"}]
set sdc_dir $::env(FLOW_DIR)/sdc
foreach view $skip {
  if {$view ni {gds spef}} {
    error "VIEW_SKIP may name gds and spef only, not $view"
  }
}
foreach folder {gds lef lib verilog spef sdc} {
  file mkdir $out/$folder
}
set written {}
puts "views: $database at the $corner corner into $out"

# Read the corner's libraries
# Slow is SS at 0.63 V and 100 C, typical TT at 0.70 V and 25 C, fast FF at 0.77 V and 0 C. The macros have
# one typical view (0.70 V, 25 C), which every corner reads.
source $::env(PLATFORM_TCL)
foreach library [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Write the views that do not depend on the corner
if {$corner eq "slow"} {
  puts "views: GDS"
  if {"gds" in $skip} {
    puts "NOT PRODUCED gds: VIEW_SKIP names it"
  } elseif {![file exists $gds]} {
    error "no GDS at $gds: stream the final database first, or name gds in VIEW_SKIP"
  } else {
    file copy -force $gds $out/gds/barite_me.gds
    lappend written gds/barite_me.gds
  }

  # Write the netlists
  # The plain netlist leaves out taps and fill, which have no function. The one with supplies keeps them for LVS.
  puts "views: netlists"
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/verilog/barite_me.v
  write_verilog -include_pwr_gnd $out/verilog/barite_me_pg.v
  lappend written verilog/barite_me.v verilog/barite_me_pg.v

  # Write the pin order
  set handle [open $out/lef/barite_me_pins.txt w]
  puts $handle [format "%-6s %5s  %-20s %10s %10s  %s" side index pin x y layer]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east"
        : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
      set along [expr {$side in {west east} ? $y : $x}]
      lappend pins [list $side $along [$bterm getName] $x $y [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]]
    }
  }
  foreach side {west east south north inside} {
    set index 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $side]] {
      lassign $pin side along name x y layer
      puts $handle [format "%-6s %5d  %-20s %10.3f %10.3f  %s" $side $index $name [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] $layer]
      incr index
    }
  }
  close $handle
  lappend written lef/barite_me_pins.txt

  # Write the abstract
  # The tool's abstract gives the pins, the supply pins on the M9 bump landings and the real shapes of M8 and
  # M9. Its obstructions up to the top signal layer follow the block's wires and leave gaps, so they are
  # replaced by one cover a layer, because the top may cross the block on M7 corridors only. Each cover
  # leaves the layer's pins open by one spacing, so that the top can reach them.
  puts "views: LEF abstract"
  write_abstract_lef $out/lef/barite_me_shapes.lef
  set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]

  # Collect the openings of each signal layer
  set openings {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [$layer getSpacing]
        dict lappend openings [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
          [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
      }
    }
  }
  set corridors 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $top_signal} {
      dict lappend openings [$top_signal getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr corridors
    }
  }
  if {$corridors == 0} {
    error "the database has no [$top_signal getName] corridor blockages to keep open in the abstract"
  }

  # Cut the die into columns between opening edges and cover what each column leaves
  proc cover {die openings} {
    lassign $die x_low y_low x_high y_high
    set edges [list $x_low $x_high]
    set clipped {}
    foreach opening $openings {
      lassign $opening x1 y1 x2 y2
      set x1 [expr {max($x_low, min($x_high, $x1))}]
      set x2 [expr {max($x_low, min($x_high, $x2))}]
      lappend clipped [list $x1 [expr {max($y_low, $y1)}] $x2 [expr {min($y_high, $y2)}]]
      lappend edges $x1 $x2
    }
    set edges [lsort -integer -unique $edges]
    set rectangles {}
    set spans_open {}
    set start $x_low
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
      set left [lindex $edges $index]
      set right [lindex $edges $index+1]
      set cuts {}
      foreach opening $clipped {
        lassign $opening x1 y1 x2 y2
        if {$x1 <= $left && $x2 >= $right} {
          lappend cuts [list $y1 $y2]
        }
      }
      set spans {}
      set y $y_low
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut y1 y2
        if {$y1 > $y} {
          lappend spans [list $y $y1]
        }
        set y [expr {max($y, $y2)}]
      }
      if {$y < $y_high} {
        lappend spans [list $y $y_high]
      }
      if {$spans ne $spans_open} {
        foreach span $spans_open {
          lappend rectangles [list $start [lindex $span 0] $left [lindex $span 1]]
        }
        set spans_open $spans
        set start $left
      }
    }
    foreach span $spans_open {
      lappend rectangles [list $start [lindex $span 0] $x_high [lindex $span 1]]
    }
    return $rectangles
  }

  # Write the covers below the tool's own obstructions of the upper layers
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set obstruction_text ""
  set cover_count 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
      continue
    }
    set holes [expr {[dict exists $openings [$layer getName]] ? [dict get $openings [$layer getName]] : {}}]
    append obstruction_text "    LAYER [$layer getName] ;\n"
    foreach rectangle [cover $die_box $holes] {
      append obstruction_text [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rectangle {ord::dbu_to_microns $value}]]
      incr cover_count
    }
  }
  set handle [open $out/lef/barite_me_shapes.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set head {}
  set tail {}
  set kept 0
  set part head
  set keep 0
  foreach line $lines {
    if {$part eq "head"} {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set part obs
      } else {
        lappend head $line
      }
    } elseif {$part eq "obs"} {
      if {[regexp {^\s*END\s*$} $line]} {
        set part tail
        lappend tail $line
      } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer [$tech findLayer $name]
        set keep [expr {[$layer getNumber] > [$top_signal getNumber]}]
        if {$keep} {
          append obstruction_text "$line\n"
        }
      } elseif {$keep} {
        append obstruction_text "$line\n"
        incr kept
      }
    } else {
      lappend tail $line
    }
  }
  if {$part ne "tail"} {
    error "the abstract written by the tool has no OBS section to replace"
  }
  set handle [open $out/lef/barite_me.lef w]
  puts -nonewline $handle "[join $head "\n"]\n  OBS\n$obstruction_text[join $tail "\n"]"
  close $handle
  file delete $out/lef/barite_me_shapes.lef
  lappend written lef/barite_me.lef
  puts "views: abstract covers up to [$top_signal getName] in $cover_count rectangles with $corridors corridors\
    open, $kept rectangles of the tool's own above"

  # Copy the mode constraints
  # Both modes source the sign-off tool's clock arrival procedures, so they are read where that tool is installed.
  foreach mode {func shift} {
    file copy -force $sdc_dir/barite_me_$mode.sdc $out/sdc/barite_me_$mode.sdc
    lappend written sdc/barite_me_$mode.sdc
  }
}

# Read the parasitics
# ASAP7 has one RC rule set, so there is one extraction corner. The slow session extracts it, and the other
# corners read that SPEF with their own libraries.
set spef $out/spef/barite_me.spef
if {"spef" in $skip} {
  puts "NOT PRODUCED spef/barite_me.spef: VIEW_SKIP names spef, the model uses placement estimates"
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
} else {
  if {$corner eq "slow"} {
    set unrouted 0
    set nets 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      incr nets
      if {[$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    if {$unrouted} {
      error "$unrouted of $nets nets have no wires, so no SPEF can be extracted: route the database, or name spef in VIEW_SKIP"
    }
    puts "views: extraction of $nets nets"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    file delete -force $spef
    write_spef $spef
    lappend written spef/barite_me.spef
  } elseif {![file exists $spef]} {
    error "no SPEF at $spef: the slow corner extracts it, so write that corner first"
  }
  read_spef $spef
}

# Derive the model constraints
# write_timing_model adds a port's driving cell to every arc from that port, about 25 ps on the clock ports,
# and keeps the nets' reduced parasitics from the external loads after it sets them aside. The models are
# therefore written from the functional constraints without set_driving_cell and set_load, and the top
# gives its own drivers and loads.
set handle [open $sdc_dir/barite_me_func.sdc]
set lines [split [read $handle] "\n"]
close $handle
set derived {}
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "a driver or load continues on the next line, which this copy cannot leave out: $line"
    }
    continue
  }
  lappend derived $line
}
set model_sdc $out/lib/barite_me_model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [join $derived "\n"]
close $handle
if {$corner eq "slow"} {
  lappend written lib/barite_me_model.sdc
}

# Read the constraints
# Port budgets count from the registers' mean clock arrival once the tree is built.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $model_sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "views: model constraints $model_sdc, clocks $clocks"

# Write the timing model
report_worst_slack -max
report_worst_slack -min
puts "views: timing model at the $corner corner"
write_timing_model -library_name barite_me_$corner -cell_name barite_me $out/lib/barite_me_$corner.lib
lappend written lib/barite_me_$corner.lib

foreach file $written {
  if {![file exists $out/$file] || [file size $out/$file] == 0} {
    error "$file is missing or empty"
  }
  puts [format "wrote %-32s %10d bytes" $file [file size $out/$file]]
}
