# Barite-ME layout check procedures

# Read the flow settings
proc read_settings {config} {
  set settings [dict create]
  set handle [open $config]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  return $settings
}

set passed 0
set failed 0
proc verdict {ok what {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts [expr {$detail eq "" ? "PASS $what" : "PASS $what ($detail)"}]
  } else {
    incr failed
    puts "FAIL $what: $detail"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}
