# HOLD CHAINS ON SETUP MISSES
# Hold repair builds a chain from regular-threshold delay cells, whose delay
# at SS is about three times that at FF, so a chain sized for hold at FF
# costs its register dearly at SS. On the routed layout each buffer on the
# hold path of a register that misses the setup target may take a cell of
# the same family, no larger and of any threshold, that gives the register
# more setup while the worst hold through the buffer over both corners
# keeps the flow's margin. Buffers nearest the register go first.
proc chain_cells {master} {
  set name [$master getName]
  if {[regexp {^HB([1-4])xp67_ASAP7_75t_(R|L|SL)$} $name -> size]} {
    set names {}
    for {set smaller 1} {$smaller <= $size} {incr smaller} {
      foreach flavour {R L SL} {
        lappend names HB${smaller}xp67_ASAP7_75t_$flavour
      }
    }
  } elseif {[regexp {^(BUFx\d+f?)_ASAP7_75t_(R|L|SL)$} $name -> family]} {
    set names [lmap flavour {R L SL} {string cat $family _ASAP7_75t_ $flavour}]
  } else {
    return {}
  }
  set masters {}
  foreach candidate $names {
    set found [[ord::get_db] findMaster $candidate]
    if {$found ne "NULL" && $candidate ne $name} {
      lappend masters $found
    }
  }
  return $masters
}

proc worst_hold_through {pin} {
  set worst Inf
  foreach corner {ss ff} {
    set paths [find_timing_paths -path_delay min -corner $corner -through $pin -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

proc endpoint_setup {end} {
  set paths [find_timing_paths -path_delay max -corner ss -to $end -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : Inf}]
}

proc resize_hold_chains {setup_target hold_margin} {
  set resized {}
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $setup_target]
  foreach setup_path $ends {
    set end [get_property $setup_path endpoint]
    set hold_path [lindex [find_timing_paths -path_delay min -to $end -group_path_count 1] 0]
    if {$hold_path eq ""} {
      continue
    }
    set chain {}
    foreach point [get_property $hold_path points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^((?:hold|input)\d+)/Y$} $name -> inst]} {
        lappend chain $inst
      }
    }
    set before [endpoint_setup $end]
    foreach inst [lreverse $chain] {
      if {[endpoint_setup $end] >= $setup_target} {
        break
      }
      set db_inst [[block] findInst $inst]
      set master [$db_inst getMaster]
      set best $master
      set best_setup [endpoint_setup $end]
      foreach candidate [chain_cells $master] {
        $db_inst swapMaster $candidate
        set setup [endpoint_setup $end]
        if {$setup > $best_setup && [worst_hold_through [get_pins $inst/Y]] >= $hold_margin} {
          set best $candidate
          set best_setup $setup
        }
      }
      $db_inst swapMaster $best
      if {$best ne $master} {
        dict set resized $inst [$best getName]
      }
    }
    puts [format "eco: %s setup %.1f ps, now %.1f ps" [get_full_name $end] $before [endpoint_setup $end]]
  }
  return $resized
}
