# PARTITION GRID
# M1 and M2 rails on the rows, M5 and M6 straps over the whole core, and the
# M6 straps as the supply pins that the top meets from M7. The macros' M4
# supply pins are met by the M5 straps that cross them.
proc partition_grid {{m5_pitch 2.88} {m6_pitch 5.4}} {
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $::macro_keepout
  add_pdn_connect -grid macros -layers {M4 M5}

  pdngen
}

# Every supply net in one piece; before placement only the grid and the
# placed macros and taps are judged.
proc check_supplies {args} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args -error_file $::run_dir/reports/$::stage.$net.grid.rpt} message]} {
      flow_fail "grid: $net: $message"
    }
  }
  set floating 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    flow_fail "grid: $floating supply pins on no net"
  }
}
