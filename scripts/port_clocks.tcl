# Barite-ME port clocks and port slack

source $::env(FLOW_DIR)/corners.tcl

# Check the session's settings
set roles {SS slow TT typical FF fast}
set corner $::env(PORT_CLOCKS_CORNER)
set mode $::env(PORT_CLOCKS_MODE)
if {![dict exists $roles $corner]} {
  error "PORT_CLOCKS_CORNER must be one of [dict keys $roles], not $corner"
}
if {$mode ni {func shift}} {
  error "PORT_CLOCKS_MODE must be func or shift, not $mode"
}
set database $::env(PORT_CLOCKS_DB)
set parasitics $::env(PORT_CLOCKS_SPEF)
set constraints $::env(FLOW_DIR)/sdc/barite_me_$mode.sdc
foreach file [list $database $parasitics $constraints] {
  if {![file exists $file]} {
    error "no file at $file"
  }
}
set out $::env(PORT_CLOCKS_OUT)
file mkdir [file dirname $out]
puts "port clocks of $database, mode $mode, corner $corner"

# Read the corner's libraries and the database
step "libraries"
source $::env(PLATFORM_TCL)
set libraries [dict get $::corner_libraries [dict get $roles $corner]]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
step "database"
read_db $database

# Read the parasitics before the constraints
# at_mean_arrival in the constraints picks its reference register from clock arrivals, which must already see
# the routed wires. ASAP7 has one RC deck, so every corner reads the same extraction.
step "parasitics"
read_spef $parasitics

# Read the mode's constraints against the built tree
# The two clocks are asynchronous, so the timer's warning that they share no period is dropped.
step "constraints"
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Collect the register clock pins of each clock
# Macros are left out, as they are no sinks of the tree.
step "register clocks"
set clock_of [dict create]
set skipped 0
foreach pin [all_registers -clock_pins] {
  set instance [sta::sta_to_db_inst [$pin instance]]
  if {[[$instance getMaster] isBlock]} {
    incr skipped
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] == 0} {
    continue
  }
  if {[llength $clocks] > 1} {
    error "[get_full_name $pin] is clocked by [join $clocks {, }], and its arrival would mix them"
  }
  dict set clock_of [get_full_name $pin] [lindex $clocks 0]
}
puts "[dict size $clock_of] register clock pins, $skipped macro clock pins left out"
if {[dict size $clock_of] == 0} {
  error "no clocked register in $database"
}

# Port groups
# Each group is a list of port patterns and the direction of its ports.
set groups {
  pix_in      in   {pix_valid pix_data[*] pix_last}
  pix_ready   out  {pix_ready}
  res_out     out  {res_valid res_data[*] res_last}
  res_ready   in   {res_ready}
  ring_in     in   {ring_in_valid ring_in_data[*] ring_in_node[*]}
  ring_out    out  {ring_out_valid ring_out_data[*]}
  scan_in     in   {scan_in[*]}
  scan_out    out  {scan_out[*]}
  test        in   {test_mode scan_en}
}

# Find the worst path of a group on one side
# The path objects are freed by the next timing query, so only names and numbers leave this proc.
proc worst_path {direction ports side} {
  set through [expr {$direction eq "in" ? "-from" : "-to"}]
  set ends [find_timing_paths $through $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    set slack [$end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }
  return [list [llength $ends] {*}$worst]
}

# Find the registers on a group's paths
# An input's registers are the captures of its checked paths, without path delays, and an output's are the
# register clock pins in its fan-in.
proc port_registers {direction ports} {
  set names {}
  if {$direction eq "in"} {
    foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_path_delay] || ![$end is_check]} {
        continue
      }
      lappend names [get_full_name [[$end target_clk_path] pin]]
    }
  } else {
    foreach pin [get_fanin -to $ports -flat -startpoints_only] {
      lappend names [get_full_name $pin]
    }
  }
  return [lsort -unique $names]
}

set handle [open $out w]
puts $handle [join [list session $mode $corner $database $parasitics] \t]

# Time each group
step "port slack"
set group_registers [dict create]
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "group $group matches no port: $patterns"
  }
  foreach {side check} {max setup min hold} {
    lassign [worst_path $direction $ports $side] count slack from to
    if {$count == 0} {
      puts $handle [join [list slack $group $check none [llength $ports]] \t]
      puts [format "  %-10s %-5s no timed path" $group $check]
      continue
    }
    set slack_ns [expr {$slack * 1e9}]
    puts $handle [join [list slack $group $check [format %.4f $slack_ns] [llength $ports] $count $from $to] \t]
    puts [format "  %-10s %-5s %8.1f ps over %d paths, %s to %s" $group $check [expr {$slack_ns * 1000}] $count $from $to]
  }
  dict set group_registers $group [port_registers $direction $ports]
}

# Measure the clock arrival at every register
# A register's arrival is midway between its early and its late rising clock edge.
step "clock arrival"
set arrival [dict create]
dict for {name clock} $clock_of {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
  set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
  dict set arrival $name [expr {($early + $late) / 2 * 1e9}]
}

# Write each clock's arrival over all its registers
foreach clock [lsort -unique [dict values $clock_of]] {
  set times {}
  dict for {name owner} $clock_of {
    if {$owner eq $clock} {
      lappend times [dict get $arrival $name]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set period [format %.4f [expr {[[lindex [get_clocks $clock] 0] period] * 1e9}]]
  puts $handle [join [list clock $clock $period [llength $times] [format %.4f $mean] \
    [format %.4f [tcl::mathfunc::min {*}$times]] [format %.4f [tcl::mathfunc::max {*}$times]]] \t]
  puts [format "  %-9s %5d registers, arrival %.1f to %.1f ps, mean %.1f ps" $clock [llength $times] \
    [expr {[tcl::mathfunc::min {*}$times] * 1000}] [expr {[tcl::mathfunc::max {*}$times] * 1000}] [expr {$mean * 1000}]]
}

# Write the arrival at each port register
set written 0
dict for {group names} $group_registers {
  foreach name $names {
    if {![dict exists $arrival $name]} {
      continue
    }
    puts $handle [join [list register $group [dict get $clock_of $name] $name [format %.4f [dict get $arrival $name]]] \t]
    incr written
  }
}
close $handle
puts "$written port registers written to $out"
step "done"
