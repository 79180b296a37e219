# Barite-ME grid table

# Read the database
# GRID_RUN names the run in the text, and GRID_TABLE is the file written.
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set output [expr {[info exists ::env(GRID_TABLE)] ? $::env(GRID_TABLE) : "doc/grid_table.rst"}]
set run [expr {[info exists ::env(GRID_RUN)] ? $::env(GRID_RUN) : [file tail $::env(GRID_DB)]}]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Find the macro outlines
# The macro grid reaches 2 um beyond each macro (its halo), so a shape inside that frame on M4 to M7
# belongs to the macro grid.
set halo [expr {round(2.2 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "grid_table: [llength $macros] macros"

proc macro_of {layer x0 y0 x1 y1} {
  if {$layer ni {M4 M5 M6 M7 V4 V5 V6}} {
    return ""
  }
  foreach macro $::macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 >= $mx0 - $::halo && $y0 >= $my0 - $::halo && $x1 <= $mx1 + $::halo && $y1 <= $my1 + $::halo} {
      return $macro
    }
  }
  return ""
}

# Collect straps and via arrays
# A strap is keyed by layer, grid, net and width, and its position is its centre line, measured from the
# core's lower left corner or, on the macro grid, from the macro's own lower left corner.
set straps [dict create]
set vias [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "grid_table: no net $net_name in $::env(GRID_DB)"
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr count
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set tech_via [$box getTechVia]
          set layers "[[$tech_via getBottomLayer] getName]-[[$tech_via getTopLayer] getName]"
          set shape "1 x 1"
          set pitch "-"
        } else {
          set layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          set params [$via getViaParams]
          set rows [$params getNumCutRows]
          set columns [$params getNumCutCols]
          set shape "$rows x $columns"
          set x_pitch [um [expr {[$params getXCutSize] + [$params getXCutSpacing]}]]
          set y_pitch [um [expr {[$params getYCutSize] + [$params getYCutSpacing]}]]
          if {$rows > 1 && $columns > 1} {
            set pitch "$x_pitch x $y_pitch"
          } elseif {$columns > 1} {
            set pitch $x_pitch
          } elseif {$rows > 1} {
            set pitch $y_pitch
          } else {
            set pitch "-"
          }
        }
        set grid [expr {[macro_of [lindex [split $layers -] 0] $x0 $y0 $x1 $y1] eq "" ? "core" : "macro"}]
        dict incr vias [list $layers $grid $shape $pitch $net_name]
        continue
      }
      if {[$box getWireShapeType] ni {STRIPE FOLLOWPIN}} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set vertical [expr {$y1 - $y0 > $x1 - $x0}]
      set width [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
      set macro [macro_of $layer $x0 $y0 $x1 $y1]
      if {$macro eq ""} {
        set grid core
        set origin [expr {$vertical ? $core_x : $core_y}]
      } else {
        set grid macro
        set origin [lindex $macro [expr {$vertical ? 0 : 1}]]
      }
      set centre [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
      dict lappend straps [list $layer [expr {$vertical ? "V" : "H"}] $grid $net_name $width] \
        [list [expr {$centre - $origin}] $macro]
    }
  }
  puts "grid_table: $net_name has $count shapes"
}

# Reduce each strap group to its pitch and offset
# The pitch is the most common step between neighbouring straps of one net, and a second step is given
# where at least a tenth of the steps take it (the bump landings on M9). The offset is the smallest
# position.
proc summary {entries} {
  set groups [dict create]
  foreach entry $entries {
    lassign $entry position macro
    dict lappend groups $macro $position
  }
  set steps [dict create]
  set offsets {}
  set total 0
  dict for {macro positions} $groups {
    set positions [lsort -integer -unique $positions]
    incr total [llength $positions]
    lappend offsets [lindex $positions 0]
    for {set i 1} {$i < [llength $positions]} {incr i} {
      dict incr steps [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
    }
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $steps]
  set all [expr {max(1, [tcl::mathop::+ 0 {*}[dict values $steps]])}]
  set pitches {}
  foreach {step hits} $ranked {
    if {[llength $pitches] == 0 || ([llength $pitches] < 2 && $hits * 10 >= $all)} {
      lappend pitches [um $step]
    }
  }
  set offset [lindex [lsort -integer $offsets] 0]
  return [list [join $pitches ", "] [um $offset] $total]
}

set order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set rows {}
foreach key [dict keys $straps] {
  lassign $key layer direction grid net width
  lassign [summary [dict get $straps $key]] pitch offset total
  set rank [format "%s%d%s%06d" [expr {$grid eq "core" ? 0 : 1}] [lsearch $order $layer] $net $width]
  lappend rows [list $rank $grid $net $layer $direction [um $width] $pitch $offset $total]
}
set strap_rows [lsort -index 0 $rows]

proc table {handle header lines} {
  set widths {}
  for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach line $lines {
      set width [expr {max($width, [string length [lindex $line $column]])}]
    }
    lappend widths $width
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule "  "]
  puts $handle $rule
  puts $handle [format_row $widths $header]
  puts $handle $rule
  foreach line $lines {
    puts $handle [format_row $widths $line]
  }
  puts $handle $rule
  puts $handle ""
}

proc format_row {widths cells} {
  set text {}
  foreach width $widths cell $cells {
    lappend text [format "%-${width}s" $cell]
  }
  return [string trimright [join $text "  "]]
}

# Write the tables
set handle [open $output w]
puts $handle ".. Generated by scripts/grid_table.tcl from $run. Do not edit."
puts $handle ""
puts $handle "The straps and via arrays of $run, read from the database's special wires"
puts $handle "by ``scripts/grid_table.tcl``. Widths, pitches and offsets are in um, and the pitch is that of"
puts $handle "one net. A core strap's offset is the distance of its centre line from the core's lower left"
puts $handle "corner, and a macro strap's from the lower left corner of its macro. A strap that the corridors"
puts $handle "or the macros cut into pieces counts once."
puts $handle ""
set lines {}
foreach row $strap_rows {
  lassign $row index grid net layer direction width pitch offset total
  lappend lines [list $layer $direction $grid $net $width $pitch $offset $total]
}
table $handle {layer dir grid net width pitch offset straps} $lines

# Merge the rarer array shapes
# Arrays cut short at strap ends and the rails' rows of cuts come in many sizes, so every shape of a
# layer pair and grid but the most common is given as one range.
set groups [dict create]
dict for {key hits} $vias {
  lassign $key layers grid shape pitch net
  dict set groups [list $layers $grid $pitch] $shape $net [expr {[dict exists $groups [list $layers $grid $pitch] $shape $net] ? [dict get $groups [list $layers $grid $pitch] $shape $net] + $hits : $hits}]
}
set lines {}
dict for {id shapes} $groups {
  lassign $id layers grid pitch
  set ranked [lsort -command {apply {{a b} {
    expr {[tcl::mathop::+ 0 {*}[dict values [lindex $b 1]]] - [tcl::mathop::+ 0 {*}[dict values [lindex $a 1]]]}
  }}} [lmap {shape counts} $shapes {list $shape $counts}]]
  set rank [format "%s%d" [expr {$grid eq "core" ? 0 : 1}] [lsearch $order [lindex [split $layers -] 0]]]
  set uniform [expr {[llength [lsort -unique [lmap entry $ranked {lindex $entry 0 0}]]] == 1 && [llength $ranked] > 3}]
  set parts [expr {$uniform ? [list $ranked] : [list [lrange $ranked 0 0] [lrange $ranked 1 end]]}]
  foreach part $parts {
    if {![llength $part]} {
      continue
    }
    set row_counts [lsort -integer [lmap entry $part {lindex $entry 0 0}]]
    set column_counts [lsort -integer [lmap entry $part {lindex $entry 0 2}]]
    set rows [lindex $row_counts 0]
    if {[lindex $row_counts end] != $rows} {
      append rows " to [lindex $row_counts end]"
    }
    set columns [lindex $column_counts 0]
    if {[lindex $column_counts end] != $columns} {
      append columns " to [lindex $column_counts end]"
    }
    set vdd 0
    set vss 0
    foreach entry $part {
      set counts [lindex $entry 1]
      incr vdd [expr {[dict exists $counts VDD] ? [dict get $counts VDD] : 0}]
      incr vss [expr {[dict exists $counts VSS] ? [dict get $counts VSS] : 0}]
    }
    lappend lines [list "$rank[format %06d [expr {100000 - $vdd - $vss}]]" $layers $grid "$rows x $columns" $pitch $vdd $vss]
  }
}
set lines [lmap line [lsort -index 0 $lines] {lrange $line 1 end}]
table $handle {layers grid cuts {cut pitch} VDD VSS} $lines
close $handle
puts "grid_table: [llength $strap_rows] strap groups and [llength $lines] via arrays written to $output"
