# Cells in each 10 um DRC window
# Usage: WINDOW_CELLS_DB=final.odb openroad -exit -no_splash scripts/window_cells.tcl > cells.tsv
# Prints column, row, placed cells and fill or tap cells of each of the
# die's 28 x 18 windows, by cell centre.

read_db $::env(WINDOW_CELLS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / 28.0}]
set height [expr {([$die yMax] - [$die yMin]) / 18.0}]

# Count the cells of each window
array set placed {}
array set filler {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {int((([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $width)}]
  set row [expr {int((([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $height)}]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    incr filler($column,$row)
  } else {
    incr placed($column,$row)
  }
}

# Print one line a window
puts "column\trow\tplaced\tfill"
for {set row 0} {$row < 18} {incr row} {
  for {set column 0} {$column < 28} {incr column} {
    set key $column,$row
    puts "$column\t$row\t[expr {[info exists placed($key)] ? $placed($key) : 0}]\t[expr {[info exists filler($key)] ? $filler($key) : 0}]"
  }
}
