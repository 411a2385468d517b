set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
source flow/route_reports.tcl
source flow/eco_hold.tcl
source flow/eco_setup.tcl
set_propagated_clock [all_clocks]

# ROUTED PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/eco_route.spef
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $run_dir/eco_route.spef
}

# ECO EDITS
# Hold is repaired on estimates before routing, so some chains keep more
# hold than the flow's margin once routed. Their surplus buffers go first.
# Then each buffer on the hold path of a register under the setup target
# may take a cell of its family and of another threshold, since hold cells
# of regular threshold take about three times their FF delay at SS.
global_route -start_incremental
set removed [surplus_hold_buffers Inf $hold_margin]
puts "eco: [llength $removed] hold buffers out"
set nets {}
foreach name $removed {
  dict set nets [[[[block] findInst $name] findITerm A] getNet] getName] 1
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
set resized [resize_hold_chains $eco_setup_target $hold_margin]
puts "eco: [dict size $resized] hold chain cells resized"
dict for {inst master} $resized {
  foreach iterm [[[block] findInst $inst] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
}
if {[dict size $nets]} {
  # Each net that an edit touched is routed again from scratch
  foreach name [dict keys $nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  global_route -end_incremental
  set detail_log [capture {
    detailed_route -output_drc $run_dir/reports/eco.drc.rpt -verbose 1
  }]
  set violations [lindex [regexp -all -inline -line {Number of violations = (\d+)} $detail_log] end]
  puts "eco: $violations violations after detailed routing"
  if {$violations eq "" || $violations} {
    flow_fail "eco: [expr {$violations eq {} ? {no violation count} : $violations}] violations after detailed routing"
  }
} else {
  global_route -end_incremental
}

# ROUTED TIMING AFTER THE EDITS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/eco.spef
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $run_dir/eco.spef
}
route_timing_report eco

check_supplies
save_stage eco
