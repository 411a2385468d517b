source flow/platform.tcl

# SETTINGS
# CLOCK_DESIGN is views (the top's database, each partition by its timing
# view) or flat (every level's routed netlist and parasitics, linked).
# CLOCK_STAGE names an earlier database of the top for the views design.
set design $::env(CLOCK_DESIGN)
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set block_dir $::env(BLOCK_DIR)
set report_file $::env(CLOCK_REPORT)
set partitions {u_search0 pcl_search u_search1 pcl_search u_encoder pcl_encoder u_search2 pcl_search u_search3 pcl_search}
set view_corners {ss slow ff fast}
set faults 0

proc fault {message} {
  incr ::faults
  say "FAULT $message"
}

set out [open $report_file w]
proc say {line} {
  puts $line
  puts $::out $line
}

# LIBRARIES
define_corners {*}[dict keys $view_corners]
foreach {corner kit_corner} {ss SS ff FF} {
  foreach vt {R L SL} {
    foreach library [cell_libraries $vt $kit_corner] {
      read_liberty -corner $corner $library
    }
  }
  foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty -corner $corner [macro_liberty $master]
  }
  if {$design eq "views"} {
    foreach block {pcl_search pcl_encoder} {
      read_liberty -corner $corner $block_dir/$block/${block}_[dict get $view_corners $corner].lib
    }
  }
}

# DESIGN AND PARASITICS
# In the flat design each partition's parasitics go under its instance, and
# the top's extraction serves both corners.
if {$design eq "flat"} {
  foreach block {pcl_search pcl_encoder pcl} {
    read_verilog $block_dir/$block/final.v
  }
  link_design pcl
} else {
  read_db $block_dir/pcl/$stage.odb
}
set ::clock_tree_built 1
set scan_en_free 0
read_sdc constraints/pcl_func.sdc
set_propagated_clock [all_clocks]
# Before routing the top's wires are estimated from its placement.
if {$stage ne "final"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
foreach corner [expr {$stage eq "final" ? [dict keys $view_corners] : {}}] {
  read_spef -corner $corner $block_dir/pcl/final.spef
  if {$design eq "flat"} {
    foreach {instance block} $partitions {
      read_spef -corner $corner -path $instance $block_dir/$block/final_[dict get $view_corners $corner].spef
    }
  }
}

# LATENCY
# The clock's arrival at a register clock pin, midway between early and
# late. A partition in the views design is one pin, to which its view's
# clock tree delay is added, read from the view's table at the pin's slew.
proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc table_value {text kind slew} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(([^)]*)\) \{\s*values\("([^"]*)"\)}]
  if {![regexp $pattern $text -> template values]} {
    return ""
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index]} {
    return ""
  }
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc view_tree_delay {pin corner} {
  set block [dict get $::partitions [get_name [$pin instance]]]
  set file $::block_dir/$block/${block}_[dict get $::view_corners $corner].lib
  if {![dict exists $::view_text $file]} {
    dict set ::view_text $file [read_text $file]
  }
  set slew [get_property $pin slew_max]
  set delays {}
  foreach kind {min max} {
    set delay [table_value [dict get $::view_text $file] $kind $slew]
    if {$delay eq ""} {
      fault "$file has no $kind clock tree path"
      return 0.0
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}
set view_text {}

proc latency {pin corner {clock clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fault "no $clock arrival at [get_full_name $pin]"
    return 0.0
  }
  set delay [expr {($early + $late) / 2}]
  if {[is_partition_pin $pin]} {
    set delay [expr {$delay + [view_tree_delay $pin $corner]}]
  }
  return $delay
}

proc is_partition_pin {pin} {
  return [expr {$::design eq "views" && [dict exists $::partitions [get_name [$pin instance]]]}]
}

proc level_of {pin} {
  set name [get_full_name $pin]
  foreach instance [dict keys $::partitions] {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return pcl
}

# Register clock pins of clk, each a partition's clock pin in the views
# design, and the top's SRAMs and the scan links' lockup latches apart
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match fakeram* $cell]} {
      dict lappend sinks "[level_of $pin] SRAMs" $pin
    } elseif {[string match DLL* $cell] || [string match DHL* $cell]} {
      dict lappend sinks "[level_of $pin] latches" $pin
    } else {
      dict lappend sinks [level_of $pin] $pin
    }
  }
  foreach {instance block} $::partitions {
    if {$::design eq "views"} {
      dict set sinks $instance [get_pins $instance/clk]
    }
  }
  return $sinks
}

# Registers on one side of a hop: those that launch into the given pins, or
# those that capture from them, within one level
proc hop_registers {pins side level} {
  if {$::design eq "views" && [dict exists $::partitions $level]} {
    return [get_pins $level/clk]
  }
  set found {}
  if {$side eq "launch"} {
    foreach pin [get_fanin -to $pins -startpoints_only] {
      if {[get_property $pin is_register_clock] && [level_of $pin] eq $level} {
        dict set found [get_full_name $pin] $pin
      }
    }
  } else {
    foreach pin [get_fanout -from $pins -endpoints_only] {
      if {[level_of $pin] ne $level || [is_partition_pin $pin]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $found]
}

proc register_pins {pattern} {
  set found {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

proc spread {pins corner {clock clk}} {
  set values [lmap pin $pins {latency $pin $corner $clock}]
  if {![llength $values]} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# LEVELS
say "Clock clk, arrival at register clock pins midway between early and late, ps ($design design)"
say ""
set sinks [clock_sinks]
set level_means {}
set all_levels {}
foreach corner [dict keys $view_corners] {
  say [format "%-16s %-8s %8s %8s %8s %8s %8s" level corner registers min mean max spread]
  set all {}
  foreach level [concat pcl [dict keys $partitions] {{pcl SRAMs}} [expr {[dict exists $sinks {pcl latches}] ? {{pcl latches}} : {}}]] {
    if {![dict exists $sinks $level]} {
      fault "no clk sinks in $level"
      continue
    }
    lassign [spread [dict get $sinks $level] $corner] count low mean high
    say [format "%-16s %-8s %8d %8.1f %8.1f %8.1f %8.1f" $level $corner $count $low $mean $high [expr {$high - $low}]]
    dict set level_means $level $corner $mean
    if {$level ni {"pcl SRAMs" "pcl latches"}} {
      lappend all $low $high
    }
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  say [format "%-16s %-8s %8s %8.1f %8s %8.1f %8.1f" "all levels" $corner "" $low "" $high [expr {$high - $low}]]
  dict set all_levels $corner [list $low $high]
  say ""
}

# PORT REGISTERS
# The top's own registers on port paths, against their mean, as the port
# budgets count from it
proc port_registers {clock} {
  set found {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    if {[level_of $pin] eq "pcl" && ![is_partition_pin $pin]} {
      foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_register_clock] && [level_of $pin] eq "pcl"} {
      dict set found [get_full_name $pin] $pin
    }
  }
  set own {}
  foreach pin [dict values $found] {
    if {[string match SDFH* [get_property [$pin instance] ref_name]] && $pin in [all_registers -clock $clock -clock_pins]} {
      lappend own $pin
    }
  }
  return $own
}

set port_means {}
say [format "%-16s %-8s %8s %8s %8s %8s %12s  %s" "port registers" corner registers min mean max "off mean" farthest]
foreach clock {clk hclk} {
  set pins [port_registers $clock]
  foreach corner [dict keys $view_corners] {
    lassign [spread $pins $corner $clock] count low mean high
    set farthest ""
    set distance -1.0
    foreach pin $pins {
      set off [expr {abs([latency $pin $corner $clock] - $mean)}]
      if {$off > $distance} {
        set distance $off
        set farthest [get_full_name [$pin instance]]
      }
    }
    say [format "%-16s %-8s %8d %8.1f %8.1f %8.1f %12.1f  %s" $clock $corner $count $low $mean $high $distance $farthest]
    if {$clock eq "clk"} {
      dict set port_means $corner $mean
    }
  }
}
say ""

# PARTITIONS AGAINST THE PORT REGISTERS
# Each placement's register mean less the top's clk port registers' mean,
# and the spread of all levels' registers
say [format "%-16s %-8s %8s %8s %8s %8s" partition corner mean "port mean" offset spread]
foreach corner [dict keys $view_corners] {
  if {![dict exists $port_means $corner]} {
    fault "no clk port registers at $corner"
    continue
  }
  set port_mean [dict get $port_means $corner]
  foreach instance [dict keys $partitions] {
    if {![dict exists $level_means $instance $corner]} {
      fault "no register mean of $instance at $corner"
      continue
    }
    set mean [dict get $level_means $instance $corner]
    say [format "%-16s %-8s %8.1f %8.1f %+8.1f" $instance $corner $mean $port_mean [expr {$mean - $port_mean}]]
  }
  lassign [dict get $all_levels $corner] low high
  say [format "%-16s %-8s %8s %8s %8s %8.1f" "all levels" $corner "" "" "" [expr {$high - $low}]]
}
say ""

# BAND HOPS
# Launch and capture registers on either side of each hop. Skew is the
# capture side's mean arrival less the launch side's; the widest pair is
# the latest capture against the earliest launch.
set hops {}
lappend hops "labels to the band stages" [get_pins u_encoder/label_*] u_encoder [get_pins u_encoder/label_*] pcl
foreach instance {u_search0 u_search1 u_search2 u_search3} {
  lappend hops "band stage to $instance" [get_pins $instance/label_*] pcl [get_pins $instance/label_*] $instance
}
lappend hops "band stage to top tree" {} {u_label_east.*} {} {u_top_tree.*_e11*}
foreach instance {u_search0 u_search1 u_search2 u_search3} {
  lappend hops "matches from $instance" [get_pins $instance/match_*] $instance [get_pins $instance/match_*] pcl
}
lappend hops "write bus command to stage 1" {} {u_write_path.command_*} {} {u_write_path.bus_stage1_*}
lappend hops "write bus stage 1 to 2" {} {u_write_path.bus_stage1_*} {} {u_write_path.bus_stage2_*}
lappend hops "write bus stage 2 to 3" {} {u_write_path.bus_stage2_*} {} {u_write_path.*bus_stage3_*}
lappend hops "write bus stage 3 to 4" {} {u_write_path.*bus_stage3_search_*} {} {u_write_path.*bus_stage4_*}
foreach instance {u_search0 u_search1 u_encoder u_search2 u_search3} {
  lappend hops "write bus to $instance" [get_pins $instance/wr_*] pcl [get_pins $instance/wr_*] $instance
}

foreach corner [dict keys $view_corners] {
  say [format "%-30s %-6s %18s %18s %8s %8s" hop corner "launch n/min/max" "capture n/min/max" skew widest]
  foreach {name launch_pins launch_level capture_pins capture_level} $hops {
    if {[llength $launch_pins]} {
      set launch [hop_registers $launch_pins launch $launch_level]
      set capture [hop_registers $capture_pins capture $capture_level]
    } else {
      set launch [register_pins $launch_level]
      set capture [register_pins $capture_level]
    }
    set from [spread $launch $corner]
    set to [spread $capture $corner]
    if {![llength $from] || ![llength $to]} {
      fault "hop '$name' has no registers on one side"
      continue
    }
    lassign $from launch_count launch_low launch_mean launch_high
    lassign $to capture_count capture_low capture_mean capture_high
    say [format "%-30s %-6s %5d %5.0f %6.0f %5d %5.0f %6.0f %8.1f %8.1f" $name $corner \
      $launch_count $launch_low $launch_high $capture_count $capture_low $capture_high \
      [expr {$capture_mean - $launch_mean}] [expr {$capture_high - $launch_low}]]
  }
  say ""
}

close $out
if {$faults} {
  puts "clock report: $faults faults"
  exit 1
}
