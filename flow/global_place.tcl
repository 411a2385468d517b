set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement

# BUFFERING
# Slew and load repair also builds the buffer tree of scan_en, whose loads
# are every scan flop and clock gate.
repair_design -slew_margin 10 -cap_margin 10
stitch_scan_chains $scan_chains

# SPARE CELLS
insert_spares $spare_clusters $spare_mix

# LEGALIZATION
detailed_placement
if {[catch {check_placement -verbose -report_file_name $run_dir/reports/global_place.placement.rpt} message]} {
  flow_fail "placement: $message"
}
check_macros
check_supplies
report_setup_checks
placement_report
save_stage global_place
