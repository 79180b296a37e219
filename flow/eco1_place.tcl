# Barite-ME ECO 1: backward-reference bias, netlist change and placement
# Starts from the release 1.0 final database and writes the placed ECO database, whose changed nets the
# route stage (flow/eco1_route.tcl) routes.

package require json
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/antennas.tcl
load_corners final
set eco_dir $::env(ECO1_DIR)/place
file mkdir $eco_dir
set block [ord::get_db_block]
set db [ord::get_db]

proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the release 1.0 database"
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The pins of every net before the change
step "record"
set cones [json::json2dict [read [open $::env(ECO1_CONES)]]]
set start_insts [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set start_pins [$net getName] [net_pins $net]
}

# Free the changed register inputs
step "netlist"
set freed_nets {}
foreach endpoint [dict get $cones endpoints] {
  if {[dict exists $endpoint new]} {
    continue
  }
  set inst [$block findInst [dict get $endpoint instance]]
  set iterm [$inst findITerm [dict get $endpoint pin]]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend freed_nets [$net getName]
  }
  $iterm disconnect
}

# Create the nets and cells of the new cones
foreach name [dict get $cones nets] {
  odb::dbNet_create $block $name
}
# Release 1.0 nets that the new cones read (taps)
set tapped_nets [dict create]
proc cone_net {source} {
  lassign $source kind name
  if {$kind eq "new"} {
    return [$::block findNet $name]
  }
  dict set ::tapped_nets $name 1
  return [existing_net $name]
}
set added_cells {}
dict for {name cell} [dict get $cones cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin source} [dict get $cell pins] {
    [$inst findITerm $pin] connect [cone_net $source]
  }
  lappend added_cells $inst
}

# Create the new registers as scan flops, and their clock gate
# Synthesis gives the flops as DFFHQN; the scan stage rebuilds each one as the SDFH of the same drive and
# threshold voltage, which adds SE and SI. The gate drives 16 registers, so it is an ICGx4 as the tree stage
# makes every gate of more than five.
set new_flops {}
set new_gates {}
foreach register [dict get $cones registers] {
  set master_name [dict get $register master]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^ICGx\d_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    set master_name ICGx4_ASAP7_75t_$vt
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [dict get $register name]]
  dict for {pin source} [dict get $register outputs] {
    [$inst findITerm $pin] connect [cone_net $source]
  }
  if {[string match ICG* $master_name]} {
    lappend new_gates $inst
  } else {
    lappend new_flops $inst
  }
  lappend added_cells $inst
}
foreach endpoint [dict get $cones endpoints] {
  set inst [$block findInst [dict get $endpoint instance]]
  [$inst findITerm [dict get $endpoint pin]] connect [cone_net [dict get $endpoint net]]
}
if {[llength $new_gates] != 1} {
  error "expected one new clock gate, found [llength $new_gates]"
}
set gate [lindex $new_gates 0]
set gate_clock [odb::dbNet_create $block eco1_backward_bias_clk]
$gate_clock setSigType CLOCK
[$gate findITerm GCLK] connect $gate_clock
foreach flop $new_flops {
  [$flop findITerm CLK] connect $gate_clock
}

# Buffer the taps with several new loads
# The sizing below holds every release 1.0 cell and net, so a tapped net could not be buffered there: it
# refuses a buffer in front of a held load (RSZ-3006). A buffer of its own between the tap and the new loads
# takes them off the release 1.0 driver, and its output net is new, so the sizing may work on it.
set tap_buffers 0
dict for {name flag} $tapped_nets {
  set net [$block findNet $name]
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![dict exists $start_insts [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] < 4} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco1_tap_$tap_buffers]
  set buffered [odb::dbNet_create $block eco1_tap_net_$tap_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend added_cells $buffer
  incr tap_buffers
}
puts "eco1: $tap_buffers tapped nets with four or more new loads buffered"

# Sweep the gates that drive nothing
# Only the fan-in of the freed register inputs is swept, back to registers, ports and shared nets.
set removed_cells {}
set queue $freed_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [[$iterm getNet] getName]
    }
  }
  lappend removed_cells [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $added_cells] cells added, [llength $removed_cells] removed"

# Place the new cells at the centre of what they connect to
step "place"
# A new register goes to the centre of its loads, so that its fan-out cone stays short.
proc partner_centre {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  set register [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || ($register && [$iterm isInputSignal])} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      lassign [dict get $placed [$other_inst getName]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst isPlaced]} {
    dict set placed [$inst getName] [inst_centre $inst]
  }
}
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    dict set fixed [$inst getName] 1
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added_cells {
    set centre [partner_centre $inst $placed]
    if {[llength $centre]} {
      dict set placed [$inst getName] $centre
    }
  }
}
set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [dict get $placed [$flop getName]] x y
  incr sum_x $x
  incr sum_y $y
}
dict set placed [$gate getName] [list [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]]
foreach inst $added_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "no place found for [$inst getName]"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock the gate from the level above the nearest leaf of the clk tree
# The leaves that clock the other gates and registers of the result formatter and the register file are
# clk leaves. Hung below the nearest of them (run EC4), the gate added its own delay to the leaf's, and the
# new registers launched 61 ps after the hint registers that they feed (-70.6 ps of setup on the placed
# estimate, -101.1 ps at sign-off). The gate therefore takes the net that drives the nearest leaf buffer:
# it then stands beside that buffer, and its registers are clocked with the leaf's.
set gate_centre [dict get $placed [$gate getName]]
set best_leaf NULL
set best_distance 1e18
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] || ![string match {u_re[gs]*} [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  set here [distance [inst_centre [$driver getInst]] $gate_centre]
  if {$here < $best_distance} {
    set best_distance $here
    set best_leaf [$driver getInst]
  }
}
if {$best_leaf eq "NULL"} {
  error "no clk leaf found for the new clock gate"
}
set best_clock [[$best_leaf findITerm A] getNet]
if {$best_clock eq "NULL" || [$best_clock getSigType] ne "CLOCK"} {
  error "the input of [$best_leaf getName] is not a clock net"
}
[$gate findITerm CLK] connect $best_clock
puts "eco1: [$gate getName] clocked from [$best_clock getName], the input of leaf buffer [$best_leaf getName] [um $best_distance] um away"

# Join the test enables at the nearest leaves
proc nearest_net {pattern pin centre} {
  set best NULL
  set best_distance 1e18
  foreach net [$::block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne $pin} {
        continue
      }
      set here [distance [inst_centre [$iterm getInst]] $centre]
      if {$here < $best_distance} {
        set best_distance $here
        set best $net
      }
    }
  }
  return $best
}
set test_leaf [nearest_net test_mode_leaf_* SE $gate_centre]
[$gate findITerm SE] connect $test_leaf
puts "eco1: [$gate getName] test enable from [$test_leaf getName]"
foreach flop $new_flops {
  set leaf [nearest_net scan_en_leaf_* SE [dict get $placed [$flop getName]]]
  [$flop findITerm SE] connect $leaf
}

# Stitch the new flops into the chain of the nearest clk scan flop
# The new flops follow that flop, nearest first, and the last one drives what the flop drove before.
step "scan"
set flop_centre [dict get $placed [[lindex $new_flops 0] getName]]
set anchor NULL
set best_distance 1e18
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} {
    continue
  }
  if {![string match {u_re[gs]*} [$inst getName]] && ![string match {*bias*} [$inst getName]]} {
    continue
  }
  set here [distance [inst_centre $inst] $flop_centre]
  if {$here < $best_distance} {
    set best_distance $here
    set anchor $inst
  }
}
set anchor_net [[$anchor findITerm QN] getNet]
set next_pins {}
foreach iterm [$anchor_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI" || ([$iterm isInputSignal] && [string match *hold* [[$iterm getInst] getName]])} {
    lappend next_pins $iterm
  }
}
set next_ports [$anchor_net getBTerms]
if {[llength $next_pins] + [llength $next_ports] != 1} {
  error "the scan successor of [$anchor getName] is not unique"
}
# A buffer of their own on the entry net lets the hold repair pad the step from the anchor to the new flops
# without touching the anchor's net.
set entry_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco1_scan_entry]
set entry_net [odb::dbNet_create $block eco1_scan_entry_net]
[$entry_buffer findITerm A] connect $anchor_net
[$entry_buffer findITerm Y] connect $entry_net
lassign [inst_centre $anchor] x y
$entry_buffer setLocation $x $y
$entry_buffer setPlacementStatus PLACED
lappend added_cells $entry_buffer
set previous $entry_net
set remaining $new_flops
set here [inst_centre $anchor]
set order {}
while {[llength $remaining]} {
  set best_index 0
  set best_distance 1e18
  for {set index 0} {$index < [llength $remaining]} {incr index} {
    set candidate [distance [dict get $placed [[lindex $remaining $index] getName]] $here]
    if {$candidate < $best_distance} {
      set best_distance $candidate
      set best_index $index
    }
  }
  set flop [lindex $remaining $best_index]
  set remaining [lreplace $remaining $best_index $best_index]
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
  set here [dict get $placed [$flop getName]]
  lappend order [$flop getName]
}
if {[llength $next_pins]} {
  set next [lindex $next_pins 0]
  $next disconnect
  $next connect $previous
  puts "eco1: scan [$anchor getName] -> [llength $order] new flops -> [[$next getInst] getName]/[[$next getMTerm] getName]"
} else {
  error "the scan successor of [$anchor getName] is a port, which this stage does not rewire"
}
set stream [open $eco_dir/scan_order.txt w]
puts $stream "# scan order of the new flops after [$anchor getName] (written by flow/eco1_place.tcl)"
puts $stream [join $order "\n"]
close $stream

# Legalize the new cells alone in the free sites
# The fill is taken out, every cell of release 1.0 is fixed, and the new cells are legalized. The fill then
# goes back wherever no new cell landed, and new fill closes the gaps left.
step "legalize"
set fill_masters $::env(FILL_CELLS)
set fill_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
  }
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}
proc new_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_insts [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
# A site of padding on each side keeps the pins of the new cells and of their neighbours reachable, since
# the router computed the neighbours' pin access with fill beside them.
proc legalize_new_cells {} {
  set_placement_padding -instances [get_cells [lmap inst [new_cells] {$inst getName}]] -left 1 -right 1
  detailed_placement
}
legalize_new_cells

# Size the new cells on the legalized estimate, then legalize what the sizing changed
# Every cell and net of release 1.0 is held, so only the new cells are sized and only new nets buffered. In
# run EC4 the cells were sized where the placement above had put them, before legalization: sizing gave
# +7.9 ps of setup there, and the same cells, legalized, read -70.6 ps. Sizing now follows legalization,
# and a second round sizes what the first round's legalization moved. Routed wires came out about 70 ps
# slower than the placed estimate on the new paths (run EC3), so setup is repaired to a margin that leaves
# room for that.
step "size"
read_tree_constraints
proc hold_start {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$::block getNets] {
    if {[dict exists $::start_pins [$net getName]]} {
      $net setDoNotTouch $flag
    }
  }
}
# The hold repair pads in front of a load, which it refuses on a held cell (RSZ-3009 on the scan step from
# the last new flop to its release 1.0 successor, once the new flops were clocked with the leaves). For
# the hold repair, the release 1.0 cells that read a new net are therefore not held: the repair may put a
# buffer in front of their pins. That none of them was resized is checked below, and the legalization
# keeps them fixed.
proc free_new_loads {} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_insts [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && ![dict exists $::start_pins [$net getName]]} {
        $inst setDoNotTouch 0
        break
      }
    }
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $eco_dir/placed_before.rpt
for {set round 1} {$round <= 2} {incr round} {
  hold_start 1
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 40 -skip_gate_cloning -skip_pin_swap -max_passes 10
  free_new_loads
  repair_timing -hold -hold_margin 10 -allow_setup_violations
  legalize_new_cells
  estimate_parasitics -placement
  puts "eco1: sizing round $round, legalized"
  report_worst_slack -max
  report_worst_slack -min
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $eco_dir/placed_after.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $eco_dir/placed_after.rpt
report_checks -path_delay max -from [get_cells {backward_bias*}] -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $eco_dir/placed_after.rpt
hold_start 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && [dict exists $start_masters $name] \
      && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    error "the sizing changed $name of release 1.0"
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
set new_cells [new_cells]
set row_boxes [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend row_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set replaced_fill {}
set freed_fill {}
foreach fill $fill_cells {
  lassign $fill name master orient status x0 y0 x1 y1
  set overlaps 0
  if {[dict exists $row_boxes $y0]} {
    foreach box [dict get $row_boxes $y0] {
      lassign $box bx0 bx1
      if {$x0 < $bx1 && $bx0 < $x1} {
        set overlaps 1
        break
      }
    }
  }
  if {$overlaps} {
    lappend replaced_fill $name
    regexp {_ASAP7_75t_(\w+)$} $master -> vt
    lappend freed_fill [list $x0 $y0 $x1 $orient $vt]
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus $status
}
# Fill what the new cells left of each replaced fill cell, widest cell first, in the replaced cell's flavour
# The placer's own fill step does not see the fill put back above, so the gaps are filled here.
set fill_widths {}
foreach master_name $fill_masters {
  lappend fill_widths [list [[$db findMaster $master_name] getWidth] $master_name]
}
set fill_widths [lsort -integer -decreasing -index 0 $fill_widths]
set fill_count 0
foreach freed $freed_fill {
  lassign $freed x0 y0 x1 orient vt
  set gaps [list [list $x0 $x1]]
  foreach box [dict get $row_boxes $y0] {
    lassign $box bx0 bx1
    set next {}
    foreach gap $gaps {
      lassign $gap a b
      if {$bx1 <= $a || $bx0 >= $b} {
        lappend next $gap
        continue
      }
      if {$bx0 > $a} {
        lappend next [list $a $bx0]
      }
      if {$bx1 < $b} {
        lappend next [list $bx1 $b]
      }
    }
    set gaps $next
  }
  foreach gap $gaps {
    lassign $gap x end
    while {$x < $end} {
      set chosen ""
      foreach entry $fill_widths {
        if {[lindex $entry 0] <= $end - $x && [string match *_$vt [lindex $entry 1]]} {
          set chosen $entry
          break
        }
      }
      if {$chosen eq ""} {
        error "a gap of [expr {$end - $x}] dbu at ($x, $y0) fits no fill cell"
      }
      set inst [odb::dbInst_create $block [$db findMaster [lindex $chosen 1]] ECO1_FILL_$fill_count]
      $inst setOrient $orient
      $inst setLocation $x $y0
      $inst setPlacementStatus PLACED
      incr fill_count
      incr x [lindex $chosen 0]
    }
  }
}
puts "eco1: $fill_count fill cells added in the gaps"
global_connect
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict exists $start_insts $name] && [inst_centre $inst] ne [dict get $placed $name]} {
    incr moved
  }
}
puts "eco1: [llength $new_cells] new cells legalized, $moved cells of release 1.0 moved, [llength $replaced_fill] fill cells replaced"

# Record the nets whose pins changed, for the route stage, and the cells
step "write"
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed_nets $name
  }
}
puts "eco1: [llength $changed_nets] nets changed of [llength [$block getNets]]"
set stream [open $eco_dir/changed_nets.txt w]
puts $stream "# nets whose pins changed (written by flow/eco1_place.tcl)"
puts $stream [join [lsort $changed_nets] "\n"]
close $stream
set stream [open $eco_dir/cells.tsv w]
puts $stream "# cells added and removed by ECO 1 (written by flow/eco1_place.tcl)"
foreach inst $new_cells {
  puts $stream "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach cell $removed_cells {
  puts $stream "removed\t[join $cell \t]"
}
foreach name $replaced_fill {
  puts $stream "fill\t$name"
}
close $stream
write_db $eco_dir/barite_me.odb
puts "eco1: [expr {[clock seconds] - $::stage_start}] s"
