# Barite-ME hand-off views

set corner $::env(VIEW_CORNER)
if {$corner ni {slow fast}} {
  error "VIEW_CORNER must be slow or fast, not $corner"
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
puts "views of $database at the $corner corner into $out"

# Read the corner's libraries
# Slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 0 C. The macros have one typical view (0.7 V, 25 C),
# which both corners read.
source $::env(PLATFORM_TCL)
set libraries [expr {$corner eq "slow" ? $::env(WC_NLDM_LIB_FILES) : $::env(BC_NLDM_LIB_FILES)}]
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]

# Write the views that do not depend on the corner
if {$corner eq "slow"} {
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
  # The corridor blockages keep the block's own router off M7 there. They are taken out of the session's copy
  # before the abstract is written, so that the top sees the corridors as free M7 tracks for its buses. The
  # database on disk keeps them.
  set corridors {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend corridors [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $out/lef/barite_me.lef
  lappend written lef/barite_me.lef

  # Check the abstract's M7 against the corridors
  set handle [open $out/lef/barite_me.lef]
  set layer ""
  set inside_obs 0
  set blocked {}
  set m7_rects 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside_obs 1
      continue
    }
    if {!$inside_obs} {
      continue
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$layer eq "M7" && [regexp {RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)} $line -> x1 x2]} {
      incr m7_rects
      foreach corridor $corridors {
        if {$x1 < [lindex $corridor 1] - 0.0005 && $x2 > [lindex $corridor 0] + 0.0005} {
          lappend blocked "$x1 to $x2"
        }
      }
    }
  }
  close $handle
  if {[llength $corridors] == 0} {
    error "the database has no M7 corridor blockages to keep open in the abstract"
  }
  if {[llength $blocked]} {
    error "the abstract blocks M7 corridors with obstructions at [lrange $blocked 0 9]"
  }
  puts "abstract leaves all [llength $corridors] M7 corridors open ($m7_rects M7 obstruction rectangles outside them)"

  # Copy the mode constraints
  # Both modes source the sign-off tool's clock arrival procedures, so they are read where that tool is installed.
  foreach mode {func shift} {
    file copy -force $sdc_dir/barite_me_$mode.sdc $out/sdc/barite_me_$mode.sdc
    lappend written sdc/barite_me_$mode.sdc
  }
}

# Derive the model constraints
# write_timing_model adds the delay of a port's driving cell to every arc from that port, which on a clock
# port would move every check and every output. The clock ports therefore lose their driving cell in this
# copy. Every other line is as in the functional mode.
set handle [open $sdc_dir/barite_me_func.sdc]
set lines [split [read $handle] "\n"]
close $handle
set clock_ports {}
foreach line $lines {
  if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> ports]} {
    lappend clock_ports {*}$ports
  }
}
set derived {}
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "set_driving_cell continues on the next line, which this copy cannot edit: $line"
    }
    if {![regexp {^(.*\[get_ports\s+\{)([^\}]*)(\}\].*)$} $line -> head ports tail]
        && ![regexp {^(.*\[get_ports\s+)([^\s\]\{]+)(\].*)$} $line -> head ports tail]} {
      error "set_driving_cell without a port list that this copy can edit: $line"
    }
    set kept {}
    foreach port $ports {
      if {$port ni $clock_ports} {
        lappend kept $port
      }
    }
    if {[llength $kept] == 0} {
      continue
    }
    set line "$head[join $kept]$tail"
  }
  lappend derived $line
}
set model_sdc $out/sdc/barite_me_func_model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [join $derived "\n"]
close $handle
puts "model constraints $model_sdc: clock ports $clock_ports have no driving cell"
if {$corner eq "slow"} {
  lappend written sdc/barite_me_func_model.sdc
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
puts "clocks $clocks"

# Extract the parasitics
# The deck has one RC model, so both corners get the same extraction and differ by their libraries.
if {"spef" in $skip} {
  puts "NOT PRODUCED spef/barite_me_$corner.spef: VIEW_SKIP names spef, the model uses placement estimates"
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
} else {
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
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file delete -force $out/spef/barite_me_$corner.spef
  write_spef $out/spef/barite_me_$corner.spef
  if {![file exists $out/spef/barite_me_$corner.spef]} {
    error "extraction wrote no SPEF for the $corner corner"
  }
  read_spef $out/spef/barite_me_$corner.spef
  lappend written spef/barite_me_$corner.spef
}

# Write the timing model
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name barite_me_$corner -cell_name barite_me $out/lib/barite_me_$corner.lib
lappend written lib/barite_me_$corner.lib

foreach file $written {
  puts [format "wrote %-32s %10d bytes" $file [file size $out/$file]]
}
