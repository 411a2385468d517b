# Every failing endpoint of the flat design at one corner, with its
# startpoint, written as tab-separated lines for scripts/path_classes.py.
# Loads the same netlists, parasitics and constraints as flat_timing.tcl.
source flow/platform.tcl

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set side [dict get {slow max fast min} $corner]
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]

set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
  foreach library [cell_libraries $vt $kit_corner] {
    read_liberty $library
  }
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty [macro_liberty $master]
}
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file exists $netlist]} {
    error "endpoint slack: no netlist $netlist"
  }
  read_verilog $netlist
}
link_design pcl

set partitions {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in {pcl_search pcl_encoder}} {
    dict set partitions [get_full_name $cell] $master
  }
}
if {[lsort [dict keys $partitions]] ne {u_encoder u_search0 u_search1 u_search2 u_search3}} {
  error "endpoint slack: partition instances [dict keys $partitions]"
}
foreach {level file} $::env(FLAT_PARASITICS) {
  if {![file exists $file]} {
    error "endpoint slack: no parasitics $file"
  }
  if {$level eq "pcl"} {
    read_spef $file
  } else {
    dict for {instance master} $partitions {
      if {$master eq $level} {
        read_spef -path $instance $file
      }
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# One line per endpoint: slack (ps), startpoint, endpoint, start clock,
# end clock, and the instances on the path with their masters.
set paths [find_timing_paths -path_delay $side -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
set file [open $out w]
puts $file "# corner $corner, check $side, slack at most $limit, [llength $paths] endpoints"
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set sclock [get_property $path startpoint_clock]
  set eclock [get_property $path endpoint_clock]
  set sclock [expr {$sclock eq "" ? "-" : [get_name $sclock]}]
  set eclock [expr {$eclock eq "" ? "-" : [get_name $eclock]}]
  set masters {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref] && $ref ni $masters} {
      lappend masters $ref
    }
  }
  puts $file [join [list [format %.1f $slack] $start $end $sclock $eclock [join $masters ,]] \t]
}
close $file
puts "endpoint slack: [llength $paths] endpoints at the $corner corner written to $out"
