source flow/platform.tcl
source flow/strip.tcl
source flow/common.tcl
source flow/pdn.tcl

read_db $::env(TRIAL_DB)

# OLD GRID
foreach name {VDD VSS} {
  set net [[block] findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# NEW GRID
partition_grid $::env(TRIAL_M5_PITCH) $::env(TRIAL_M6_PITCH)
check_supplies

foreach name {VDD VSS} {
  set net [[block] findNet $name]
  set pins 0
  foreach port [$net getBTerms] {
    incr pins [llength [$port getBPins]]
  }
  puts "grid trial: $name has [llength [$net getSWires]] wires and $pins pins"
}

# The new straps may cross the routed signal wires, so this DEF serves a
# static IR run alone, never routing or timing.
write_db $::env(TRIAL_OUT).odb
write_def $::env(TRIAL_OUT).def
finish_stage
