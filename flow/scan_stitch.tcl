set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# CHAIN ORDER
# The scan ports sit on the south edge, so each chain runs north through one
# column of flops and back south through the next. The flops are cut into
# as many slices by x as there are chains, each slice into a west and an
# east column, and a column is walked in strips that turn at its sides.
set strip_height 8.0
set sync_first_stage {(^|\.)meta(\$|\[|$)}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc by_x {flops} {
  set keyed [lmap inst $flops {list [lindex [inst_centre $inst] 0] $inst}]
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

# Strips taken south to north, or north to south, each crossed the other
# way from the one before
proc column_walk {flops northward} {
  set rows {}
  foreach inst [by_x $flops] {
    set strip [expr {int([lindex [inst_centre $inst] 1] / $::strip_height)}]
    dict lappend rows $strip $inst
  }
  set strips [lsort -integer [dict keys $rows]]
  if {!$northward} {
    set strips [lreverse $strips]
  }
  set order {}
  set turn 0
  foreach strip $strips {
    set row [dict get $rows $strip]
    lappend order {*}[expr {$turn ? [lreverse $row] : $row}]
    set turn [expr {!$turn}]
  }
  return $order
}

# Slices from west to east go to the chains in the order of their scan
# input pins
proc chain_slices {flops count} {
  set sorted [by_x $flops]
  set total [llength $sorted]
  set ports {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend ports [list [lindex [port_location "scan_in\[$chain\]"] 0] $chain]
  }
  set chains {}
  set index 0
  foreach port [lsort -real -index 0 $ports] {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    dict set chains [lindex $port 1] [lrange $sorted $first $last]
    incr index
  }
  return $chains
}

proc chain_walk {chain slice} {
  set half [expr {[llength $slice] / 2}]
  set west [lrange $slice 0 [expr {$half - 1}]]
  set east [lrange $slice $half end]
  set in_x [lindex [port_location "scan_in\[$chain\]"] 0]
  set out_x [lindex [port_location "scan_out\[$chain\]"] 0]
  if {$in_x <= $out_x} {
    return [concat [column_walk $west 1] [column_walk $east 0]]
  }
  return [concat [column_walk $east 1] [column_walk $west 0]]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc port_location {name} {
  set bterm [[block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The cell that drives a scan output port; synthesis leaves a buffer from a
# tie cell there.
proc scan_out_driver {name} {
  set net [[[block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "scan stitch: $name has no driver"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan stitch: $name has no driver"
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

# A net left with a driver and no load is removed, with the driver if that
# is a tie cell.
proc remove_if_unread {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm $drivers {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc stitch_chains {count map_file} {
  set flops [scan_flops]
  set total [llength $flops]
  if {$total < $count} {
    error "scan stitch: $total scan flops for $count chains"
  }
  set slices [chain_slices $flops $count]
  set out [open $map_file w]
  puts $out "# chain position instance cell state_inverted"
  puts $out "# A flop's state is the bit shifted in at scan_in, inverted once for"
  puts $out "# every flop before it; scan_out is the last flop's QN."
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [chain_walk $chain [dict get $slices $chain]]

    # A chain must not end on a synchronizer's first stage
    if {[regexp $::sync_first_stage [[lindex $members end] getName]]} {
      set index [lsearch -regexp -not [lmap inst $members {$inst getName}] $::sync_first_stage]
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    set source [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      set old [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $source
      if {$old ne "NULL" && $old ne $source} {
        remove_if_unread $old
      }
      puts $out [format "%d %d %s %s %d" $chain $position [$inst getName] [[$inst getMaster] getName] [expr {$position % 2}]]
      set source [output_net $inst]
      incr position
    }

    set driver_input [[[scan_out_driver "scan_out\[$chain\]"] getInst] findITerm A]
    set old [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $source
    if {$old ne "NULL"} {
      remove_if_unread $old
    }
    puts $out [format "# chain %d: %d flops, scan_out inverted %d" $chain $position [expr {$position % 2}]]
    lappend lengths $position
  }
  close $out
  puts "scan stitch: $total flops in $count chains of [join $lengths {, }]"
  return $lengths
}

# STITCH
set chain_lengths [stitch_chains $scan_chains $run_dir/scan_chains.txt]
# The clock stage orders the chains again from this map.
file copy -force $run_dir/scan_chains.txt $run_dir/scan_chains_placed.txt

# PORT BUFFERS
# Every switching port gets a buffer of its own, scan ports included.
buffer_ports -inputs -outputs

# BUFFERING
# The scan inputs add a load to every flop output, and the ports' nets reach
# across the core.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
if {[catch {check_placement -verbose -report_file_name $run_dir/reports/scan.placement.rpt} message]} {
  flow_fail "placement: $message"
}
report_setup_checks
check_supplies
placement_report
save_stage scan
