set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
source flow/top_reports.tcl
set_propagated_clock [all_clocks]

# CHAIN ORDER BY CLOCK LEAF
# The scan stage shared the top's flops out to the chains and walked each
# chain by place. Now that the tree stands, each chain takes its flops leaf
# by leaf and the flops of a leaf in walk order, so that only the links
# from one leaf to the next can see the skew between two branches of the
# tree. A synchronizer's two stages stay together, first stage ahead, on
# the leaf of the first. The next leaf is taken from the few that come
# next in the walk: the first of them that the clock reaches no later than
# the leaf just left at FF, else the earliest of them, since a link into a
# later leaf needs hold buffers for the difference.
set chain_tail u_search3
set clk_chains {0 1 2 3}
set hclk_chain 4
set lockup_master DLLx1_ASAP7_75t_R
set lockup_clock_buffer BUFx2_ASAP7_75t_R
set lockup_offset 2.0

proc read_chain_map {path} {
  set chains {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    # Names keep their escapes, so the fields are not read as a list.
    set fields [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {![llength $fields]} {
      continue
    }
    lassign $fields chain position name
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      close $handle
      error "scan order: no flop $name in the database"
    }
    set members [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
    if {$position != [llength $members]} {
      close $handle
      error "scan order: position $position of chain $chain out of order in $path"
    }
    dict lappend chains $chain $inst
  }
  close $handle
  return $chains
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set leaf_window 4
set leaf_arrivals {}

proc clock_arrival {inst} {
  set pin [get_pins [get_full_name $inst]/CLK]
  with_output_to_variable text {report_arrival -scene ff -digits 3 $pin}
  if {![regexp {\(h?clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    flow_fail "scan order: no clock arrival at [$inst getName]"
    return 0.0
  }
  return $early
}

proc leaf_order {members} {
  set groups {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    set unit [list $inst]
    if {[regexp {\.meta\$} [$inst getName]]} {
      incr index
      lappend unit [lindex $members $index]
    }
    dict lappend groups [clock_leaf $inst] {*}$unit
  }
  dict for {leaf units} $groups {
    if {![dict exists $::leaf_arrivals $leaf]} {
      dict set ::leaf_arrivals $leaf [clock_arrival [lindex $units 0]]
    }
  }

  set pending [dict keys $groups]
  set order {}
  set current ""
  while {[llength $pending]} {
    set window [lrange $pending 0 [expr {$::leaf_window - 1}]]
    set next [lindex $window 0]
    if {$current ne ""} {
      set now [dict get $::leaf_arrivals $current]
      set earliest $next
      set found 0
      foreach leaf $window {
        if {[dict get $::leaf_arrivals $leaf] <= $now} {
          set next $leaf
          set found 1
          break
        }
        if {[dict get $::leaf_arrivals $leaf] < [dict get $::leaf_arrivals $earliest]} {
          set earliest $leaf
        }
      }
      if {!$found} {
        set next $earliest
      }
    }
    lappend order {*}[dict get $groups $next]
    set pending [lsearch -all -inline -not -exact $pending $next]
    set current $next
  }
  return $order
}

# NETS
proc flop_output {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

# A net that lost its last load goes, with the buffers and delay cells that
# only fed it.
proc remove_unread {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        return
      }
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# The scan_out buffers are kept out of repair, so they are freed for the
# move and kept again.
proc move_load {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  if {$old ne "NULL"} {
    remove_unread $old
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# LOCKUP LATCHES
# A link that leaves a partition meets the skew between two trees, which in
# release 2.0 reached 93 ps. A latch open while the clock is low takes each
# such link, beside the partition's scan_out pin, so the next element
# receives the bit half a shift cycle after it left. The latches of a
# partition are clocked from the net at its own clock pin, which every
# register inside the partition follows by its inner latency (117 ps at FF
# or more), so a latch has closed before the partition's last flop can
# change. One buffer beside the clock pin drives them, so that their wires
# load no net of the tree.
proc lockup_clock {source} {
  set name "scan_lockup_clock_[$source getName]"
  set buffer [[block] findInst $name]
  if {$buffer ne "NULL"} {
    return [[$buffer findITerm Y] getNet]
  }
  set pin [$source findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    flow_fail "scan order: [$source getName] has no clock net"
    return NULL
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::lockup_clock_buffer] $name]
  set net [odb::dbNet_create [block] ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  [$buffer findITerm Y] connect $net
  lassign [pin_centre $pin] x y
  set units [[block] getDbUnitsPerMicron]
  $buffer setLocation [expr {round($x * $units)}] [expr {round(($y - $::lockup_offset) * $units)}]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  return $net
}

proc insert_lockup {source chain sink} {
  set name "scan_lockup_[$source getName]_$chain"
  set output [$source findITerm "scan_out\[$chain\]"]
  set clock [lockup_clock $source]
  if {[$output getNet] eq "NULL" || $clock eq "NULL"} {
    flow_fail "scan order: [$source getName] has no net at scan_out\[$chain\]"
    return
  }
  set latch [odb::dbInst_create [block] [[ord::get_db] findMaster $::lockup_master] $name]
  set net [odb::dbNet_create [block] ${name}_q]
  [$latch findITerm D] connect [$output getNet]
  [$latch findITerm Q] connect $net
  [$latch findITerm CLK] connect $clock
  move_load $sink $net
  lassign [pin_centre $output] x y
  set units [[block] getDbUnitsPerMicron]
  $latch setLocation [expr {round($x * $units)}] [expr {round(($y - $::lockup_offset) * $units)}]
  $latch setPlacementStatus PLACED
}

set partition_order {u_search0 u_search1 u_encoder u_search2 u_search3}
set chains [read_chain_map $run_dir/scan_chains_placed.txt]
foreach chain $clk_chains {
  foreach source [lrange $partition_order 0 end-1] sink [lrange $partition_order 1 end] {
    insert_lockup [[block] findInst $source] $chain [[[block] findInst $sink] findITerm "scan_in\[$chain\]"]
  }
}

# STITCH
# Each chain runs from its entry, the last lockup latch or the buffered
# scan_in[4], to the input of its scan_out buffer.
set map [open $run_dir/scan_chains.txt w]
puts $map "# chain position instance cell state_inverted"
puts $map "# A flop's state is the bit at the chain's entry to the top, inverted once"
puts $map "# for every flop before it. Chains 0 to 3 enter at $chain_tail/scan_out\[i\],"
puts $map "# after the partitions' own chains; chain 4 enters at scan_in\[4\]."
puts $map "# scan_out is the last flop's QN through a buffer."
set lengths {}
set crossings {}
estimate_parasitics -placement
foreach chain [lsort -integer [dict keys $chains]] {
  set members [leaf_order [dict get $chains $chain]]
  set exit [[[block] findInst "scan_out_buffer_$chain"] findITerm A]
  if {$chain in $clk_chains} {
    set entry "$chain_tail/scan_out\[$chain\]"
    insert_lockup [[block] findInst $chain_tail] $chain [[lindex $members 0] findITerm SI]
  } else {
    set entry "scan_in\[$chain\]"
    set source [[[lindex $members 0] findITerm SI] getNet]
  }

  set crossing 0
  set previous {}
  set position 0
  foreach inst $members {
    if {$previous ne {}} {
      move_load [$inst findITerm SI] $source
      if {[clock_leaf $inst] ne [clock_leaf $previous]} {
        incr crossing
      }
    } elseif {$chain ni $clk_chains} {
      move_load [$inst findITerm SI] $source
    }
    puts $map [format "%d %d %s %s %d" $chain $position [$inst getName] [[$inst getMaster] getName] [expr {$position % 2}]]
    set source [flop_output $inst]
    set previous $inst
    incr position
  }
  move_load $exit $source
  if {[regexp {\.meta\$} [[lindex $members end] getName]]} {
    flow_fail "scan order: chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
  }
  puts $map [format "# chain %d: %d flops from %s, scan_out inverted %d" $chain $position $entry [expr {$position % 2}]]
  puts "scan order: chain $chain from $entry, $position flops, $crossing links between clock leaves"
  lappend lengths $position
  lappend crossings $crossing
}
close $map
set lockups [llength [lsearch -all -glob [lmap inst [[block] getInsts] {$inst getName}] scan_lockup_u_*]]
puts "scan order: chains of [join $lengths {, }] flops, [tcl::mathop::+ {*}$crossings] links between clock leaves, $lockups lockup latches"
connect_supplies

# REPAIR
# The new links are buffered for slew and repaired for hold at both
# corners, with the flow's margins.
proc hold_buffer_count {} {
  return [llength [lsearch -all -glob [lmap inst [[block] getInsts] {$inst getName}] hold*]]
}
set before [hold_buffer_count]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_hold
detailed_placement
if {[catch {check_placement -verbose -report_file_name $run_dir/reports/scan_order.placement.rpt} message]} {
  flow_fail "placement: $message"
}
puts "scan order: [expr {[hold_buffer_count] - $before}] hold buffers added, [hold_buffer_count] at the top"
report_setup_checks
check_supplies
clock_figures scan_order
placement_report
save_stage scan_order
