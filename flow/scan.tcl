# Barite-ME scan flops

source $::env(FLOW_DIR)/stage.tcl
load_stage floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set test_mode [$block findNet test_mode]

# Swap plain flops for scan flops
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under its own name. SI stays open until
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan flops: $swapped"

# Open inferred clock gates in test
# Yosys ties SE of the gates that it inferred low. The RTL's own gates already have SE on test_mode.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $test_mode} {
    $enable disconnect
    $enable connect $test_mode
    incr gates
  }
}
puts "clock gates moved to test_mode: $gates"

save_stage scan
