set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# CHAIN PLAN
# Chains 0 to 3 already run through the five partitions and leave
# u_search3 at its scan_out pins. The top's clk flops are added there, from
# east to west, so each chain ends at its scan_out port on the west edge.
# Chain 4 holds the hclk flops alone, so no chain mixes the two clocks.
# This stage only shares the flops out to the chains and walks them. Each
# chain's entry drives its first flop and its last flop drives its scan_out
# buffer, and the flops between keep their hold connections until the scan
# order stage stitches them leaf by leaf on the built tree. Stitched here,
# the clock stage would buffer every link that the tree leaves across two
# leaves.
set chain_tail u_search3
set clk_chains {0 1 2 3}
set hclk_chain 4
set scan_port_buffer BUFx2_ASAP7_75t_R

# A walk turns back after this many microns across, or after enough flops
# to give each chain a few in every column.
set column_width 5.0
set column_flops 8

proc own_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [[block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {name} {
  set box [[[block] findBTerm $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SYNCHRONIZERS
# A synchronizer's two stages stay together, first stage ahead, so its
# first stage feeds only its second and never ends a chain.
proc scan_units {flops} {
  set stages {}
  set units {}
  foreach inst $flops {
    if {[regexp {^(.*)\.(meta|sync_out)\$} [$inst getName] -> prefix kind]} {
      dict set stages $prefix $kind $inst
    } else {
      lappend units [list $inst]
    }
  }
  dict for {prefix pair} $stages {
    if {![dict exists $pair meta] || ![dict exists $pair sync_out]} {
      flow_fail "scan: synchronizer $prefix has [dict keys $pair] only"
      continue
    }
    lappend units [list [dict get $pair meta] [dict get $pair sync_out]]
  }
  return $units
}

# ORDER
# Units are taken in columns across the walk's axis, and each column is cut
# across its width into one share per chain, so every chain keeps to its own
# lane from one end to the other and turns back in each column. Each chain
# comes back as a list of units.
proc walk_chains {units count axis descending} {
  set along [expr {$axis eq "x" ? 0 : 1}]
  set across [expr {1 - $along}]
  set keyed {}
  foreach unit $units {
    set centre [inst_centre [lindex $unit 0]]
    lappend keyed [list [lindex $centre $along] [lindex $centre $across] $unit]
  }
  set keyed [lsort -real -index 0 {*}[expr {$descending ? "-decreasing" : "-increasing"}] $keyed]

  set columns {}
  set column {}
  foreach entry $keyed {
    if {[llength $column] >= $count * $::column_flops
        && abs([lindex $entry 0] - [lindex $column 0 0]) >= $::column_width} {
      lappend columns $column
      set column {}
    }
    lappend column $entry
  }
  if {[llength $column]} {
    lappend columns $column
  }

  set chains [lrepeat $count {}]
  set turn 0
  foreach column $columns {
    set column [lsort -real -index 1 $column]
    set size [llength $column]
    for {set chain 0} {$chain < $count} {incr chain} {
      set share [lrange $column [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]
      if {$turn % 2} {
        set share [lreverse $share]
      }
      set members [lindex $chains $chain]
      foreach entry $share {
        lappend members [lindex $entry 2]
      }
      lset chains $chain $members
    }
    incr turn
  }
  return $chains
}

# NETS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The buffers, inverters and tie cells that joined a chain's old end to its
# port are removed. Returns the net where the walk stopped.
proc clear_port_path {port} {
  set port_net [[[block] findBTerm $port] getNet]
  set net $port_net
  set removed 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
      break
    }
    if {[net_load_count $net] > ($net eq $port_net ? 1 : 0)} {
      break
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
    if {$input eq ""} {
      return [list "" $removed]
    }
    set net $input
  }
  return [list $net $removed]
}

proc place_near {inst x y} {
  set units [[block] getDbUnitsPerMicron]
  lassign [core_box] left bottom right top
  set x [expr {min(max($x, $left), $right - 1.0)}]
  set y [expr {min(max($y, $bottom), $top - 1.0)}]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}

proc flop_output {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

# Port buffers are kept out of repair, which would otherwise take them out
# again.
proc add_buffer {name input output location {cell ""}} {
  set master [[ord::get_db] findMaster [expr {$cell eq "" ? $::scan_port_buffer : $cell}]]
  set inst [odb::dbInst_create [block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_near $inst {*}$location
  set_dont_touch [get_cells $name]
  return $inst
}

# FLOPS BY CLOCK
set clk_flops [own_flops clk]
set hclk_flops [own_flops hclk]
set clocked {}
foreach inst [concat $clk_flops $hclk_flops] {
  dict incr clocked [$inst getName]
}
set scan_flops 0
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $clocked [$inst getName]] || [dict get $clocked [$inst getName]] != 1} {
      flow_fail "scan: [$inst getName] is not on exactly one of clk and hclk"
    }
  }
}

set chains {}
foreach chain $clk_chains units [walk_chains [scan_units $clk_flops] [llength $clk_chains] x 1] {
  dict set chains $chain $units
}
# The hclk flops stand in the control column, so that walk runs along the
# column and starts at the end nearer scan_in[4].
set units [lindex [walk_chains [scan_units $hclk_flops] 1 y 0] 0]
set start [port_centre "scan_in\[$hclk_chain\]"]
set first [inst_centre [lindex $units 0 0]]
set last [inst_centre [lindex $units end 0]]
if {abs([lindex $start 1] - [lindex $last 1]) < abs([lindex $start 1] - [lindex $first 1])} {
  set units [lreverse $units]
}
dict set chains $hclk_chain $units

# PLAN
set map [open $run_dir/scan_chains_placed.txt w]
puts $map "# chain position instance cell state_inverted"
puts $map "# A flop's state is the bit at the chain's entry to the top, inverted once"
puts $map "# for every flop before it. Chains 0 to 3 enter at $chain_tail/scan_out\[i\],"
puts $map "# after the partitions' own chains; chain 4 enters at scan_in\[4\]."
puts $map "# scan_out is the last flop's QN through a buffer."
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set members [concat {*}[dict get $chains $chain]]
  set port "scan_out\[$chain\]"
  lassign [clear_port_path $port] old_end removed

  if {$chain in $clk_chains} {
    set entry "$chain_tail/scan_out\[$chain\]"
    set driver [expr {$old_end eq "" ? "" : [net_driver $old_end]}]
    if {$driver eq "" || [[$driver getInst] getName] ne $chain_tail || [[$driver getMTerm] getName] ne "scan_out\[$chain\]"} {
      flow_fail "scan: $port does not lead back to $entry"
      continue
    }
    set source $old_end
  } else {
    set entry "scan_in\[$chain\]"
    set source [odb::dbNet_create [block] "scan_in_${chain}_buffered"]
    add_buffer "scan_in_buffer_$chain" [[[block] findBTerm $entry] getNet] $source [port_centre $entry]
  }

  set first [[lindex $members 0] findITerm SI]
  $first disconnect
  $first connect $source

  # A partition view written before its chains were stitched has no arc to
  # scan_out, so the first flop's scan input has nothing to time yet.
  if {$chain in $clk_chains && ![llength [get_timing_edges -from [get_pins $chain_tail/clk] -to [get_pins $entry]]]} {
    lappend pending_unconstrained "[string map {\\ {}} [[lindex $members 0] getName]]/SI"
  }
  add_buffer "scan_out_buffer_$chain" [flop_output [lindex $members end]] [[[block] findBTerm $port] getNet] [port_centre $port]

  if {[regexp {\.meta\$} [[lindex $members end] getName]]} {
    flow_fail "scan: chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
  }
  set position 0
  set length 0.0
  set longest 0.0
  set previous {}
  foreach inst $members {
    puts $map [format "%d %d %s %s %d" $chain $position [$inst getName] [[$inst getMaster] getName] [expr {$position % 2}]]
    set centre [inst_centre $inst]
    if {$previous ne {}} {
      set hop [expr {abs([lindex $centre 0] - [lindex $previous 0]) + abs([lindex $centre 1] - [lindex $previous 1])}]
      set length [expr {$length + $hop}]
      set longest [expr {max($longest, $hop)}]
    }
    set previous $centre
    incr position
  }
  puts $map [format "# chain %d: %d flops from %s, scan_out inverted %d" $chain $position $entry [expr {$position % 2}]]
  puts [format "scan plan: chain %d from %s, %d flops, %.0f um between flops, longest hop %.1f um, %d cells of the old path removed" \
    $chain $entry [llength $members] $length $longest $removed]
  lappend lengths [llength $members]
}
close $map

# The partitions' chains start straight at the west scan inputs, so those
# ports get a buffer of their own too.
foreach chain $clk_chains {
  set port "scan_in\[$chain\]"
  set port_net [[[block] findBTerm $port] getNet]
  set buffered [odb::dbNet_create [block] "scan_in_${chain}_buffered"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  add_buffer "scan_in_buffer_$chain" $port_net $buffered [port_centre $port]
}
puts "scan plan: [llength $clk_flops] clk and [llength $hclk_flops] hclk flops in chains of [join $lengths {, }]"

# PORT BUFFERS
# Every other input that meets logic gets a buffer of its own beside its
# pin. Inputs that go only into a partition are left to the key rows below.
set buffered 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set port_net [[[block] findBTerm $name] getNet]
  set loads [$port_net getITerms]
  set logic 0
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set logic 0
      break
    }
    if {![string match BUF* [$master getName]] || [llength $loads] > 1} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set label [string map {[ _ ] {}} $name]
  set buffered_net [odb::dbNet_create [block] "${label}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  add_buffer "port_buffer_$label" $port_net $buffered_net [port_centre $name]
  incr buffered
}
puts "port buffers: $buffered inputs buffered at their pins"

# KEY PORT BUFFERS
# Each key input runs straight down on M5 from its pin to the encoder's, so
# its buffer goes in the lower key row, centred under the pin. Inside the
# encoder some key nets run on past its macro rows, up to 16 fF, which the
# encoder's timing view lumps at its pin. A BUFx2 left a slow edge there, and
# the top's view then read up to 10.4 ps from flat timing, so the key buffers
# are BUFx6f, which still fit the pin pitch.
set key_port_buffer BUFx6f_ASAP7_75t_R
set key_row_bottom ""
foreach row [[block] getRows] {
  if {[string match *_key [$row getName]]} {
    set y [[$row getBBox] yMin]
    if {$key_row_bottom eq "" || $y < $key_row_bottom} {
      set key_row_bottom $y
    }
  }
}
set key_buffers 0
if {$key_row_bottom eq ""} {
  flow_fail "port buffers: no key rows above the encoder"
} else {
  set units [[block] getDbUnitsPerMicron]
  foreach port [get_ports {key_dst_addr* key_src_addr* key_dst_port* key_src_port* key_protocol*}] {
    set name [get_full_name $port]
    set port_net [[[block] findBTerm $name] getNet]
    set label [string map {[ _ ] {}} $name]
    set buffered_net [odb::dbNet_create [block] "${label}_buffered"]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $buffered_net
    }
    set inst [add_buffer "port_buffer_$label" $port_net $buffered_net [port_centre $name] $key_port_buffer]
    set x [expr {round([lindex [port_centre $name] 0] * $units) - [[$inst getMaster] getWidth] / 2}]
    $inst setLocation $x $key_row_bottom
    incr key_buffers
  }
}
puts "port buffers: $key_buffers key inputs buffered in the key rows"
connect_supplies

# BUFFERING
# The hops from the partitions and to the ports cross the band.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# LEGALIZATION
detailed_placement
if {[catch {check_placement -verbose -report_file_name $run_dir/reports/scan.placement.rpt} message]} {
  flow_fail "placement: $message"
}
if {[scan_enable_loads] > 4} {
  flow_fail "scan: scan_en drives [scan_enable_loads] pins without a buffer tree"
}
report_setup_checks
check_supplies
placement_report
save_stage scan
