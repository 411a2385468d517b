source flow/platform.tcl

set block_dir $::env(BLOCK_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set sdc_out $::env(SDC_OUT)
file mkdir [file dirname $sdc_out]

# LIBRARIES
# Slow and fast in one session, so that the register picked as each port's
# reference lies near the mean clock arrival at both corners.
set corners {ss {SS slow} ff {FF fast}}
define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
  lassign $names kit_corner view_corner
  foreach vt {R L SL} {
    foreach library [cell_libraries $vt $kit_corner] {
      read_liberty -corner $corner $library
    }
  }
  foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty -corner $corner [macro_liberty $master]
  }
  if {$level eq "pcl"} {
    foreach block {pcl_search pcl_encoder} {
      read_liberty -corner $corner $block_dir/$block/${block}_$view_corner.lib
    }
  }
}

# ROUTED DESIGN
read_db $block_dir/$level/final.odb
dict for {corner names} $corners {
  set view_corner [lindex $names 1]
  set spef $block_dir/$level/final_$view_corner.spef
  if {![file exists $spef]} {
    error "write_sdc: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The project's SDC as sign-off reads it: the tree is built, so each port
# budget counts from a register at the mean clock arrival, and the mode
# holds scan_en by case analysis.
set ::clock_tree_built 1
set sdc_in [expr {[info exists ::env(SDC_IN)] ? $::env(SDC_IN) : "constraints/${level}_$mode.sdc"}]
read_sdc $sdc_in
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $sdc_out

# The driving cells are written with the slow library's name, which no
# other corner has. Without it, each corner finds its own BUFx4.
set file [open $sdc_out]
set text [read $file]
close $file
set count [regsub -all {(set_driving_cell) -library \S+ } $text {\1 } text]
set file [open $sdc_out w]
puts $file "# Written by flow/write_sdc.tcl from $sdc_in on the routed $level, mode $mode"
puts -nonewline $file $text
close $file
puts "write_sdc: library names taken off $count driving cells"
puts [format "write_sdc %s %s: %s, setup %s ps, hold %s ps" $level $mode $sdc_out \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
