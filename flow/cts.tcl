set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# MACRO CLOCK PINS
proc macro_clock_pins {} {
  set pins {}
  foreach inst [find_macros .] {
    set iterm [$inst findITerm clk]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins [list $iterm [$iterm getNet]]
    }
  }
  return $pins
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_report {} {
  set report $::run_dir/reports/$::stage
  report_clock_skew -setup -digits 1 > $report.skew.rpt
  report_clock_skew -hold -digits 1 >> $report.skew.rpt
  report_clock_latency -digits 1 > $report.latency.rpt
  report_clock_properties >> $report.latency.rpt
}

set macro_pins [macro_clock_pins]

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

# SRAM CLOCKS
# Every SRAM input needs 50 ps of hold, and the SRAMs' read paths are the
# longest, so the SRAMs are clocked ahead of the registers. The tree builder
# balances them with the registers, each SRAM on a leaf buffer of its own.
# That buffer then goes up the tree, one net at a time, while the SRAM is
# later than the registers' mean at FF less the lead and its slew stays
# within the limit, and buffers beside the pin take back what it went past
# the target.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock buffers left with no load go, and so do their nets.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    flow_fail "clock: no arrival at [get_full_name $pin]"
    return 0
  }
  return $late
}

proc register_mean_arrival {corner} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
      lappend arrivals [clock_arrival $pin $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A level whose SRAM inputs need few hold buffers leaves its SRAMs where
# the builder balanced them (no lead set).
estimate_parasitics -placement
set register_mean [register_mean_arrival ff]
if {$macro_clock_lead eq {}} {
  set macro_pins {}
  puts [format "clock: registers' mean arrival %.1f ps at FF, SRAMs left with them" $register_mean]
} else {
  set macro_clock_target [expr {$register_mean - $macro_clock_lead}]
  puts [format "clock: registers' mean arrival %.1f ps at FF, SRAM target %.1f ps" $register_mean $macro_clock_target]
}

foreach pair $macro_pins {
  set iterm [lindex $pair 0]
  set macro [[$iterm getInst] getName]
  set pin [get_pins $macro/clk]
  lassign [pin_location $iterm] pin_x pin_y
  lassign [inst_location [$iterm getInst]] macro_x
  set x [expr {$pin_x < $macro_x ? $pin_x - $macro_clock_offset : $pin_x + $macro_clock_offset}]
  set start [clock_arrival $pin ff]
  # The SRAM's own leaf buffer climbs, so that it still drives the pin.
  set raised 0
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 2 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    while {[clock_arrival $pin ff] > $macro_clock_target} {
      set feed [$input getNet]
      set feeder [net_driver $feed]
      if {$feeder eq "NULL" || ![string match BUF* [[[$feeder getInst] getMaster] getName]]} {
        break
      }
      set upper [[[$feeder getInst] findITerm A] getNet]
      if {$upper eq "NULL" || [llength [$upper getBTerms]]} {
        break
      }
      set before [clock_arrival $pin ff]
      $input disconnect
      $input connect $upper
      estimate_parasitics -placement
      if {[clock_arrival $pin ff] >= $before || [get_property $pin slew_max] > $macro_clock_slew} {
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
        break
      }
      remove_unloaded $feed
      incr raised
    }
  }
  set added 0
  while {$added < $macro_clock_limit} {
    set name "clkdly_[regsub -all {[^A-Za-z0-9]} $macro _]_$added"
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pin \
      -location [list $x $pin_y] -buffer_name $name -net_name $name]
    estimate_parasitics -placement
    if {[clock_arrival $pin ff] > $macro_clock_target} {
      set inserted [[block] findInst [get_full_name $buffer]]
      set output [[$inserted findITerm Y] getNet]
      set input [[$inserted findITerm A] getNet]
      $iterm disconnect
      $iterm connect $input
      odb::dbInst_destroy $inserted
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    incr added
  }
  set arrival [clock_arrival $pin ff]
  puts [format "clock: %s/clk %.1f ps at FF on the tree, %d nets up, %d delay buffers, %.1f ps, %.1f ps ahead of the registers' mean" \
    $macro $start $raised $added $arrival [expr {$register_mean - $arrival}]]
}
if {[llength $macro_pins]} {
  puts [format "clock: registers' mean arrival %.1f ps at FF with the SRAMs moved" [register_mean_arrival ff]]
}
global_connect

source flow/scan_order.tcl
order_chains_by_leaf $run_dir/scan_chains_placed.txt $run_dir/scan_chains.txt

# PORT BUDGETS
# Budgets count from the mean arrival at the registers once the tree stands,
# so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# REPAIR
# Hold is repaired at both corners with a margin for the top's flat timing.
# Every SRAM input needs about 50 ps of hold, so the kit's delay cells are
# freed for it and the buffer count is not capped.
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
