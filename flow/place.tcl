# Barite-ME placement

source $::env(FLOW_DIR)/stage.tcl
utl::teeStringBegin
load_stage grid
set load_log [utl::teeStringEnd]
set block [ord::get_db_block]
set report_dir $::env(FLOW_BUILD)/place
file mkdir $report_dir

# Fail on a constraint that matches nothing
if {[regexp -line {^\[WARNING STA-\d+\] .*(not found|no valid objects).*$} $load_log line]} {
  error "constraint matches nothing: $line"
}

# Routing layers
# The corridor obstructions already take a third of M7 from the global router, so M7 gets the same
# adjustment as the layers below it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_dont_use $::env(DONT_USE_CELLS)

# Place globally
step "global placement"
global_placement -density $::env(PLACE_DENSITY) -routability_driven

# Find the clock port behind a clock pin
# A clock pin reaches its port through clock gates and buffers, which are followed by their clock input.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Stitch scan chains by location
# Each domain gets chains in proportion to its flops, and never shares one. The smaller ring_clk domain
# comes first, so it holds chain 0, which the constraints of the scan ports rely on. Flops are taken in
# columns of 20 um, north and south in turn, and each chain is a run of that order. A chain never ends on
# the first stage of a synchronizer, whose output would then leave the block.
step "scan stitching"
set chain_count 16
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  set column [expr {int([um [$box xMin]] / 20.0)}]
  set y [um [$box yMin]]
  set key [expr {$column % 2 ? -$y : $y}]
  dict lappend flops $port [list $column $key $inst]
}
set total 0
set sizes {}
dict for {port members} $flops {
  incr total [llength $members]
  lappend sizes [list [llength $members] $port]
}
set domains {}
foreach size [lsort -integer -index 0 $sizes] {
  lappend domains [lindex $size 1]
}
set chains {}
set remaining $chain_count
foreach port $domains {
  set members [lsort -integer -index 0 [lsort -real -index 1 [dict get $flops $port]]]
  set share [expr {$port eq [lindex $domains end] ? $remaining : max(1, round($chain_count * double([llength $members]) / $total))}]
  set remaining [expr {$remaining - $share}]
  set length [expr {int(ceil(double([llength $members]) / $share))}]
  for {set start 0} {$start < [llength $members]} {incr start $length} {
    set chain {}
    foreach member [lrange $members $start [expr {$start + $length - 1}]] {
      lappend chain [lindex $member 2]
    }
    if {[llength $chain] > 1 && [string match *sync*.stage* [[lindex $chain end] getName]]} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    lappend chains [list $port $chain]
  }
}
if {[llength $chains] != $chain_count} {
  error "stitched [llength $chains] chains, not $chain_count"
}

set index 0
foreach entry $chains {
  lassign $entry port chain
  set scan_in [[$block findBTerm scan_in\[$index\]] getNet]
  set scan_out_term [$block findBTerm scan_out\[$index\]]
  set previous $scan_in
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
  }
  foreach iterm [[$scan_out_term getNet] getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  set last_box [[lindex $chain end] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect [$scan_out_term getNet]
  puts [format "scan chain %2d: %-9s %5d flops" $index $port [llength $chain]]
  incr index
}

# Buffer ports and repair
step "port buffers and repair"
buffer_ports
global_connect
estimate_parasitics -placement
repair_design

# Place in rows
step "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Fail on an illegal macro
step "checks"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Fail on an unconnected supply
check_power_grid -net VDD
check_power_grid -net VSS

# Fail on an unconstrained endpoint
estimate_parasitics -placement
with_output_to_variable setup_report {
  check_setup -verbose
}
puts $setup_report
if {[string trim $setup_report] ne ""} {
  error "check_setup is not clean"
}

# Report timing and size
step "reports"
report_worst_slack -max > $report_dir/timing.rpt
report_tns >> $report_dir/timing.rpt
report_worst_slack -min >> $report_dir/timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_dir/timing.rpt
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report_dir/timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

set counts [dict create cells 0 slvt 0 flops 0 gates 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  dict incr counts cells
  if {[string match *_SL $master]} {
    dict incr counts slvt
  }
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    dict incr counts flops
  }
  if {[string match ICG* $master]} {
    dict incr counts gates
  }
}
puts [format "cells %d, flops %d, clock gates %d, SLVT %d (%.1f%%)" [dict get $counts cells] [dict get $counts flops] \
  [dict get $counts gates] [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]

save_stage place
