# SPARE CELLS
# Spares for metal-only changes stand in small clusters, one for each entry
# of the level's spare_clusters, beside the cells whose names its pattern
# matches. Each cluster takes the level's whole spare_mix and one pair of tie
# cells. Every name starts with the prefix, so the spares can be listed.
set spare_prefix spare_

proc spare_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match ${::spare_prefix}* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Short lower-case kind of a master, such as nand2 or dffhqn
proc spare_kind {master} {
  return [string tolower [regsub {x[0-9p]+f?_ASAP7_75t_\w+$} $master ""]]
}

# The port net at the root of a register's clock, up through clock gates
# and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inputs {}
    set clock_inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend clock_inputs $iterm
        }
      }
    }
    if {[llength $clock_inputs] == 1} {
      set net [[lindex $clock_inputs 0] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

# FREE SITES
# Rows as {index y_low y_high x_low x_high site_width orientation}, and for
# each row the x intervals that fixed cells, blocks and placed spares take
proc spare_rows {} {
  set rows {}
  set taken {}
  set by_height {}
  set row_height [[[lindex [[block] getRows] 0] getBBox] dy]
  set index 0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list $index [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    dict set taken $index {}
    dict lappend by_height [$box yMin] $index
    incr index
  }
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set indices [expr {[dict exists $by_height [$box yMin]] ? [dict get $by_height [$box yMin]] : {}}]
    if {[[$inst getMaster] isBlock] || [$box dy] > $row_height} {
      set indices {}
      foreach row $rows {
        if {[lindex $row 1] < [$box yMax] && [$box yMin] < [lindex $row 2]} {
          lappend indices [lindex $row 0]
        }
      }
    }
    foreach index $indices {
      dict lappend taken $index [list [$box xMin] [$box xMax]]
    }
  }
  return [list $rows $taken]
}

proc free_gaps {left right intervals} {
  set gaps {}
  set start $left
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval from to
    if {$from > $start} {
      lappend gaps [list $start [expr {min($from, $right)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $right} {
    lappend gaps [list $start $right]
  }
  return $gaps
}

# The free sites nearest to x y that fit a cell of the given width, as
# {row index, x}; rows come nearest first.
proc nearest_free_site {rows taken width x y} {
  set best {}
  set best_cost Inf
  foreach row $rows {
    lassign $row index low high left right site
    set dy [expr {abs(($low + $high) / 2.0 - $y)}]
    if {$dy >= $best_cost} {
      break
    }
    foreach gap [free_gaps $left $right [dict get $taken $index]] {
      lassign $gap gap_left gap_right
      set lowest [expr {$left + int(ceil(double($gap_left - $left) / $site)) * $site}]
      set highest [expr {$left + int(floor(double($gap_right - $width - $left) / $site)) * $site}]
      if {$lowest > $highest} {
        continue
      }
      set ideal [expr {$left + round(($x - $width / 2.0 - $left) / $site) * $site}]
      set place [expr {min(max($ideal, $lowest), $highest)}]
      set cost [expr {abs($place + $width / 2.0 - $x) + $dy}]
      if {$cost < $best_cost} {
        set best [list $index $place]
        set best_cost $cost
      }
    }
  }
  return $best
}

# INSERTION
# NAND inputs go to the tie-high cell and every other input to the tie-low
# cell, so a change that uses only some inputs of a gate leaves the others
# on their tie: a NAND2 or NOR2 with one input moved inverts, and an AO22
# with one pair moved is an AND2. Spare flip-flops hang on the clock of the
# registers that their cluster matched, so the tree builder balances them
# with those registers.
proc insert_spares {clusters mix} {
  set db [ord::get_db]
  lassign [spare_rows] rows taken
  set row_height [[[lindex [[block] getRows] 0] getBBox] dy]
  set total 0
  set ties 0
  foreach {cluster pattern} $clusters {
    set matched {}
    set sum_x 0.0
    set sum_y 0.0
    set clocks {}
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"
          || [string match ${::spare_prefix}* [$inst getName]] || ![regexp -- $pattern [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      lappend matched $inst
      if {[$master isSequential]} {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            set root [clock_root [$iterm getNet]]
            if {$root ne "NULL"} {
              dict incr clocks [$root getName]
            }
          }
        }
      }
    }
    if {![llength $matched]} {
      flow_fail "spares: cluster $cluster matches no cell ($pattern)"
      continue
    }
    set x [expr {$sum_x / [llength $matched]}]
    set y [expr {$sum_y / [llength $matched]}]
    set clock NULL
    if {[dict size $clocks]} {
      set counts [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $clocks]]
      set clock [[block] findNet [lindex $counts 0]]
    }

    # Tie cells first, in the middle of the cluster
    set masters [list TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R]
    foreach {master count} $mix {
      lappend masters {*}[lrepeat $count $master]
    }
    set ordered [lsort -real -index 0 [lmap row $rows {
      list [expr {abs(([lindex $row 1] + [lindex $row 2]) / 2.0 - $y)}] $row
    }]]
    set nearest [lmap entry $ordered {lindex $entry 1}]
    set numbers {}
    set farthest 0.0
    set placed {}
    foreach name $masters {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        flow_fail "spares: no master $name"
        continue
      }
      set site [nearest_free_site $nearest $taken [$master getWidth] $x $y]
      if {$site eq {}} {
        flow_fail "spares: no free site for $name in cluster $cluster"
        continue
      }
      lassign $site index place
      set row [lindex $rows $index]
      set kind [spare_kind $name]
      dict incr numbers $kind
      set inst [odb::dbInst_create [block] $master \
        "${::spare_prefix}${cluster}_${kind}_[expr {[dict get $numbers $kind] - 1}]"]
      $inst setOrient [lindex $row 6]
      $inst setLocation $place [lindex $row 1]
      $inst setPlacementStatus FIRM
      dict lappend taken $index [list $place [expr {$place + [$master getWidth]}]]
      set distance [expr {abs($place + [$master getWidth] / 2.0 - $x) + abs([lindex $row 1] + $row_height / 2.0 - $y)}]
      set farthest [expr {max($farthest, $distance)}]
      lappend placed $inst
    }

    # Ties and inputs
    set high [odb::dbNet_create [block] "${::spare_prefix}${cluster}_one"]
    set low [odb::dbNet_create [block] "${::spare_prefix}${cluster}_zero"]
    set flops 0
    foreach inst $placed {
      set master [[$inst getMaster] getName]
      if {[string match TIEHI* $master]} {
        [$inst findITerm H] connect $high
        incr ties
        continue
      }
      if {[string match TIELO* $master]} {
        [$inst findITerm L] connect $low
        incr ties
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          if {$clock eq "NULL"} {
            flow_fail "spares: cluster $cluster matches no register, so [$inst getName] has no clock"
            continue
          }
          $iterm connect $clock
          incr flops
        } elseif {[string match NAND* $master]} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      incr total
    }
    puts [format "spares: %s, %d cells and 2 ties within %.1f um of (%.1f, %.1f) um, the centre of %d matched cells; flip-flops on %s" \
      $cluster [expr {[llength $placed] - 2}] [microns [expr {round($farthest)}]] [microns [expr {round($x)}]] \
      [microns [expr {round($y)}]] [llength $matched] [expr {$flops ? [$clock getName] : "no clock"}]]
  }
  connect_supplies
  hold_spares
  puts "spares: $total cells and $ties tie cells in [expr {[llength $clusters] / 2}] clusters"
}

# REPAIR
# Spares are kept out of repair and resizing, and so are their tie nets. The
# tree builder refuses a register that is kept, so the spare flip-flops are
# freed for the tree alone.
proc hold_spares {} {
  set names [lmap inst [spare_insts] {$inst getName}]
  if {[llength $names]} {
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets ${::spare_prefix}*]
  }
}

proc free_spare_flops {} {
  set names {}
  foreach inst [spare_insts] {
    if {[[$inst getMaster] isSequential]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    unset_dont_touch [get_cells $names]
  }
}
