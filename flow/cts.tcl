# Barite-ME clock tree

source $::env(FLOW_DIR)/corners.tcl
load_corners repair
set block [ord::get_db_block]
set report_dir $::env(FLOW_BUILD)/cts
file mkdir $report_dir

# Take the macro clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers. Their
# pins are hung on the register tree's leaves once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
      lappend macro_pins $iterm
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_pins]"

# Size the clock gates for their registers
# Every gate drives at most 16 registers within 30 um after the copies of the placement stage, so a gate of
# drive 4 takes them without a buffer below it. An ICGx1 gave 68 ps at TT on four registers 23 um apart, so
# gates with fewer registers get drive 2.
set gates_sized [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set drive [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 6 ? 4 : 2}]
  $inst swapMaster [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_R]
  dict incr gates_sized ICGx$drive
}
puts "clock gates sized: $gates_sized"

# Build the trees
# Only the two root nets are named, so the tree ends at the clock gates' clock pins and no buffer is put
# between a gate and its registers.
step "clock tree synthesis"
set root_nets [lmap port {clk ring_clk} {[[$block findBTerm $port] getNet] getName}]
clock_tree_synthesis -clk_nets $root_nets -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40

# Find the ungated leaf nets of the clk tree
# A leaf net is driven by a tree buffer and clocks registers, and its driver reaches the clk port through
# buffers only.
proc reaches_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {[llength $sinks] && [reaches_port [[$inst findITerm A] getNet] clk]} {
    lappend leaves [list $net $sinks]
  }
}
puts "ungated clk leaf nets: [llength $leaves]"

# Hang each macro clock pin on the nearest leaf
# The nearest leaf is the one with a register clock pin closest to the macro pin. The macro gets a copy of
# that leaf's buffer, driven from the same net and placed at the macro pin, so that it is clocked with the
# leaf's registers without the leaf's wire growing across the macro rows. The register file's two clock
# pins share one copy.
set copies {}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set inst_name [[$iterm getInst] getName]
  if {![dict exists $copies $inst_name]} {
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf net sinks
      foreach sink $sinks {
        set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    set leaf_buffer ""
    foreach candidate [$best getITerms] {
      if {[$candidate isOutputSignal]} {
        set leaf_buffer [$candidate getInst]
      }
    }
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] macro_clock_buffer_[dict size $copies]]
    [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set copy_net [odb::dbNet_create $block macro_clock_[dict size $copies]]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    $copy setLocation [expr {$x - 2000}] $y
    $copy setPlacementStatus PLACED
    dict set copies $inst_name $copy_net
    puts [format "%s: copy of %s (%s), leaf register %.1f um away" $inst_name [$leaf_buffer getName] \
      [[$leaf_buffer getMaster] getName] [um $best_distance]]
  }
  $iterm connect [dict get $copies $inst_name]
}

# Reorder the scan chains by leaf and clock arrival
# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on
# different leaves, and a shift path from an early leaf into a later one misses hold. Each chain keeps its
# flops, its ends and its length, and takes its flops leaf by leaf. The leaves are taken in segments of
# segment_leaves in the order the chain first reaches them, which keeps the chain local, and each segment
# runs from its latest clock arrival to its earliest, so that every step inside a segment runs from a later
# clock into an earlier one.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

step "scan reordering"
set segment_leaves 40
read_tree_constraints
estimate_parasitics -placement

# Chain ends are port registers
# In the functional mode the scan inputs and outputs are timed ports too, so each chain's first and last
# flop must be clocked within 5% of the period of the mean arrival at the port registers (the sign-off's
# port skew check). A flop behind a far or heavily loaded clock gate comes late (cur_bits2[6] at 402 ps
# against a mean of 304 ps at SS in run S11). Only 70 leaves are ungated, and some chains have no flop on
# them, so each chain starts and ends on the flop whose arrival is closest to the mean at the pixel and
# result port registers.
proc path_register {name} {
  if {[string first / $name] < 0} {
    return ""
  }
  return [sta::find_instance [string range $name 0 [expr {[string last / $name] - 1}]]]
}
set port_registers {}
# Each query's paths are read before the next query or any other timing query, which free them.
foreach direction {-from -to} {
  set paths [find_timing_paths $direction [get_ports {pix_* res_*}] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1]
  foreach path $paths {
    lappend port_registers [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
}
set port_arrivals {}
foreach pin $port_registers {
  set register [path_register $pin]
  if {$register ne "" && [string match SDFH* [[[sta::sta_to_db_inst $register] getMaster] getName]]} {
    lappend port_arrivals [get_property [sta::find_pin "[get_full_name $register]/CLK"] arrival_max_rise]
  }
}
if {![llength $port_arrivals]} {
  error "no port registers found on pix_ or res_ paths"
}
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
puts [format "port register mean clock arrival: %.1f ps over %d paths" $port_mean [llength $port_arrivals]]

# The flop closest to the port mean, leaving out synchronizer stages
proc chain_end {flops port_mean} {
  set best ""
  set best_distance 1e9
  foreach flop $flops {
    if {[string match *sync* [$flop getName]]} {
      continue
    }
    set distance [expr {abs([get_property [sta::find_pin "[$flop getName]/CLK"] arrival_max_rise] - $port_mean)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}
set reordered 0
for {set index 0} {$index < 16} {incr index} {
  set chain {}
  set first [scan_loads [[$block findBTerm scan_in\[$index\]] getNet]]
  while {[llength $first] == 1} {
    set flop [lindex $first 0]
    lappend chain $flop
    set first [lsearch -all -inline -not -exact [scan_loads [[$flop findITerm QN] getNet]] $flop]
    if {[llength $chain] > 5000} {
      error "scan chain $index does not end"
    }
  }
  set scan_out [[$block findInst scan_out_buffer_$index] findITerm A]
  if {[llength $first] || [[[lindex $chain end] findITerm QN] getNet] ne [$scan_out getNet]} {
    error "scan chain $index is not a simple chain"
  }
  set groups [dict create]
  foreach flop $chain {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order {}
  set segment {}
  set leaves_left [dict size $groups]
  dict for {leaf flops} $groups {
    set arrival [get_property [sta::find_pin "[[lindex $flops 0] getName]/CLK"] arrival_max_rise]
    lappend segment [list $arrival $flops]
    incr leaves_left -1
    if {[llength $segment] == $segment_leaves || $leaves_left == 0} {
      foreach group [lsort -real -decreasing -index 0 $segment] {
        lappend order {*}[lindex $group 1]
      }
      set segment {}
    }
  }
  # Move the flop of the first and of the last segment closest to the port mean to the chain's ends
  set segment_flops [expr {max(1, [llength $order] / max(1, ([dict size $groups] + $segment_leaves - 1) / $segment_leaves))}]
  foreach end {head tail} {
    set window [expr {$end eq "head" ? [lrange $order 0 $segment_flops-1] : [lrange $order end-[expr {$segment_flops - 1}] end]}]
    set chosen [chain_end $window $port_mean]
    if {$chosen eq ""} {
      error "scan chain $index has no flop to end on"
    }
    set order [lsearch -all -inline -not -exact $order $chosen]
    set order [expr {$end eq "head" ? [linsert $order 0 $chosen] : [linsert $order end $chosen]}]
  }
  if {[llength $order] > 1 && [string match *sync*.stage* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  set head [[[lindex $chain 0] findITerm SI] getNet]
  set previous $head
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr reordered
    }
    set previous [[$flop findITerm QN] getNet]
  }
  $scan_out disconnect
  $scan_out connect $previous
  puts [format "scan chain %2d: %5d flops on %4d leaves, ends %s (%.1f ps) and %s (%.1f ps)" $index [llength $order] \
    [dict size $groups] [[lindex $order 0] getName] \
    [get_property [sta::find_pin "[[lindex $order 0] getName]/CLK"] arrival_max_rise] \
    [[lindex $order end] getName] [get_property [sta::find_pin "[[lindex $order end] getName]/CLK"] arrival_max_rise]]
}
puts "scan inputs moved: $reordered"

# Legalize the tree
step "detailed placement"
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency -clocks clk
report_clock_latency -include_internal_latency -clocks ring_clk

check_placement -verbose
save_stage cts
