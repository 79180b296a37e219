# Stage databases

set ::stage_start [clock seconds]

proc step {name} {
  puts [format "-- %4d s: %s" [expr {[clock seconds] - $::stage_start}] $name]
}

proc load_stage {stage} {
  source $::env(PLATFORM_TCL)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(FLOW_BUILD)/$stage/barite_me.odb
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
}

proc save_stage {stage} {
  file mkdir $::env(FLOW_BUILD)/$stage
  write_db $::env(FLOW_BUILD)/$stage/barite_me.odb
  puts "saved $::env(FLOW_BUILD)/$stage/barite_me.odb"
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}
