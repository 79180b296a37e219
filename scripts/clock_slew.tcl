# Barite-ME clock pin slews
# Reports the slowest clock pin slews of registers, clock gates and macros of a database with a clock tree
# (CLOCK_SLEW_DB) at one corner (CLOCK_SLEW_CORNER, TC or WC), on wires estimated from placement. It only
# reports: the sign-off's electrical check holds the slew limit.

source $::env(PLATFORM_TCL)
set corner $::env(CLOCK_SLEW_CORNER)
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CLOCK_SLEW_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set pins [get_pins -of_objects [all_registers] -filter "is_register_clock"]
set count [llength $pins]
if {$count == 0} {
  error "no register clock pins found in $::env(CLOCK_SLEW_DB)"
}
set slews {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew for [get_full_name $pin]: '$slew'"
  }
  lappend slews [list $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts [format "%s: %d clock pins, slowest slews (ps):" $corner $count]
foreach entry [lrange $slews 0 9] {
  puts [format "  %6.1f  %s" [lindex $entry 0] [lindex $entry 1]]
}
