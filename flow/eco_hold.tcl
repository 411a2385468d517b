# HOLD BUFFERS ON SETUP MISSES
# Hold repair before the tree and routing can leave a chain of hold
# buffers in front of a register whose hold, on the routed layout, no longer
# needs it, while its setup misses. Such buffers are taken out, nearest the
# register first, while the register's worst hold over both corners keeps
# the flow's hold margin. A buffer's share of the hold path is its delay
# with the wire into it, so the estimate holds once the shorter net is
# routed again. An endpoint named in end_margins keeps its own margin.

proc path_point_arrivals {path} {
  set points {}
  foreach point [get_property $path points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  return $points
}

proc surplus_hold_buffers {setup_limit hold_margin {end_margins {}}} {
  set default_margin $hold_margin
  set chosen {}
  set paths {}
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $setup_limit]
  foreach setup_path $ends {
    set end [get_property $setup_path endpoint]
    set hold_margin $default_margin
    if {[dict exists $end_margins [get_full_name $end]]} {
      set hold_margin [dict get $end_margins [get_full_name $end]]
    }
    set hold_path [lindex [find_timing_paths -path_delay min -to $end -group_path_count 1] 0]
    if {$hold_path eq ""} {
      continue
    }
    set hold [get_property $hold_path slack]
    set hold_path_slack $hold
    set previous ""
    set buffers {}
    foreach point [path_point_arrivals $hold_path] {
      lassign $point pin arrival
      if {[regexp {^(.*)/Y$} $pin -> name] && [string match hold* $name] && $previous ne ""} {
        set inst [[block] findInst $name]
        if {$inst ne "NULL" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
          lappend buffers [list $name [expr {$arrival - [lindex $previous 1]}]]
        }
      }
      # The arrival before a buffer's input pin counts the wire into it
      if {![regexp {/A$} $pin]} {
        set previous $point
      }
    }
    # Buffers taken out for other registers are gone from this path too.
    # Where that leaves less than the margin, the nearest of them stay.
    foreach entry $buffers {
      lassign $entry name delay
      if {$name in $chosen} {
        set hold [expr {$hold - $delay}]
      }
    }
    foreach entry [lreverse $buffers] {
      lassign $entry name delay
      if {$hold >= $hold_margin} {
        break
      }
      set index [lsearch -exact $chosen $name]
      if {$index >= 0} {
        set chosen [lreplace $chosen $index $index]
        set hold [expr {$hold + $delay}]
      }
    }
    lappend paths [list $hold_path_slack $buffers $hold_margin]
    set taken 0
    foreach entry [lreverse $buffers] {
      lassign $entry name delay
      if {$name in $chosen} {
        continue
      }
      if {$hold - $delay < $hold_margin} {
        break
      }
      set hold [expr {$hold - $delay}]
      lappend chosen $name
      incr taken
    }
    if {$taken} {
      puts [format "eco: %s setup %.1f ps, %d of %d hold buffers out, hold about %.1f ps" \
        [get_full_name $end] [get_property $setup_path slack] $taken [llength $buffers] $hold]
    }
  }

  # A buffer that a later register took out may sit on the path of one
  # already passed, so every path is checked again until none falls short.
  set changed 1
  while {$changed} {
    set changed 0
    foreach entry $paths {
      lassign $entry hold buffers hold_margin
      foreach buffer $buffers {
        lassign $buffer name delay
        if {$name in $chosen} {
          set hold [expr {$hold - $delay}]
        }
      }
      foreach buffer [lreverse $buffers] {
        if {$hold >= $hold_margin} {
          break
        }
        lassign $buffer name delay
        set index [lsearch -exact $chosen $name]
        if {$index >= 0} {
          set chosen [lreplace $chosen $index $index]
          set hold [expr {$hold + $delay}]
          set changed 1
        }
      }
    }
  }
  return $chosen
}
