# RUN SETTINGS
set level $::env(LEVEL)
set stage $::env(STAGE)
set run_dir $::env(RUN_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $run_dir/reports
set stage_start [clock milliseconds]

source flow/platform.tcl
source flow/strip.tcl

set stage_order {floorplan pdn global_place detail_place clock route eco}

proc previous_stage {stage} {
  set index [lsearch -exact $::stage_order $stage]
  return [lindex $::stage_order [expr {$index - 1}]]
}

# DATABASE QUERIES
proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

# Block instances whose names match a regular expression
proc find_macros {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Instances in the order of the number that follows a prefix in their names
proc sort_by_number {insts prefix} {
  set keyed {}
  foreach inst $insts {
    if {![regexp "${prefix}(\\d+)" [$inst getName] -> number]} {
      error "[$inst getName] has no number after $prefix"
    }
    lappend keyed [list $number $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

proc find_one_macro {pattern} {
  set found [find_macros $pattern]
  if {[llength $found] != 1} {
    error "expected one macro matching '$pattern', found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Width and height of a master in microns
proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Places a macro with its lower-left corner at x y after turning it
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# STRIP GEOMETRY
# Column boxes in top-level microns, keyed by column name
proc strip_columns {} {
  set x $::strip_west_margin
  set bottom [expr {$::strip_margin + $::band_height}]
  set top [expr {$::strip_height - $::strip_margin}]
  set boxes {}
  foreach {name width} $::strip_layout {
    if {$name ne "channel"} {
      dict set boxes $name [list $x $bottom [expr {$x + $width}] $top]
    }
    set x [expr {$x + $width}]
  }
  return $boxes
}

proc partition_height {} {
  return [expr {$::strip_height - 2 * $::strip_margin - $::band_height}]
}

proc column_width {name} {
  lassign [dict get [strip_columns] $name] left bottom right top
  return [expr {$right - $left}]
}

# MESSAGES
# Runs a script and returns what it printed, so that warnings can be judged
proc capture {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  return $text
}

set flow_failures {}

proc flow_fail {message} {
  lappend ::flow_failures $message
  puts "FLOW-FAIL $message"
}

# SAVING
proc save_stage {name} {
  write_db $::run_dir/$name.odb
  write_def $::run_dir/$name.def
  write_verilog $::run_dir/$name.v
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  puts [format "stage %s of %s took %.1f s" $name $::level $seconds]
  set out [open $::run_dir/reports/$name.runtime w]
  puts $out [format %.1f $seconds]
  close $out
}

proc finish_stage {} {
  if {[llength $::flow_failures]} {
    puts "stage $::stage of $::level failed: [llength $::flow_failures] checks"
    exit 1
  }
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# OUTLINE AND ROWS
# Die and core in microns, with margins {left bottom right top}; the core is
# snapped to whole sites and rows.
proc make_outline {width height margins} {
  if {[llength $margins] == 1} {
    set margins [lrepeat 4 $margins]
  }
  lassign $margins left bottom right top
  set core_width [snap_down [expr {$width - $left - $right}] 0.054]
  set core_height [snap_down [expr {$height - $bottom - $top}] 0.27]
  initialize_floorplan -site $::site_name \
    -die_area [list 0 0 $width $height] \
    -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
  source $::platform_dir/openRoad/make_tracks.tcl
}

proc core_box {} {
  set box [[block] getCoreArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# TAPS
# Taps 25 um apart keep every cell within the kit's 30 um of a tap along
# both wells. Rows are cut back from every macro by the keep-out, and a row
# piece too short for a tap is dropped.
proc insert_taps {} {
  tapcell -distance 25 \
    -tapcell_master $::tap_master \
    -endcap_master $::tap_master \
    -halo_width_x $::macro_keepout \
    -halo_width_y $::macro_keepout
}

# HOLD REPAIR
# Functional paths get the margin that the top's flat timing takes from
# them. The links between neighbouring flops of a scan chain stay inside one
# level and see no flat timing, so they get a small margin of their own.
# The false path keeps the second pass off them and is taken off again; the
# SDC has no such exception.
proc repair_hold {args} {
  set scan_inputs [get_pins -quiet */SI]
  repair_timing -hold -hold_margin $::shift_hold_margin {*}$args
  if {[llength $scan_inputs]} {
    set_false_path -hold -to $scan_inputs
  }
  repair_timing -hold -hold_margin $::hold_margin {*}$args
  if {[llength $scan_inputs]} {
    unset_path_exceptions -hold -to $scan_inputs
  }
}
