set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
source flow/top_reports.tcl

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off before the tree is
# built and hung on the nearest register leaf afterwards. The partitions
# stay on the tree, which balances their clock pins against the latency that
# their timing views give.
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins [list $iterm [$iterm getNet]]
    }
  }
  return $pins
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# Nets of the built tree that clock registers, walked down through the
# tree's buffers from the net that the tree replaced
proc register_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register_clock $iterm]} {
        set clocks_registers 1
      } elseif {[regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$clocks_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [box_centre [[$iterm getInst] getBBox]]
    }
  }
  return {}
}

set sram_pins [sram_clock_pins]
foreach pair $sram_pins {
  [lindex $pair 0] disconnect
}

# CLOCK TREE
# clk enters at the band on the west edge, and the builder buffers it along
# the band to the middle of its sinks, from where one balanced tree reaches
# the partitions, the top column and the band flops. hclk gets a small tree
# of its own in the control column. Clock wires are priced on M5. Spare
# flip-flops are freed for the builder and kept again once the tree stands.
set_wire_rc -clock -layer M5
free_spare_flops
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
hold_spares
set_propagated_clock [all_clocks]

# Each SRAM clock pin gets a buffer of its own beside the pin, in parallel
# with the leaf buffer nearest to it, so that the SRAM's pin and its wire
# load no register leaf, whose far registers would see a slow edge.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set dbu [[block] getDbUnitsPerMicron]
foreach pair $sram_pins {
  lassign $pair iterm root
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set best {}
  set best_distance Inf
  foreach leaf [register_leaf_nets $root] {
    set driver [net_driver_centre $leaf]
    if {$driver eq {}} {
      continue
    }
    set span [expr {abs([lindex $driver 0] - $pin_x) + abs([lindex $driver 1] - $pin_y)}]
    if {$span < $best_distance} {
      set best $leaf
      set best_distance $span
    }
  }
  set driver [expr {$best eq {} ? "" : [net_driver_iterm $best]}]
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
    flow_fail "clock: no register leaf for [[$iterm getInst] getName]"
    $iterm connect $root
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set macro [[$iterm getInst] getName]
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $macro _]"
  set buffer [odb::dbInst_create [block] $sram_buffer_master $name]
  set net [odb::dbNet_create [block] "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [box_centre [[$iterm getInst] getBBox]] macro_x
  set x [expr {$pin_x < $macro_x ? $pin_x - $sram_clock_offset : $pin_x + $sram_clock_offset}]
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($pin_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s/clk beside %s, on %s" $macro [[$driver getInst] getName] [$parent getName]]
}
global_connect

# CLOCK ESTIMATE
# The kit's signal RC prices the strip's long clock wires about 10% slow
# against extraction of the routed top, and the paths to the partitions'
# pins, further out on the tree, by up to 25%. While the tree is tuned,
# wires are therefore priced with the RC of M7, which carries the trunk and
# came within 6 ps of extraction at every partition pin of the release 2.0
# top. The kit's RC returns for repair.
set_wire_rc -signal -layer M7
estimate_parasitics -placement

# ARRIVALS
proc mid_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    flow_fail "clock: no clk arrival at [get_full_name $pin]"
    return 0.0
  }
  return [expr {($early + $late) / 2}]
}

proc top_register_mean {corner} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match SDFH* [get_property [$pin instance] ref_name]]} {
      lappend arrivals [mid_arrival $pin $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Clock buffers left with no load go, and so do their nets.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# PORT REGISTERS
# Port budgets count from the mean arrival at the top's registers, and the
# registers on port paths must stay close to it. One that the tree left
# further off moves to the nearby register leaf whose registers come
# closest to the mean, unless the longer wire to it would take the clock
# pin's slew past the limit.
proc port_registers {} {
  set found {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    dict set found [get_full_name [$pin instance]] [$pin instance]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set found [get_full_name [$pin instance]] [$pin instance]
  }
  set registers {}
  foreach cell [dict values $found] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
      if {$clock_pin in [all_registers -clock clk -clock_pins]} {
        lappend registers $clock_pin
      }
    }
  }
  return $registers
}

# Leaf nets of clk near a point, each with the mean arrival of its
# registers; a leaf takes at most a few moved registers.
proc leaves_near {x y reach corner} {
  set leaves {}
  foreach leaf [register_leaf_nets [[block] findNet clk]] {
    if {[dict exists $::leaf_moves [$leaf getName]] && [dict get $::leaf_moves [$leaf getName]] >= $::port_register_moves} {
      continue
    }
    set driver [net_driver_centre $leaf]
    if {$driver eq {} || abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y) > $reach} {
      continue
    }
    set arrivals {}
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal] && [is_register_clock $iterm]} {
        lappend arrivals [mid_arrival [get_pins [get_full_name [$iterm getInst]]/[[$iterm getMTerm] getName]] $corner]
      }
    }
    if {[llength $arrivals]} {
      lappend leaves [list $leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
  }
  return $leaves
}

# Worst clock slew over the registers of one leaf net
proc leaf_slew {leaf} {
  set worst 0.0
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal] && [is_register_clock $iterm]} {
      set pin [get_pins [get_full_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set mean [top_register_mean ss]
set leaf_moves {}
foreach pin [port_registers] {
  set offset [expr {[mid_arrival $pin ss] - $mean}]
  if {abs($offset) <= $port_register_skew} {
    continue
  }
  set inst [[block] findInst [get_full_name [$pin instance]]]
  set iterm [$inst findITerm CLK]
  set home [$iterm getNet]
  lassign [box_centre [$inst getBBox]] x y
  set candidates {}
  foreach entry [leaves_near $x $y $port_register_reach ss] {
    lassign $entry leaf arrival
    if {abs($arrival - $mean) < abs($offset)} {
      lappend candidates [list $leaf [expr {abs($arrival - $mean)}]]
    }
  }
  set moved_to $home
  foreach entry [lsort -real -index 1 $candidates] {
    set leaf [lindex $entry 0]
    $iterm disconnect
    $iterm connect $leaf
    estimate_parasitics -placement
    if {[leaf_slew $leaf] <= $port_register_slew} {
      set moved_to $leaf
      dict incr leaf_moves [$leaf getName]
      break
    }
    $iterm disconnect
    $iterm connect $home
    estimate_parasitics -placement
  }
  puts [format "clock: port register %s %+.1f ps from the mean at SS, now %+.1f ps on %s, %.1f ps slew" \
    [$inst getName] $offset [expr {[mid_arrival $pin ss] - $mean}] [$moved_to getName] [get_property $pin slew_max]]
}

# PARTITION CLOCK PINS
# The builder balances each partition by its view's latest clock tree path,
# an SRAM's clock pin, not by its registers. Each partition's pin is hung
# again once the tree stands, so that its registers' mean, the pin's
# arrival plus the inner latency measured in the partition's own routed
# database, comes to a goal offset from the mean of the top's port
# registers at SS and FF. The pin climbs the tree while that brings it
# nearer the goal, and delay buffers beside the pin then take it the rest
# of the way, each of the strength that lands nearest.
proc port_register_mean {corner} {
  set arrivals [lmap pin [port_registers] {mid_arrival $pin $corner}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc register_offsets {pin internal correction} {
  lmap corner {ss ff} {
    expr {[mid_arrival $pin $corner] + [dict get $internal $corner] + [dict get $correction $corner] \
      - [dict get $::port_means $corner]}
  }
}

proc goal_error {pin internal correction goal} {
  set error 0.0
  foreach offset [register_offsets $pin $internal $correction] corner {ss ff} {
    set error [expr {max($error, abs($offset - [dict get $goal $corner]))}]
  }
  return $error
}

# The estimate still misses the routed arrivals by up to 20 ps, more at SS
# than at FF, so each partition's offset carries the difference measured on
# the last routed layout (make clock-correction).
set clock_correction {}
set handle [open flow/pcl/clock_correction.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^(u_\w+)\s+ss\s+(\S+)\s+ff\s+(\S+)} $line -> instance ss ff]} {
    dict set clock_correction $instance [list ss $ss ff $ff]
  }
}
close $handle
foreach corner {ss ff} {
  dict set port_means $corner [port_register_mean $corner]
}
set delay_masters [lmap name $clock_delay_buffers {[ord::get_db] findMaster $name}]
foreach {instance block} $partition_instances {
  set file $run_dir/${block}_latency.txt
  if {![file exists $file]} {
    flow_fail "clock: no register latency of $block in $file"
    continue
  }
  set handle [open $file]
  set internal [read $handle]
  close $handle
  set goal [dict get $clock_goal $instance]
  set correction [dict get $clock_correction $instance]
  set pin [get_pins $instance/clk]
  set iterm [[[block] findInst $instance] findITerm clk]
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set before [register_offsets $pin $internal $correction]

  # CLIMB
  set raised 0
  while {1} {
    set net [$iterm getNet]
    set driver [net_driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[llength [$upper getBTerms]]} {
      break
    }
    set error [goal_error $pin $internal $correction $goal]
    $iterm disconnect
    $iterm connect $upper
    estimate_parasitics -placement
    if {[goal_error $pin $internal $correction $goal] >= $error} {
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      break
    }
    remove_unloaded $net
    incr raised
  }

  # DELAY CHAIN
  set added {}
  while {[llength $added] < $clock_delay_limit} {
    set error [goal_error $pin $internal $correction $goal]
    set buffer [insert_buffer -buffer_cell [lindex $clock_delay_buffers 0] -load_pins $pin \
      -location [list $pin_x [expr {$pin_y - 2.0}]] -buffer_name ${instance}_clock_delay -net_name ${instance}_clock_delay]
    set inst [[block] findInst [get_full_name $buffer]]
    set best {}
    set best_error Inf
    foreach master $delay_masters {
      $inst swapMaster $master
      estimate_parasitics -placement
      set trial [goal_error $pin $internal $correction $goal]
      if {$trial < $best_error} {
        set best $master
        set best_error $trial
      }
    }
    if {$best_error >= $error} {
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect [[$inst findITerm A] getNet]
      remove_unloaded $net
      estimate_parasitics -placement
      break
    }
    $inst swapMaster $best
    estimate_parasitics -placement
    set_dont_touch $buffer
    lappend added [$best getName]
  }
  set masters [lmap master $added {regsub {_ASAP7_75t} $master ""}]
  puts [format "clock: %s registers %+.1f ps at SS and %+.1f ps at FF from the port registers' mean, before %+.1f and %+.1f, %d levels up, delay buffers {%s}" \
    $instance {*}[register_offsets $pin $internal $correction] {*}$before $raised [join $masters " "]]
}
puts [format "clock: port registers' mean %.1f ps at SS and %.1f ps at FF" [dict get $port_means ss] [dict get $port_means ff]]
source $platform_dir/setRC.tcl

# PORT BUDGETS
# Budgets count from the mean arrival at the registers once the tree
# stands, so the SDC is read again, and the flow's scan_en exception with it.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
clock_figures clock_tree

# SRAM CLOCKS
# The top tree's two leaf SRAMs are aimed at a window from their own path
# slacks, as in the partitions, once a first setup repair has brought the
# paths into them to where repair leaves them. Their write data otherwise
# took about 900 hold buffers at a lead set by the nearest leaf.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
detailed_placement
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
estimate_parasitics -placement

# REPAIR
# Setup and hold at both corners, hold with a margin for the flat timing
# across the levels.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
if {[catch {check_placement -verbose -report_file_name $run_dir/reports/clock.placement.rpt} message]} {
  flow_fail "placement: $message"
}
check_macros
check_supplies
clock_figures clock
placement_report
save_stage clock
