source flow/platform.tcl

set block_dir $::env(BLOCK_DIR)
set partitions {u_search0 pcl_search u_search1 pcl_search u_encoder pcl_encoder u_search2 pcl_search u_search3 pcl_search}

# LIBRARIES
# Typical corner, as the sign-off's power check takes by default
foreach vt {R L SL} {
  foreach library [cell_libraries $vt TT] {
    read_liberty $library
  }
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty [macro_liberty $master]
}

# DESIGN AND PARASITICS
# Every level's routed netlist, each partition's typical extraction under
# each of its instances
foreach block {pcl_search pcl_encoder pcl} {
  read_verilog $block_dir/$block/final.v
}
link_design pcl
set ::clock_tree_built 1
set scan_en_free 0
read_sdc constraints/pcl_func.sdc
set_propagated_clock [all_clocks]
read_spef $block_dir/pcl/final_typical.spef
foreach {instance block} $partitions {
  read_spef -path $instance $block_dir/$block/final_typical.spef
}

# ACTIVITY
# The workload's window from the simulator's activity file, on the same
# netlists: each net's toggles and time high, given to every pin on the net.
# Names are matched without their escapes, since the file escapes a bus bit
# and a bracket of an escaped name alike.
proc plain {name} {
  return [string map {\\ ""} $name]
}
set nets {}
foreach net [get_nets -hierarchical *] {
  dict set nets [plain [get_full_name $net]] $net
}
set handle [open $::env(POWER_ACTIVITY)]
set text [read $handle]
close $handle
set period [get_property [get_clocks clk] period]
lassign $::env(POWER_WINDOW_PS) window_start window_end
if {![regexp {\(TIMESCALE 1 ps\)} $text] || ![regexp {\(DURATION ([0-9]+)\)} $text -> duration]
    || abs($duration - ($window_end - $window_start)) > $period} {
  puts "FAULT power split: $::env(POWER_ACTIVITY) does not span the window $window_start to $window_end ps"
  exit 1
}
set cycles [expr {double($duration) / $period}]
set scopes {}
set annotated 0
set unmatched 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq ")"} {
    set scopes [lrange $scopes 0 end-1]
    continue
  }
  if {[regexp {^\(([^ (]+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} $line -> name low high unknown toggles]} {
    # pcl_tb, dut, then at most a partition: other scopes are the SRAM models
    set path [lmap scope $scopes {expr {[string match "INSTANCE *" $scope] ? [plain [lindex $scope 1]] : [continue]}}]
    set scope [lrange $path 2 end]
    if {[lindex $path 1] ne "dut" || [llength $scope] > 1 || ([llength $scope] && ![dict exists $partitions $scope])} {
      continue
    }
    set full [join [concat $scope [list [plain $name]]] /]
    if {![dict exists $nets $full]} {
      if {[incr unmatched] <= 5} {
        puts "power split: $full of the activity file is not in the design"
      }
      continue
    }
    set pins [get_pins -quiet -of_objects [dict get $nets $full] -filter "is_hierarchical == false"]
    if {[llength $pins]} {
      set_power_activity -pins $pins -activity [expr {$toggles / $cycles}] -duty [expr {double($high) / $duration}] -clock clk
      incr annotated
    }
    continue
  }
  if {[regexp {^\((\S+)\s*(\S*)$} $line -> keyword name]} {
    lappend scopes [list $keyword $name]
  }
}
puts "power split: $annotated of [dict size $nets] nets given activity, $unmatched names of the file not in the design"
if {$annotated < 0.95 * [dict size $nets]} {
  puts "FAULT power split: under 95% of the nets have activity"
  exit 1
}

# INSTANCES
# Each cell's total power in W and its kind: macros, the clock network
# (clock gates, tree buffers and inverters: any cell whose output carries a
# clock), registers, and other logic
set out [open $::env(POWER_INSTANCES) w]
set counts {}
foreach inst [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set cell [get_property $inst ref_name]
  if {[string match FILLER* $cell] || [string match TAPCELL* $cell] || [string match DECAP* $cell]} {
    continue
  }
  if {[string match fakeram* $cell]} {
    set kind macros
  } else {
    set kind ""
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        set kind "clock network"
        break
      }
    }
    if {$kind eq ""} {
      set kind [expr {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell] ? "registers" : "other logic"}]
    }
  }
  lassign [sta::instance_power $inst [sta::cmd_corner]] internal switching leakage total
  puts $out "instance [get_full_name $inst] [string map {" " _} $kind] $total"
  dict incr counts $kind
}
close $out
dict for {kind count} $counts {
  puts "power split: $count cells of $kind"
}
report_power
