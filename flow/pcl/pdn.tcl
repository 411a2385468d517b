connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP GRID
# The top's own regions get the partition-style grid below M7. M7 runs north
# and south over everything, and the M8 and M9 mesh over the whole strip is
# fed from bumps on M9. Vias above M6 get a wider cut pitch, because the
# default arrays break the kit's via spacing (V6 at 45 nm, V8 at 57 nm).
define_pdn_grid -name strip -voltage_domains CORE -pins M9
add_pdn_stripe -grid strip -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 0.3
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The key rows in the north margin fall between two M6 straps of that pitch,
# so one narrower pair runs along the margin, clear of the encoder's edge.
# The offset places the first (VSS) strap's centre 0.234 um above it.
lassign [core_box] core_left core_bottom core_right core_top
add_pdn_stripe -grid strip -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 \
  -offset [expr {$core_top - $core_bottom - 0.576}] -number_of_straps 1
add_pdn_stripe -grid strip -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# The sign-off solver hands a partition's whole current to the centres of
# its M6 pins, so M8 carries it across from the M9 straps in pairs of the
# layer's largest width, 1.0 um apart as wide metal must be.
add_pdn_stripe -grid strip -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid strip -layer M9 -width 3.2 -spacing 2.0 -pitch 43.2 -offset 8.0
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid strip -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The strip's M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partitions -macro -instances {^u_(search[0-3]|encoder)$} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACROS
define_pdn_grid -name srams -macro -cells {^fakeram} -voltage_domains CORE -halo $macro_keepout
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# KEY PIN COLUMNS
# An M5 stub of the margin's grid right above one of the encoder's key pins
# leaves the router no way into the pin, so those stubs go with their vias.
# The rails keep the stubs between the pins.
set encoder [[block] findInst u_encoder]
set encoder_box [$encoder getBBox]
set units [[block] getDbUnitsPerMicron]
set clearance [expr {round(0.1 * $units)}]
set key_columns {}
foreach iterm [$encoder getITerms] {
  if {[string match key_* [[$iterm getMTerm] getName]]} {
    set box [$iterm getBBox]
    lappend key_columns [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
  }
}
set cleared 0
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < [$encoder_box yMax] - $clearance || [$box dx] > $units
          || [$box xMin] < [$encoder_box xMin] || [$box xMax] > [$encoder_box xMax]} {
        continue
      }
      foreach column $key_columns {
        lassign $column left right
        if {[$box xMax] > $left && [$box xMin] < $right} {
          odb::dbSBox_destroy $box
          incr cleared
          break
        }
      }
    }
  }
}
puts "key pins: $cleared grid shapes cleared above [llength $key_columns] encoder key pins"
check_supplies -floorplanning
save_stage pdn
