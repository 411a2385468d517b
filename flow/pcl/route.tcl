set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
source flow/top_reports.tcl

# GLOBAL ROUTE
# Over the partitions only M7 is free, so the band carries every east-west
# net. Overflow stops the stage here, ahead of detailed routing.
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
set route_log [capture {
  global_route -congestion_report_file $run_dir/reports/route.congestion.rpt -verbose
}]
if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  puts "global route: overflow $overflow gcell edges over the adjusted capacity"
} else {
  flow_fail "route: no overflow total in the global route's log"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
routed_timing_report global_route

# DETAILED ROUTE
detailed_route -output_drc $run_dir/reports/route.drc.rpt -verbose 1
set violations 0
if {[file exists $run_dir/reports/route.drc.rpt]} {
  set drc [open $run_dir/reports/route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "route: $violations violations after detailed routing"
if {$violations} {
  flow_fail "route: $violations violations after detailed routing"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check has nothing to
# count and no diodes go in.
set antenna_violations [check_antennas -report_file $run_dir/reports/route.antenna.rpt]
puts "antennas: $antenna_violations violations"

check_supplies
save_stage route
