source flow/platform.tcl
source flow/strip.tcl
source flow/spares.tcl

set level $::env(LEVEL)
set faults 0
proc fault {message} {
  incr ::faults
  puts "FAULT $message"
}
proc passed {message} {
  puts "ok    $message"
}

# DESIGN
read_lef $tech_lef
foreach vt {R L SL} {
  read_lef [cell_lef $vt]
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_lef [macro_lef $master]
}
foreach lef [split [string trim $::env(CHECK_LEFS)]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}
if {[$block getName] ne $level} {
  fault "design: the DEF holds [$block getName], not $level"
}

# OUTLINE
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set partition_height [expr {$strip_height - 2 * $strip_margin - $band_height}]
set columns {}
set x $strip_west_margin
set widest_channel 0.0
foreach {name width} $strip_layout {
  if {$name eq "channel"} {
    set widest_channel [expr {max($widest_channel, $width)}]
  } else {
    dict set columns $name [list $x [expr {$x + $width}]]
  }
  set x [expr {$x + $width}]
}
proc near {a b} {
  return [expr {abs($a - $b) < 0.002}]
}

if {$level eq "pcl"} {
  if {![near $die_width $strip_width] || ![near $die_height $strip_height]} {
    fault "outline: die is $die_width x $die_height um, the strip is $strip_width x $strip_height um"
  } elseif {![near $strip_width [expr {5 * $strip_height}]]} {
    fault "outline: the strip is not five times as long as it is high"
  } else {
    passed "outline: $die_width x $die_height um, 5:1"
  }
  if {$band_height > 12.0 || $widest_channel > 12.0} {
    fault "outline: band $band_height um or channel $widest_channel um is over 12 um"
  } else {
    passed "outline: band $band_height um, channels up to $widest_channel um"
  }
} else {
  set column [expr {$level eq "pcl_encoder" ? "u_encoder" : "u_search0"}]
  lassign [dict get $columns $column] left right
  if {![near $die_width [expr {$right - $left}]] || ![near $die_height $partition_height]} {
    fault "outline: die is $die_width x $die_height um, its strip column is [expr {$right - $left}] x $partition_height um"
  } else {
    passed "outline: $die_width x $die_height um, as its strip column"
  }
}

# MACROS
# Never turned by 90 degrees, inside the die, on the grid, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set turned 0
foreach inst $macros {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 R180 MX MY}} {
    fault "macro: [$inst getName] is turned ($orientation)"
    incr turned
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "macro: [$inst getName] leaves the die"
  }
  if {![$inst isFixed]} {
    fault "macro: [$inst getName] is not fixed in place"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {!$turned} {
  passed "macros: [llength $macros] in R0, R180, MX or MY"
}

if {$level eq "pcl"} {
  foreach inst $macros {
    set name [$inst getName]
    if {[dict exists $columns $name]} {
      lassign [dict get $columns $name] left right
      if {![near [um [[$inst getBBox] xMin]] $left] || [$inst getOrient] ne "R0"} {
        fault "macro: $name is not in R0 at the west edge of its column ($left um)"
      }
    }
  }
}

# KEEP-OUTS
# No cell, tap included, within the keep-out of a macro
set keepout [expr {round($macro_keepout * $units)}]
set intruders 0
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set scan_flops 0
set plain_flops 0
set spare_flops 0
set lockup_latches 0
set loose_scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  set box [$inst getBBox]
  foreach macro $macros {
    # The key rows of the top over the encoder's key pins hold the key port
    # buffers, their taps and repair buffers by design
    if {[[$macro getMaster] getName] eq "pcl_encoder" && [$box yMin] >= [[$macro getBBox] yMax]} {
      continue
    }
    set guard [$macro getBBox]
    if {[$box xMin] < [$guard xMax] + $keepout && [$guard xMin] - $keepout < [$box xMax]
        && [$box yMin] < [$guard yMax] + $keepout && [$guard yMin] - $keepout < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fault "keep-out: [$inst getName] lies within $macro_keepout um of [$macro getName]"
      }
    }
  }
  set name [$master getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr loose_scan
      }
    }
  } elseif {[string match ${spare_prefix}* [$inst getName]] && [string match DFFHQN* $name]} {
    incr spare_flops
  } elseif {$level eq "pcl" && [string match scan_lockup_* [$inst getName]] && [string match DLL* $name]} {
    incr lockup_latches
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      fault "scan: [$inst getName] is a $name with no scan input"
    }
  }
}
if {$intruders} {
  fault "keep-out: $intruders cells within $macro_keepout um of a macro"
} else {
  passed "keep-out: no cell within $macro_keepout um of a macro"
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it
set rows [$block getRows]
set core_area 0.0
if {[llength $rows]} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
}
if {$core_area <= 0} {
  fault "utilization: no core rows in the DEF"
} else {
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  if {$level eq "pcl"} {
    passed [format "utilization: %.1f%% (partitions count as macros; no target at the top)" $utilization]
  } else {
    set target [expr {100.0 * $partition_utilization}]
    if {abs($utilization - $target) > $utilization_tolerance} {
      fault [format "utilization: %.1f%%, the target is %.0f%% within %.1f points" $utilization $target $utilization_tolerance]
    } else {
      passed [format "utilization: %.1f%% (target %.0f%% within %.1f points)" $utilization $target $utilization_tolerance]
    }
  }
}

# SCAN
if {!$scan_flops} {
  fault "scan: no scan flip-flops"
} elseif {$plain_flops} {
  fault "scan: $plain_flops flip-flops without a scan input"
} elseif {$loose_scan} {
  fault "scan: $loose_scan scan inputs or enables on no net"
} else {
  passed "scan: $scan_flops scan flip-flops, every scan input and enable connected, $spare_flops spare flip-flops off the chains, $lockup_latches lockup latches"
}

# CHAINS
# With a chain map, the top's stitched DEF is held to it: each element's
# scan input comes from the one before it through buffers alone, every
# link that leaves a partition passes a lockup latch clocked from that
# partition's clock pin (through one buffer of its own at most), each chain
# ends at its scan_out port, a synchronizer's first stage feeds its second
# alone, and a chain never comes back to a clock leaf that it has left. The
# second stage goes with the first, whatever its leaf.
proc launch_pin {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {launch} {
  if {[string match "port *" $launch] || $launch eq "none"} {
    return $launch
  }
  return "[[$launch getInst] getName]/[[$launch getMTerm] getName]"
}

proc clock_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
}

# The element that drives a scan input: a lockup latch is passed and its
# clock and input checked; returns the pin name beyond it.
proc scan_source {net} {
  set launch [launch_pin $net]
  if {[string match "port *" $launch] || $launch eq "none"} {
    return $launch
  }
  set inst [$launch getInst]
  if {![string match DLL* [[$inst getMaster] getName]]} {
    return [pin_name $launch]
  }
  set source [launch_pin [[$inst findITerm D] getNet]]
  if {[string match "port *" $source] || $source eq "none" || ![[[$source getInst] getMaster] isBlock]} {
    fault "chains: lockup latch [$inst getName] takes [pin_name $source], not a partition's scan output"
    return "latch [pin_name $source]"
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [net_driver $clock] ne "NULL" && [string match scan_lockup_clock_* [[[net_driver $clock] getInst] getName]]} {
    set clock [[[[net_driver $clock] getInst] findITerm A] getNet]
  }
  if {$clock eq "NULL" || [$clock getName] ne [clock_net [$source getInst] clk]} {
    fault "chains: lockup latch [$inst getName] is clocked from [clock_net $inst CLK], not from the clock pin of [[$source getInst] getName]"
  }
  incr ::lockups_passed
  return "latch [pin_name $source]"
}

if {$level eq "pcl" && [info exists ::env(CHECK_MAP)] && $::env(CHECK_MAP) ne ""} {
  set chain_faults $faults
  set lockups_passed 0
  set chains {}
  if {[catch {open $::env(CHECK_MAP)} handle]} {
    fault "chains: no chain map $::env(CHECK_MAP)"
  } else {
    foreach line [split [read $handle] "\n"] {
      set fields [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
      if {[llength $fields]} {
        dict lappend chains [lindex $fields 0] [lindex $fields 2]
      }
    }
    close $handle
  }
  set partition_order {u_search0 u_search1 u_encoder u_search2 u_search3}
  set returns 0
  set crossings 0
  dict for {chain names} $chains {
    set port_bit "\[$chain\]"
    if {$chain < 4} {
      foreach source [lrange $partition_order 0 end-1] sink [lrange $partition_order 1 end] {
        set found [scan_source [[[$block findInst $sink] findITerm scan_in$port_bit] getNet]]
        if {$found ne "latch $source/scan_out$port_bit"} {
          fault "chains: $sink/scan_in$port_bit takes $found, not a lockup latch behind $source/scan_out$port_bit"
        }
      }
      set expected "latch u_search3/scan_out$port_bit"
    } else {
      set expected "port scan_in$port_bit"
    }
    set left {}
    set leaf ""
    set stage_one ""
    foreach name $names {
      set second [expr {$stage_one ne ""}]
      if {$second && ![regexp {\.sync_out\$} $name]} {
        fault "chains: synchronizer stage $stage_one is followed by $name, not its second stage"
      }
      set stage_one [expr {[regexp {\.meta\$} $name] ? $name : ""}]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fault "chains: chain $chain names $name, which the DEF lacks"
        set expected none
        continue
      }
      set found [scan_source [[$inst findITerm SI] getNet]]
      if {$found ne $expected} {
        fault "chains: $name/SI takes $found, not $expected"
      }
      set expected "$name/QN"
      set this_leaf [clock_net $inst CLK]
      if {!$second && $this_leaf ne $leaf} {
        if {$leaf ne ""} {
          incr crossings
          dict set left $leaf 1
        }
        if {[dict exists $left $this_leaf]} {
          incr returns
          if {$returns <= 5} {
            fault "chains: chain $chain comes back to clock leaf $this_leaf at $name"
          }
        }
        set leaf $this_leaf
      }
    }
    if {$stage_one ne ""} {
      fault "chains: chain $chain ends on the synchronizer stage $stage_one"
    }
    set found [pin_name [launch_pin [[$block findBTerm scan_out$port_bit] getNet]]]
    if {$found ne $expected} {
      fault "chains: scan_out$port_bit takes $found, not $expected"
    }
  }
  if {$returns} {
    fault "chains: $returns returns to a clock leaf that a chain had left"
  }
  if {$faults == $chain_faults} {
    passed "chains: [dict size $chains] chains as mapped, $crossings links between clock leaves, $lockups_passed links out of partitions through lockup latches"
  }
}

# PINS
# Edge of each pin, and for the top the span of the column it must face
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
# Rules: port pattern, edge, column (or "") that the pin must lie over
switch $level {
  pcl_search {
    set pin_rules {* bottom ""}
  }
  pcl_encoder {
    set pin_rules {key_* top "" * bottom ""}
  }
  pcl {
    set pin_rules {
      key_valid top top
      key_tag* top top
      key_* top u_encoder
      result_* bottom top
      ahb_* left ""
      clk left ""
      hclk left ""
      rst_n left ""
      hresetn left ""
      scan_* left ""
      VDD * ""
      VSS * ""
    }
  }
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach {pattern edge column} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $column]
      break
    }
  }
  if {$rule eq ""} {
    fault "pins: $name has no edge in the floorplan"
    incr misplaced
    continue
  }
  lassign $rule edge column
  set actual [pin_edge $bterm]
  incr checked
  if {$actual ne $edge} {
    incr misplaced
    if {$misplaced <= 5} {
      fault "pins: $name is on the $actual edge, not the $edge edge"
    }
    continue
  }
  if {$column ne ""} {
    lassign [dict get $columns $column] left right
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x < $left || $x > $right} {
      incr misplaced
      if {$misplaced <= 5} {
        fault "pins: $name at x = $x um is not over the $column column ($left to $right um)"
      }
    }
  }
}
if {$misplaced} {
  fault "pins: $misplaced of $checked signal pins off their edge or column"
} else {
  passed "pins: $checked signal pins on their edges"
}

# ROUTED TOP PINS
# The edge assignment is frozen, and with it each edge's pin count and
# layers: north and south on M5, west on M4 and M6.
if {$level eq "pcl" && [info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  set frozen {top {121 M5} bottom {32 M5} left {109 {M4 M6}} right {0 {}}}
  set counts {top 0 bottom 0 left 0 right 0 inside 0}
  set off_layer 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set edge [pin_edge $bterm]
    dict incr counts $edge
    if {$edge eq "inside"} {
      continue
    }
    set layers [lindex [dict get $frozen $edge] 1]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
          incr off_layer
          fault "routed pins: [$bterm getName] is on $layer, not [join $layers { or }]"
        }
      }
    }
  }
  set wrong_count 0
  dict for {edge rule} $frozen {
    if {[dict get $counts $edge] != [lindex $rule 0]} {
      incr wrong_count
      fault "routed pins: [dict get $counts $edge] signal pins on the $edge edge, the frozen map has [lindex $rule 0]"
    }
  }
  if {[dict get $counts inside]} {
    incr wrong_count
    fault "routed pins: [dict get $counts inside] signal pins off every edge"
  }
  if {!$off_layer && !$wrong_count} {
    passed "routed pins: [join [lmap {edge rule} $frozen {expr {[lindex $rule 0] ? "[lindex $rule 0] $edge" : [continue]}}] {, }], every pin on its frozen layer"
  }

  # Each pin's shape and layer against the released table
  source flow/pcl/pins.tcl
  set moved 0
  foreach pin $released_pins {
    lassign $pin name layer x_min y_min x_max y_max
    set bterm [$block findBTerm $name]
    set shapes {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] \
            {*}[lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($dbu) / [$block getDbUnitsPerMicron]}]}]]
        }
      }
    }
    set released [list $layer {*}[lmap value [list $x_min $y_min $x_max $y_max] {format %.3f $value}]]
    if {$shapes ne [list $released]} {
      incr moved
      if {$moved <= 5} {
        fault "released pins: $name is [expr {[llength $shapes] ? [join $shapes {, }] : {missing}}], released as $released"
      }
    }
  }
  if {$moved} {
    fault "released pins: $moved of [llength $released_pins] pins differ from release 1.1"
  } else {
    passed "released pins: all [llength $released_pins] signal pins at their release 1.1 shape, layer and position"
  }
}

# ROUTING LAYERS
# Partitions route up to M6 and the top up to M7; the partitions' supply
# pins are on M6, where the top's M7 meets them.
set expected [expr {$level eq "pcl" ? "M7" : "M6"}]
set settings [open flow/$level/setup.tcl]
set text [read $settings]
close $settings
if {![regexp {set top_routing_layer (M\d)} $text -> layer] || $layer ne $expected} {
  fault "layers: flow/$level/setup.tcl does not route up to $expected"
} else {
  passed "layers: routing up to $layer"
}
set highest [[[ord::get_db] getTech] findLayer $expected]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
      if {!$supply && [$layer getRoutingLevel] > [$highest getRoutingLevel]} {
        fault "layers: pin [$bterm getName] is on [$layer getName], above $expected"
      }
      if {$supply && $level ne "pcl" && [$layer getName] ne "M6"} {
        fault "layers: supply pin [$bterm getName] is on [$layer getName], not M6"
      }
    }
  }
}

puts "check_floorplan $level: $faults faults"
exit [expr {$faults ? 1 : 0}]
