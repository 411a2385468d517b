source flow/platform.tcl

set block_dir $::env(BLOCK_DIR)
set view_dir $::env(VIEW_DIR)
set view_corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS fast FF typical TT} $view_corner]
file mkdir $view_dir

# LIBRARIES
# One corner a session, since with several loaded the views take the slow
# clock-to-output. Standard cells first, since the first library read sets
# the time unit. The partitions enter by their own timing views of the
# same corner, which the routed database links as blocks.
foreach vt {R L SL} {
  foreach library [cell_libraries $vt $kit_corner] {
    read_liberty $library
  }
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty [macro_liberty $master]
}
foreach block {pcl_search pcl_encoder} {
  read_liberty $block_dir/$block/${block}_$view_corner.lib
}
read_db $block_dir/pcl/final.odb

# CONSTRAINTS
# The functional SDC without its input drivers, which the chip's timing
# would otherwise count into every arc a second time. The tree is built, so
# port budgets count from the mean clock arrival at the registers.
set sdc_file $view_dir/view_pcl_func_$view_corner.sdc
set in [open constraints/pcl_func.sdc]
set out [open $sdc_file w]
foreach line [split [read $in] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $out $line
  }
}
close $in
close $out
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules, yet the files of two sessions
# differ in a few coupling values, so every corner that sign-off reads gets
# the file its own view was written from.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/final_$view_corner.spef
read_spef $view_dir/final_$view_corner.spef

# TIMING VIEW
write_timing_model -library_name pcl_$view_corner $view_dir/pcl_$view_corner.lib
file mkdir $view_dir/reports
report_checks -path_delay max -group_path_count 5 -digits 1 > $view_dir/reports/top_views_$view_corner.setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $view_dir/reports/top_views_$view_corner.hold_paths.rpt
puts [format "top views %s: setup %s ps, hold %s ps" $view_corner \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
