set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
source flow/top_reports.tcl

# GLOBAL ROUTE
# Over the partitions only M7 is free, so the band carries every east-west
# net. Overflow stops the stage here, ahead of detailed routing.
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
set route_log [capture {
  global_route -congestion_report_file $run_dir/reports/route.congestion.rpt -verbose
}]
if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  puts "global route: overflow $overflow gcell edges over the adjusted capacity"
} else {
  flow_fail "route: no overflow total in the global route's log"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_hold

# PORT HOLD
# Flat timing counts the port budgets from the mean clock arrival over every
# level's registers. The partitions' registers come ahead of the top's, so
# at FF that mean lies about 35 ps before the register that this session
# counts from, and the hold margin above does not cover the paths from the
# input ports into the top's own registers. Each such path gets delay
# buffers in front of its register until it has the wider margin here,
# unless one would cost its setup margin.
# The partitions' outputs are treated the same way, since each partition is
# signed off with a -min budget outside them that this session cannot see.
# The resolver's match registers need about 17 ps of hold slack here for
# the search's -13 ps, and the ECO stage's trim to the flow's margin brought
# them within 2 ps of it. The encoder's label registers launch 28 to 37 ps
# after its mean clock at FF, so with 15 ps of budget the band registers
# that take the labels need up to 44 ps, and they get a wider margin still.
set port_hold_buffer BUFx2_ASAP7_75t_R
set port_hold_limit 4
set hold_ports {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend hold_ports $port
  }
}
foreach pin [get_pins {u_search*/match_* u_encoder/label_*}] {
  lappend hold_ports $pin
}
set label_ends {}
foreach pin [get_fanout -from [get_pins u_encoder/label_*] -endpoints_only] {
  lappend label_ends [get_full_name $pin]
}
set clk_registers [all_registers -clock clk -cells]
set port_hold_buffers 0
set port_hold_worst Inf
foreach pin [get_fanout -from $hold_ports -endpoints_only] {
  # Register inputs, and the enables of clock gates, which key_valid drives
  # in the tag delay
  set gate_enable [expr {[string match */ENA [get_full_name $pin]] && [string match ICG* [get_property [$pin instance] ref_name]]}]
  if {!$gate_enable && ([$pin instance] ni $clk_registers || ![string match */D [get_full_name $pin]])} {
    continue
  }
  set register [[block] findInst [get_full_name [$pin instance]]]
  set x [microns [[$register getBBox] xMin]]
  set y [microns [[$register getBBox] yMin]]
  set label [regsub -all {[^A-Za-z0-9]} [$register getName] _]
  set margin $port_hold_margin
  set limit $port_hold_limit
  if {[get_full_name $pin] in $label_ends} {
    set margin $label_hold_margin
    set limit [expr {$port_hold_limit + 2}]
  }
  set added 0
  while {[get_property $pin slack_min] < $margin && $added < $limit} {
    set name port_hold_${label}_$added
    set buffer [insert_buffer -buffer_cell $port_hold_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name $name -net_name $name]
    estimate_parasitics -global_routing
    if {[get_property $pin slack_max] < $setup_margin} {
      set inserted [[block] findInst [get_full_name $buffer]]
      set input [[$inserted findITerm A] getNet]
      set output [[$inserted findITerm Y] getNet]
      set load [$register findITerm [expr {$gate_enable ? "ENA" : "D"}]]
      $load disconnect
      $load connect $input
      odb::dbInst_destroy $inserted
      odb::dbNet_destroy $output
      estimate_parasitics -global_routing
      break
    }
    incr added
  }
  incr port_hold_buffers $added
  set port_hold_worst [expr {min($port_hold_worst, [get_property $pin slack_min])}]
}
puts [format "port hold: %d delay buffers on the paths from input ports, worst hold %.1f ps" \
  $port_hold_buffers $port_hold_worst]

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
routed_timing_report global_route

# DETAILED ROUTE
detailed_route -output_drc $run_dir/reports/route.drc.rpt -verbose 1
set violations 0
if {[file exists $run_dir/reports/route.drc.rpt]} {
  set drc [open $run_dir/reports/route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "route: $violations violations after detailed routing"
if {$violations} {
  flow_fail "route: $violations violations after detailed routing"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check has nothing to
# count and no diodes go in.
set antenna_violations [check_antennas -report_file $run_dir/reports/route.antenna.rpt]
puts "antennas: $antenna_violations violations"

check_supplies
save_stage route
