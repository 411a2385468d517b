source flow/platform.tcl

# SRAM paths of a routed partition at SS and FF, with its hold buffers:
# setup on the read paths, setup and hold into the SRAM inputs, and the
# SRAMs' clock arrival against the registers' mean
set level $::env(LEVEL)
set block_dir $::env(BLOCK_DIR)
set corners {ss {SS slow} ff {FF fast}}

define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
  lassign $names kit_corner view_corner
  foreach vt {R L SL} {
    foreach library [cell_libraries $vt $kit_corner] {
      read_liberty -corner $corner $library
    }
  }
  foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty -corner $corner [macro_liberty $master]
  }
}
read_db $block_dir/$level/final.odb
set scan_en_free 0
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
dict for {corner names} $corners {
  read_spef -corner $corner $block_dir/$level/final_[lindex $names 1].spef
}

proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return $late
}

proc worst_slack {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# HOLD BUFFERS
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "macro paths: $level hold buffers $hold_buffers"

# HOLD BUFFERS BY SINK
# Each chain of hold buffers is followed to the pins that it feeds, and the
# buffers are counted by the register or macro pin at its end, bit indices
# taken out, so that a rise can be traced to the inputs that took it.
proc hold_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[string match hold* [$load_inst getName]]} {
        lappend sinks {*}[hold_sinks $load_inst]
      } else {
        lappend sinks "[$load_inst getName]/[[$load getMTerm] getName]"
      }
    }
  }
  return $sinks
}
set by_sink [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set classes {}
  foreach sink [hold_sinks $inst] {
    regsub -all {\\?\[[0-9]+\\?\]} $sink {[*]} class
    regsub {\$_[A-Z_0-9]+_} $class {} class
    lappend classes $class
  }
  foreach class [lsort -unique $classes] {
    dict incr by_sink $class
  }
}
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $by_sink] {
  puts [format "macro paths: %s hold buffers ahead of %s %d" $level $class $count]
}

# CLOCK ARRIVALS
set macros [get_cells -filter "ref_name =~ fakeram*" *]
foreach corner {ss ff} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
      lappend arrivals [late_arrival $pin $corner]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach macro $macros {
    set arrival [late_arrival [get_pins [get_full_name $macro]/clk] $corner]
    puts [format "macro paths: %s %s clock %s %.1f ps ahead of the registers' mean" \
      $level $corner [get_full_name $macro] [expr {$mean - $arrival}]]
  }
}

# SLACKS
set inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
foreach corner {ss ff} {
  puts [format "macro paths: %s %s read setup %s ps, input setup %s ps, input hold %s ps" $level $corner \
    [worst_slack max $corner -from $macros] [worst_slack max $corner -to $inputs] [worst_slack min $corner -to $inputs]]
}
