set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

proc clock_report {} {
  set report $::run_dir/reports/$::stage
  report_clock_skew -setup -digits 1 > $report.skew.rpt
  report_clock_skew -hold -digits 1 >> $report.skew.rpt
  report_clock_latency -digits 1 > $report.latency.rpt
  report_clock_properties >> $report.latency.rpt
}

# CLOCK TREE
# Clock wires are priced on M5, where the trunk is routed, and skew is
# bounded so that the builder does not spend it on data paths.
set_wire_rc -clock -layer M5
source $::env(PNR_HOOKS)
# Spare flip-flops are freed for the builder, which balances them with the
# registers, and kept again once the tree stands.
free_spare_flops
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[clock_tree_bounds $clock_max_skew $clock_max_slew]
hold_spares
set_propagated_clock [all_clocks]

# PORT BUDGETS
# Budgets count from the mean arrival at the registers once the tree stands,
# so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file

# FIRST SETUP REPAIR
# The SRAM windows are taken after one setup repair, because the tree
# builder leaves the paths into the SRAMs well short of what repair reaches.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# SRAM CLOCKS
# Each SRAM is clocked ahead of the registers that it exchanges data with,
# by a lead chosen from its own path slacks. Placement estimates put the
# SRAM leads of release 2.0 up to 15 ps away from the routed ones at FF, so
# the windows and the delays are measured on global routes.
source flow/macro_clock.tcl
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
set plans {}
foreach macro [sram_cells] {
  lappend plans $macro [sram_clock_plan $macro]
}
foreach pass {first second} {
  foreach {macro plan} $plans {
    climb_sram_clock $macro $plan
  }
}
foreach {macro plan} $plans {
  delay_sram_clock $macro $plan
}
update_estimates
foreach {macro plan} $plans {
  keep_sram_clock $macro $plan
}
global_route -end_incremental
global_connect

source flow/scan_order.tcl
order_chains_by_leaf $run_dir/scan_chains_placed.txt $run_dir/scan_chains.txt

# REPAIR
# Hold is repaired at both corners with a margin for the top's flat timing.
# Every SRAM input needs about 50 ps of hold, so the kit's delay cells are
# freed for it and the buffer count is not capped.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_hold -max_buffer_percent 100
detailed_placement
if {[catch {check_placement -verbose -report_file_name $run_dir/reports/clock.placement.rpt} message]} {
  flow_fail "placement: $message"
}
check_macros
check_supplies
clock_report
placement_report
save_stage clock
