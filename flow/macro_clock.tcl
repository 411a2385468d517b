# SRAM PATH FLOORS
# An SRAM's lead is kept where every path through it holds setup at the
# release's 15 ps and hold at the flow's repair margin, so that hold repair
# has nothing to pad at the SRAM once the lead is set.
set macro_setup_floor 15
set macro_hold_floor 15

# CLOCK ARRIVALS
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return $late
}

proc mean_arrival {pins corner} {
  set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc is_sram {cell} {
  return [string match fakeram* [get_property $cell ref_name]]
}

proc sram_cells {} {
  return [get_cells -filter "ref_name =~ fakeram*" *]
}

proc sram_clock_pin {macro} {
  return [get_pins [get_full_name $macro]/clk]
}

proc sram_inputs {macro} {
  return [get_pins -of_objects $macro -filter "direction == input && name != clk"]
}

proc sram_outputs {macro} {
  return [get_pins -of_objects $macro -filter "direction == output"]
}

# Clock pins of the registers that launch the SRAM's inputs or capture its
# outputs. Other SRAMs and the ports are left out.
proc sram_registers {macro} {
  set cells [concat [get_fanin -to [sram_inputs $macro] -startpoints_only -only_cells] \
    [get_fanout -from [sram_outputs $macro] -endpoints_only -only_cells]]
  set names {}
  foreach cell $cells {
    if {[get_full_name $cell] ne "" && ![is_sram $cell]} {
      dict set names [get_full_name $cell] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[dict exists $names [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "[get_full_name $macro] exchanges data with no register"
  }
  return $pins
}

# Lead of the SRAM's clock ahead of the mean of its registers, by corner
proc sram_leads {macro registers} {
  set leads {}
  foreach corner {ss ff} {
    dict set leads $corner [expr {[mean_arrival $registers $corner] - [clock_arrival [sram_clock_pin $macro] $corner]}]
  }
  return $leads
}

# PATH SLACKS
proc worst_slack {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst slack of each of the four SRAM path kinds at SS and FF, keyed by
# corner and kind
proc sram_slacks {macro} {
  set slacks {}
  foreach corner {ss ff} {
    dict set slacks $corner read_setup [worst_slack max $corner -from $macro]
    dict set slacks $corner input_setup [worst_slack max $corner -to [sram_inputs $macro]]
    dict set slacks $corner input_hold [worst_slack min $corner -to [sram_inputs $macro]]
    dict set slacks $corner read_hold [worst_slack min $corner -from $macro]
  }
  return $slacks
}

# LEAD WINDOW
# A larger lead raises read setup and input hold, and takes as much from
# input setup and read hold. Each corner's window holds the leads at which
# all four keep their floors, taken from the slacks seen at the given leads.
proc sram_window {slacks leads} {
  set window {}
  foreach corner {ss ff} {
    set lead [dict get $leads $corner]
    set low {}
    set high {}
    foreach {kind floor side} [list read_setup $::macro_setup_floor low input_hold $::macro_hold_floor low \
                                   input_setup $::macro_setup_floor high read_hold $::macro_hold_floor high] {
      set slack [dict get $slacks $corner $kind]
      if {$slack eq {}} {
        continue
      }
      if {$side eq "low"} {
        lappend low [expr {$lead + $floor - $slack}]
      } else {
        lappend high [expr {$lead + $slack - $floor}]
      }
    }
    if {![llength $low] || ![llength $high]} {
      error "no SRAM paths bound the window at $corner"
    }
    dict set window $corner [list [tcl::mathfunc::max {*}$low] [tcl::mathfunc::min {*}$high]]
  }
  return $window
}

# Distance of the leads from the nearer edge of their window, the least of
# both corners, and that edge: low when the lead is too small, high when it
# is too large. The distance is negative outside the window.
proc window_margin {window leads} {
  set margin {}
  foreach corner {ss ff} {
    lassign [dict get $window $corner] low high
    set lead [dict get $leads $corner]
    foreach {distance edge} [list [expr {$lead - $low}] low [expr {$high - $lead}] high] {
      if {$margin eq {} || $distance < [lindex $margin 0]} {
        set margin [list $distance $edge]
      }
    }
  }
  return $margin
}

proc format_window {window leads} {
  set text {}
  foreach corner {ss ff} {
    lassign [dict get $window $corner] low high
    lappend text [format "%s %.1f in %.1f to %.1f" $corner [dict get $leads $corner] $low $high]
  }
  return [join $text ", "]
}

proc format_slacks {slacks corner} {
  set text {}
  foreach kind {read_setup input_setup input_hold read_hold} {
    set slack [dict get $slacks $corner $kind]
    lappend text [format "%s %s" [string map {_ " "} $kind] [expr {$slack eq {} ? "none" : [format %.1f $slack]}]]
  }
  return [join $text ", "]
}

# CLOCK BRANCHES
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Clock buffers left with no load go, and so do their nets.
proc drop_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $inst]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# The net one buffer above the given one, or NULL at a clock gate or at the
# net of the clock port
proc parent_clock_net {net} {
  set driver [clock_net_driver $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return NULL
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  if {$upper eq "NULL" || [llength [$upper getBTerms]] || [clock_net_driver $upper] eq "NULL"} {
    return NULL
  }
  return $upper
}

proc update_estimates {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# Puts a buffer of the given cell in front of a load pin beside the SRAM's
# clock pin, on the side away from the SRAM
proc buffer_sram_clock {macro load cell name} {
  set inst [[block] findInst [get_full_name $macro]]
  set pin_box [[$inst findITerm clk] getBBox]
  set inst_box [$inst getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set macro_x [microns [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]]
  set x [expr {$pin_x < $macro_x ? $pin_x - $::macro_clock_offset : $pin_x + $::macro_clock_offset}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $load \
    -location [list $x $pin_y] -buffer_name $name -net_name $name]
  return [[block] findInst [get_full_name $buffer]]
}

proc remove_sram_buffer {buffer} {
  set output [[$buffer findITerm Y] getNet]
  set input [[$buffer findITerm A] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $buffer} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc sram_label {macro} {
  return [regsub -all {[^A-Za-z0-9]} [get_full_name $macro] _]
}

# The SRAM's own clock driver, put in on the first call
proc sram_clock_driver {macro} {
  set iterm [[[block] findInst [get_full_name $macro]] findITerm clk]
  set driver [clock_net_driver [$iterm getNet]]
  if {$driver ne "NULL" && [string match clkown_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return [buffer_sram_clock $macro [sram_clock_pin $macro] $::macro_clock_driver clkown_[sram_label $macro]]
}

# The driver and the delay buffers ahead of it, the furthest last
proc sram_clock_cells {driver} {
  set cells [list $driver]
  while 1 {
    set upstream [clock_net_driver [[[lindex $cells end] findITerm A] getNet]]
    if {$upstream eq "NULL" || ![string match clkdly_* [[$upstream getInst] getName]]} {
      return $cells
    }
    lappend cells [$upstream getInst]
  }
}

proc sram_branch_input {driver} {
  return [[lindex [sram_clock_cells $driver] end] findITerm A]
}

proc sram_clock_slew {macro} {
  return [get_property [sram_clock_pin $macro] slew_max]
}

# AIMING THE SRAM CLOCKS
# Each SRAM's window is taken where the tree builder left it. Its clock pin
# then gets a driver of its own, whose input climbs the tree one net at a
# time while the lead is short of the window's middle and the pin's slew
# stays in bounds. Every branch so moved loads the net it joins, so the
# climb is done for every SRAM twice before any delay is set. Delay buffers
# then go in front of each driver while they bring the leads nearer the
# middle, each of the cell that does so most. Parasitics come from the
# global routes throughout.
proc sram_clock_plan {macro} {
  set registers [sram_registers $macro]
  set leads [sram_leads $macro $registers]
  set window [sram_window [sram_slacks $macro] $leads]
  puts "clock: [get_full_name $macro] on the tree, [format_window $window $leads]"
  return [list $registers $window]
}

proc climb_sram_clock {macro plan} {
  lassign $plan registers window
  set driver [sram_clock_driver $macro]
  update_estimates
  set margin [window_margin $window [sram_leads $macro $registers]]
  while {[lindex $margin 1] eq "low"} {
    set input [sram_branch_input $driver]
    set feed [$input getNet]
    set upper [parent_clock_net $feed]
    if {$upper eq "NULL"} {
      return
    }
    $input disconnect
    $input connect $upper
    update_estimates
    if {[sram_clock_slew $macro] > $::macro_clock_slew} {
      $input disconnect
      $input connect $feed
      update_estimates
      return
    }
    drop_unloaded_buffers $feed
    set margin [window_margin $window [sram_leads $macro $registers]]
  }
}

proc delay_sram_clock {macro plan} {
  lassign $plan registers window
  set driver [sram_clock_driver $macro]
  set margin [window_margin $window [sram_leads $macro $registers]]
  set added [expr {[llength [sram_clock_cells $driver]] - 1}]
  while {[lindex $margin 1] eq "high" && $added < $::macro_clock_limit} {
    set buffer [buffer_sram_clock $macro [sram_branch_input $driver] [lindex $::macro_clock_delay_cells 0] \
      clkdly_[sram_label $macro]_$added]
    update_estimates
    set best {}
    foreach cell $::macro_clock_delay_cells {
      replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$cell] 0]
      set trial [window_margin $window [sram_leads $macro $registers]]
      if {[lindex $trial 0] > [lindex $margin 0] && ($best eq {} || [lindex $trial 0] > [lindex $best 1 0])} {
        set best [list $cell $trial]
      }
    }
    if {$best eq {}} {
      remove_sram_buffer $buffer
      update_estimates
      return
    }
    lassign $best cell margin
    replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$cell] 0]
    incr added
  }
}

# The branch is then kept as it stands, since repair would otherwise size
# its cells for slew and undo the delay.
proc keep_sram_clock {macro plan} {
  lassign $plan registers window
  set name [get_full_name $macro]
  set cells [sram_clock_cells [sram_clock_driver $macro]]
  foreach inst $cells {
    set_dont_touch [get_cells [$inst getName]]
  }
  set slew [sram_clock_slew $macro]
  if {$slew > $::macro_clock_slew} {
    flow_fail [format "clock: %s clock slew %.1f ps over %s ps" $name $slew $::macro_clock_slew]
  }
  set branch [[[[lindex $cells end] findITerm A] getNet] getName]
  set leads [sram_leads $macro $registers]
  lassign [window_margin $window $leads] distance
  puts [format "clock: %s from %s, %d delay buffers, %s, %.1f ps %s the window" \
    $name $branch [expr {[llength $cells] - 1}] \
    [format_window $window $leads] [expr {abs($distance)}] [expr {$distance >= 0 ? "inside" : "outside"}]]
}
