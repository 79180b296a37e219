# Antenna repair after detailed routing

# Repair antennas and route again
# Each round places diodes and routes again, which reruns the router's first passes. Any antenna left
# after three rounds fails the stage.
proc repair_routed_antennas {route_args report} {
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    incr rounds
    step "antenna repair $rounds"
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[check_antennas -report_file $report]} {
    error "antenna violations remain after $rounds repair rounds"
  }
}
