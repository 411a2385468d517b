# SPARE LIST
# Every spare cell of one level's routed database, appended to the list as
# level, instance, cell, lower-left x and y in um and orientation. A spare
# that is no longer spare, or a cluster short of its mix, fails the list.
source flow/spares.tcl
set level $::env(LEVEL)
source flow/$level/place.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set faults 0
proc fault {message} {
  incr ::faults
  puts "FAULT spares $::level: $message"
}

set names {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set spares [lmap name [lsort $names] {$block findInst $name}]
set tie_nets {}
foreach inst $spares {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] [$inst getName]
      }
    }
  }
}

# UNUSED
# Inputs on the cluster's tie nets, clocks on the tree, outputs open, and
# every spare kept out of repair
set found {}
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![$inst isPlaced]} {
    fault "$name is not placed"
  }
  if {![$inst isDoNotTouch]} {
    fault "$name is not kept out of repair"
  }
  if {![regexp "^${spare_prefix}(.+)_\[a-z0-9\]+_\\d+\$" $name -> cluster] || ![dict exists $spare_clusters $cluster]} {
    fault "$name names no cluster of the level"
    continue
  }
  dict incr found "$cluster $master"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* $master]} {
        if {$net eq "NULL"} {
          fault "$name/$pin ties nothing"
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isOutputSignal] && ![string match ${spare_prefix}${cluster}_* [[$load getInst] getName]]} {
            fault "$name/$pin drives [[$load getInst] getName], which is no spare of its cluster"
          }
        }
      } elseif {$net ne "NULL"} {
        fault "$name/$pin drives [$net getName]"
      }
    } elseif {$net eq "NULL"} {
      fault "$name/$pin is open"
    } elseif {[$mterm getSigType] eq "CLOCK"} {
      if {[dict exists $tie_nets [$net getName]]} {
        fault "$name/$pin is tied, not clocked"
      }
    } elseif {![dict exists $tie_nets [$net getName]]
              || ![string match ${spare_prefix}${cluster}_* [dict get $tie_nets [$net getName]]]} {
      fault "$name/$pin is on [$net getName], not a tie of its cluster"
    }
  }
}

# COMPLETE
# Each cluster holds the whole mix and one pair of ties.
foreach {cluster pattern} $spare_clusters {
  foreach {master count} [concat $spare_mix TIEHIx1_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 1] {
    set have [expr {[dict exists $found "$cluster $master"] ? [dict get $found "$cluster $master"] : 0}]
    if {$have != $count} {
      fault "cluster $cluster has $have $master, its mix $count"
    }
  }
}

# LIST
set out [open $::env(SPARE_LIST) a]
set cells 0
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $out [format "%s,%s,%s,%.3f,%.3f,%s" $level [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient]]
  if {![string match TIE* [[$inst getMaster] getName]]} {
    incr cells
  }
}
close $out
if {$faults} {
  puts "spares $level: $faults faults"
  exit 1
}
puts "ok    spares $level: $cells spares and [expr {[llength $spares] - $cells}] tie cells in [expr {[llength $spare_clusters] / 2}] clusters, inputs tied, outputs open, kept out of repair"
