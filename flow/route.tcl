set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
source flow/route_reports.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
set route_log [capture {
  global_route -congestion_report_file $run_dir/reports/route.congestion.rpt -verbose
}]
# Overflow is counted against the capacity left after the adjustment
set overflow ""
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
if {$overflow eq ""} {
  flow_fail "global route: no congestion report"
}
puts "global route: overflow on $overflow edges"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_hold -max_buffer_percent 100
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
route_timing_report global_route [list overflow_edges $overflow]

# DETAILED ROUTE
set detail_log [capture {
  detailed_route -output_drc $run_dir/reports/route.drc.rpt -verbose 1
}]
set router_violations [lindex [regexp -all -inline -line {Number of violations = (\d+)} $detail_log] end]
puts "detailed route: $router_violations violations"

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check can find
# nothing and no diodes are inserted.
set antenna_violations [check_antennas -report_file $run_dir/reports/route.antenna.rpt]
puts "antennas: $antenna_violations violations"
write_metrics route [list router_violations $router_violations antenna_violations $antenna_violations overflow_edges $overflow]

check_supplies
save_stage route
