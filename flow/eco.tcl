# Barite-ME routed timing ECO

source $::env(FLOW_DIR)/corners.tcl
load_corners route
set eco_dir $::env(FLOW_BUILD)/eco
file mkdir $eco_dir

# Margins on the extracted wires (ps); the sign-off's own extraction read within 1 ps of the flow's in S11
set setup_margin 2
set hold_margin 2
set slew_fraction 0.97

# A second copy of the routed database
# Extraction drops the router's patches from the loaded database, so every swap is made twice: on the
# loaded database, which is timed, and on a copy read from the file, which is written.
set clean_db [odb::dbDatabase_create]
odb::read_db $clean_db $::env(FLOW_BUILD)/route/barite_me.odb
set clean_block [[$clean_db getChip] getBlock]

step "extraction"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/routed.spef
foreach corner [dict keys $::corner_libraries] {
  read_spef -corner $corner $eco_dir/routed.spef
}

# Read the constraints on the extracted wires
# The port budgets count from the mean clock arrival at the registers, which the constraints take when they
# are read, so they are read once the extracted wires are in. Read before them, the mean came from
# unloaded clock nets, and the repair passed ten pixel-input hold paths that sign-off S13 found 6.1 ps
# short at SS. The scan inputs are timed against their budget, as the sign-off does, without the extra hold
# margin that the flow constraints give them ahead of routing.
read_tree_constraints
set_input_delay {*}$::outside -min 0 $::scan_main_in
set_input_delay {*}$::ring_outside -min 0 [get_ports {scan_in[0]}]
report_corners $eco_dir/routed.rpt

# Threshold voltage twins, slowest first
# The repair only swaps a cell for its twin of another threshold voltage. The LVT, RVT and SLVT layouts of
# each ASAP7 cell differ only in their implant layers, with the same outline, pins and obstructions, so no
# wire changes and no net is routed again. A miss that no swap mends is left in eco/remaining.rpt.
set ::vt_order {R L SL}

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

# Logic cells and flops only
# The clock tree, the clock gates and the physical cells keep their flavour. A flop may change, since a
# hold miss from one flop's output straight into the next one's scan input has no other cell to slow.
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {[vt_of $master] eq "" || [regexp {^(ICG|TAP|FILL|DECAP)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Swap inst one flavour faster (step 1) or slower (step -1); returns 1 if swapped
proc swap_vt {inst step} {
  set master [[$inst getMaster] getName]
  set vt [vt_of $master]
  set index [expr {[lsearch $::vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return 0
  }
  set new_vt [lindex $::vt_order $index]
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$new_vt" new_name
  set new_master [[ord::get_db] findMaster $new_name]
  if {$new_master eq "NULL"} {
    return 0
  }
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$new_name] 0]
  dict set ::swaps [$inst getName] $new_name
  return 1
}

proc undo_swap {inst step} {
  swap_vt $inst [expr {-$step}]
}

proc db_inst {pin_name} {
  set name [string map {\\ ""} $pin_name]
  return [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
}

# The cells on the worst path to an endpoint, from its end backwards, without the capturing flop
proc path_cells {endpoint delay} {
  set cells {}
  set paths [find_timing_paths -to [endpoint_object $endpoint] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set names {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    lappend names [get_full_name $pin]
  }
  foreach name [lreverse [lrange $names 0 end-1]] {
    if {[string first / $name] < 0} {
      continue
    }
    set inst [db_inst $name]
    if {$inst ne "NULL" && [swappable $inst] && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc endpoint_object {endpoint} {
  return [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
}

proc endpoint_slack {endpoint delay} {
  set paths [find_timing_paths -to [endpoint_object $endpoint] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc violating_endpoints {delay margin} {
  set names {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $names]
}

# Worst slack on every pin of an instance for the other check
proc inst_slack {inst delay} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set ::swaps [dict create]

# Setup: make the cells on each failing path faster while every pin they touch keeps its hold margin
step "setup"
set setup_ends [violating_endpoints max $setup_margin]
puts "setup endpoints under the margin: [llength $setup_ends]"
foreach endpoint $setup_ends {
  foreach inst [path_cells $endpoint max] {
    if {[endpoint_slack $endpoint max] >= $setup_margin} {
      break
    }
    while {[swap_vt $inst 1]} {
      if {[inst_slack $inst min] < $hold_margin} {
        undo_swap $inst 1
        break
      }
    }
  }
}

# Hold: make the cells on each failing path slower while every pin they touch keeps its setup margin
step "hold"
set hold_ends [violating_endpoints min $hold_margin]
puts "hold endpoints under the margin: [llength $hold_ends]"
foreach endpoint $hold_ends {
  foreach inst [path_cells $endpoint min] {
    if {[endpoint_slack $endpoint min] >= $hold_margin} {
      break
    }
    while {[endpoint_slack $endpoint min] < $hold_margin && [swap_vt $inst -1]} {
      if {[inst_slack $inst max] < $setup_margin} {
        undo_swap $inst -1
        break
      }
    }
  }
  puts [format "hold %s: %.1f ps" $endpoint [endpoint_slack $endpoint min]]
}

# Slew: make the driver of each net with a pin over the limit faster
# The Liberty limit is 320 ps; the repair works to a tighter limit on the whole design, which is read
# again from the SDC by the final stage.
step "slew"
set_max_transition [expr {320 * $slew_fraction}] [current_design]
proc slew_pins {file} {
  set pins {}
  foreach corner [dict keys $::corner_libraries] {
    report_check_types -max_slew -scenes $corner -violators > $file
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $stream
  }
  return [lsort -unique $pins]
}
proc net_driver {pin_name} {
  set inst [db_inst $pin_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [lindex [split $pin_name /] end]]
  if {[$iterm isOutputSignal]} {
    return $inst
  }
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return NULL
}
puts "cells swapped for setup and hold: [dict size $::swaps]"
set slew_before [slew_pins $eco_dir/slew.rpt]
puts "pins over [expr {320 * $slew_fraction}] ps: [llength $slew_before]"
foreach pin $slew_before {
  set driver [net_driver $pin]
  if {$driver ne "NULL" && [swappable $driver]} {
    while {[swap_vt $driver 1]} {
      if {[inst_slack $driver min] < $hold_margin} {
        undo_swap $driver 1
        break
      }
    }
  }
}

# Clock pins: make the driver of each register, gate or macro clock pin over the limit at typical faster
# Sign-off holds these clock pins to 60 ps at the typical corner, and a clock gate that drives a group of
# registers without a subtree can miss it by a few ps. The buffers of the tree are not judged there. Such a gate or buffer is swapped one flavour faster at
# a time, and back if an endpoint falls under a margin that it kept before, since its sinks then see their
# clock earlier.
step "clock slew"
set clock_slew_limit [expr {60 * $slew_fraction}]
proc slow_clock_pins {limit file} {
  set pins {}
  set stream [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      sta::redirect_string_begin
      report_slews -scenes typical $pin
      set text [sta::redirect_string_end]
      set worst 0
      foreach value [regexp -all -inline {:[0-9.]+} $text] {
        set worst [expr {max($worst, [string range $value 1 end])}]
      }
      if {$worst > $limit} {
        lappend pins $name
        puts $stream [format "%s %.1f" $name $worst]
      }
    }
  }
  close $stream
  return $pins
}
proc endpoints_under_margins {setup_margin hold_margin} {
  sta::find_timing_cmd 1
  set endpoints {}
  foreach name [violating_endpoints max $setup_margin] {
    lappend endpoints "max $name"
  }
  foreach name [violating_endpoints min $hold_margin] {
    lappend endpoints "min $name"
  }
  return $endpoints
}
proc drives_slow_pin {driver pins} {
  foreach pin $pins {
    if {[net_driver $pin] eq $driver} {
      return 1
    }
  }
  return 0
}
set clock_pins [slow_clock_pins $clock_slew_limit $eco_dir/clock_slew.rpt]
puts [format "clock pins over %.1f ps at typical: %d" $clock_slew_limit [llength $clock_pins]]
if {[llength $clock_pins]} {
  set under [endpoints_under_margins $setup_margin $hold_margin]
  foreach driver [lsort -unique [lmap pin $clock_pins {net_driver $pin}]] {
    if {$driver eq "NULL" || [vt_of [[$driver getMaster] getName]] eq ""} {
      continue
    }
    while {[drives_slow_pin $driver $clock_pins] && [swap_vt $driver 1]} {
      set new_misses {}
      foreach endpoint [endpoints_under_margins $setup_margin $hold_margin] {
        if {[lsearch -exact $under $endpoint] < 0} {
          lappend new_misses $endpoint
        }
      }
      if {[llength $new_misses]} {
        undo_swap $driver 1
        sta::find_timing_cmd 1
        puts "clock driver [$driver getName]: kept, a faster twin misses [lindex $new_misses 0]"
        break
      }
      puts "clock driver [$driver getName]: [[$driver getMaster] getName]"
      set clock_pins [slow_clock_pins $clock_slew_limit $eco_dir/clock_slew.rpt]
    }
  }
  puts [format "clock pins over %.1f ps at typical after the swaps: %d" $clock_slew_limit [llength [slow_clock_pins $clock_slew_limit $eco_dir/clock_slew.rpt]]]
}

# Apply the swaps to the copy and write it
step "write"
set stream [open $eco_dir/swaps.tsv w]
puts $stream "# instance\tnew master (written by flow/eco.tcl)"
set kinds [dict create]
dict for {name master} $::swaps {
  set inst [$clean_block findInst $name]
  set new_master [$clean_db findMaster $master]
  if {$inst eq "NULL" || $new_master eq "NULL" || ![$inst swapMaster $new_master]} {
    error "swap of $name to $master failed on the written copy"
  }
  if {$master ne [[[[ord::get_db_block] findInst $name] getMaster] getName]} {
    error "swap of $name differs between the copies"
  }
  dict incr kinds [vt_of $master]
  puts $stream "$name\t$master"
}
close $stream
odb::write_db $clean_db $eco_dir/barite_me.odb
puts "eco: [dict size $::swaps] cells swapped ([join [lmap {vt count} $kinds {string cat $vt: $count}] {, }]); 0 nets routed again; [expr {[clock seconds] - $::stage_start}] s"

# Report what is left at the sign-off's limits
step "reports"
set_max_transition 320 [current_design]
report_corners $eco_dir/eco.rpt
set slew_after [slew_pins $eco_dir/slew.rpt]
puts "eco: setup endpoints under 0: [llength [violating_endpoints max 0]], hold endpoints under 0: [llength [violating_endpoints min 0]], pins over the slew limit: [llength $slew_after]"
report_check_types -max_slew -max_capacitance -violators > $eco_dir/remaining.rpt
