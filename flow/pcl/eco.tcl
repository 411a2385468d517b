set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
source flow/top_reports.tcl
source flow/eco_hold.tcl

# ROUTED PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/eco_route.spef
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $run_dir/eco_route.spef
}

# ECO EDITS
# The clock stage repairs hold on placement estimates, which put the skew
# between the top's gated subtrees up to about 60 ps away from the routed
# figure, so some chains keep far more hold than the margin once routed.
# Every register's surplus buffers go, not only those of setup misses.
# The registers behind the partitions' outputs keep the route stage's wider
# margin, which holds the partitions' -min budgets.
set partition_ends {}
foreach pin [get_fanout -from [get_pins u_search*/match_*] -endpoints_only] {
  dict set partition_ends [get_full_name $pin] $port_hold_margin
}
foreach pin [get_fanout -from [get_pins u_encoder/label_*] -endpoints_only] {
  dict set partition_ends [get_full_name $pin] $label_hold_margin
}
set removed [surplus_hold_buffers Inf $hold_margin $partition_ends]
puts "eco: [llength $removed] hold buffers out"
if {[llength $removed]} {
  set joined {}
  foreach name $removed {
    lappend joined [[[[block] findInst $name] findITerm A] getNet] getName]
  }
  global_route -start_incremental
  remove_buffers {*}$removed
  # Each net that a buffer joined is routed again from scratch
  foreach name [lsort -unique $joined] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $run_dir/reports/eco.drc.rpt -verbose 1
  set violations 0
  if {[file exists $run_dir/reports/eco.drc.rpt]} {
    set drc [open $run_dir/reports/eco.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  puts "eco: $violations violations after detailed routing"
  if {$violations} {
    flow_fail "eco: $violations violations after detailed routing"
  }
}

# ROUTED TIMING AFTER THE EDITS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/eco.spef
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $run_dir/eco.spef
}
routed_timing_report eco

check_supplies
save_stage eco
