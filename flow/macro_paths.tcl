source flow/platform.tcl
source flow/macro_clock.tcl

# SRAM paths of a routed level at SS and FF, with its hold buffers:
# each SRAM's lead and window, setup and hold on its read paths and into
# its inputs, and its clock arrival against the registers' mean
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
  foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    read_liberty -corner $corner [macro_liberty $master]
  }
  # The top reads its partitions by their timing views of each corner.
  if {$level eq "pcl"} {
    foreach block {pcl_search pcl_encoder} {
      read_liberty -corner $corner $block_dir/$block/${block}_$view_corner.lib
    }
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
set sram_names [lmap macro [sram_cells] {get_full_name $macro}]
set sram_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set classes {}
  set at_sram 0
  foreach sink [hold_sinks $inst] {
    if {[file dirname $sink] in $sram_names} {
      set at_sram 1
    }
    regsub -all {\\?\[[0-9]+\\?\]} $sink {[*]} class
    regsub {\$_[A-Z_0-9]+_} $class {} class
    lappend classes $class
  }
  foreach class [lsort -unique $classes] {
    dict incr by_sink $class
  }
  incr sram_buffers $at_sram
}
puts "macro paths: $level hold buffers ahead of SRAM pins $sram_buffers"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $by_sink] {
  puts [format "macro paths: %s hold buffers ahead of %s %d" $level $class $count]
}

# CLOCK ARRIVALS
# Each SRAM against the mean of every register, as release 2.0 reported it
set macros [sram_cells]
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![is_sram [$pin instance]]} {
    lappend registers $pin
  }
}
foreach corner {ss ff} {
  set mean [mean_arrival $registers $corner]
  foreach macro $macros {
    puts [format "macro paths: %s %s clock %s %.1f ps ahead of the registers' mean" \
      $level $corner [get_full_name $macro] [expr {$mean - [clock_arrival [sram_clock_pin $macro] $corner]}]]
  }
}

# LEADS AND WINDOWS
# Each SRAM's lead against the registers that it exchanges data with, the
# window of leads at which its paths keep their floors, and its path slacks
foreach macro $macros {
  set name [get_full_name $macro]
  set leads [sram_leads $macro [sram_registers $macro]]
  set slacks [sram_slacks $macro]
  set window [sram_window $slacks $leads]
  lassign [window_margin $window $leads] distance
  puts [format "macro paths: %s %s lead %s, %.1f ps %s the window" $level $name [format_window $window $leads] \
    [expr {abs($distance)}] [expr {$distance >= 0 ? "inside" : "outside"}]]
  foreach corner {ss ff} {
    puts "macro paths: $level $name $corner [format_slacks $slacks $corner]"
  }
}

# SLACKS
set inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
foreach corner {ss ff} {
  set figures {}
  foreach {label kind args} [list "read setup" max [list -from $macros] "input setup" max [list -to $inputs] \
                                  "input hold" min [list -to $inputs] "read hold" min [list -from $macros]] {
    set slack [worst_slack $kind $corner {*}$args]
    lappend figures [format "%s %s ps" $label [expr {$slack eq {} ? "none" : [format %.1f $slack]}]]
  }
  puts "macro paths: $level $corner [join $figures {, }]"
}
