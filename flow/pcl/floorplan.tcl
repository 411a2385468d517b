# OUTLINE
# The core reaches into the north margin by the key rows (see KEY ROWS) and
# one empty row below them, so the grid covers them; the partitions still
# end one margin short of the north edge.
set key_rows 2
make_outline $strip_width $strip_height \
  [list $strip_west_margin $strip_margin $strip_margin [expr {$strip_margin - ($key_rows + 1) * 0.27}]]
lassign [core_box] core_left core_bottom core_right core_top
set columns [strip_columns]

# PARTITIONS
# Each partition instance stands in the strip column of its own name, in R0,
# from the band up to the north edge of the core.
set partitions [find_macros {^u_(search[0-3]|encoder)$}]
if {[llength $partitions] != 5} {
  error "expected four search partitions and the encoder, found [llength $partitions]"
}
foreach inst $partitions {
  lassign [dict get $columns [$inst getName]] left bottom
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# TOP COLUMN MACROS
# Side by side at the north end, the 64x256 in MY and the 256x128 in R0, so
# that their pin edges share one channel above the top tree and resolver.
lassign [dict get $columns top] column_left column_bottom column_right column_top
set low_half [find_one_macro {u_leaf_low\.}]
set high_half [find_one_macro {u_leaf_high\.}]
lassign [master_size $low_half] low_width low_height
lassign [master_size $high_half] high_width high_height
put_macro $low_half [expr {$column_left + $macro_keepout}] \
  [snap_down [expr {$column_top - $low_height}] 0.048] MY
put_macro $high_half [snap_down [expr {$column_right - $macro_keepout - $high_width}] 0.054] \
  [snap_down [expr {$column_top - $high_height}] 0.048] R0

# CHANNELS
# Plain channels carry straps and the odd vertical hop, never cells.
set channels {}
set x $strip_west_margin
foreach {name width} $strip_layout {
  if {$name eq "channel"} {
    lappend channels [list $x [expr {$core_bottom + $band_height}] [expr {$x + $width}] $core_top]
  }
  set x [expr {$x + $width}]
}
foreach box $channels {
  create_blockage -region $box
}

proc in_channel {box} {
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach channel $::channels {
    lassign $channel left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# PINS
# Every pin keeps the shape, layer and position of release 1.1, so that the
# chip's routing to the block is unchanged. The shapes are drawn as they
# were, since place_pin rounds their widths. The key field pins stood
# straight above the encoder's key pins there, and the offset that the
# encoder's new pins leave is reported.
source flow/pcl/pins.tcl
set placed 0
foreach pin $released_pins {
  lassign $pin name layer x_min y_min x_max y_max
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "released pin $name is not a port of the top"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value [list $x_min $y_min $x_max $y_max] {ord::microns_to_dbu $value}]
  $bpin setPlacementStatus FIRM
  incr placed
}
if {$placed != [llength [get_ports *]]} {
  error "pins: $placed released pins for [llength [get_ports *]] ports"
}
puts "pins: $placed pins at their released positions"

set encoder [[block] findInst u_encoder]
set worst 0.0
foreach port [get_ports {key_dst_addr* key_src_addr* key_dst_port* key_src_port* key_protocol*}] {
  set bterm [[block] findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] eq $encoder} {
      set box [$iterm getBBox]
      set pin_box [[lindex [$bterm getBPins] 0] getBBox]
      set offset [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]])}]
      set worst [expr {max($worst, $offset)}]
    }
  }
}
puts [format "pins: key pins within %.3f um of the encoder's key pins along the edge" $worst]

# TAPS AND SCAN
# Row pieces that tapcell leaves in the channels go, with their taps.
insert_taps
set cleared 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} && [in_channel [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  }
}
foreach row [[block] getRows] {
  if {[in_channel [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr cleared
  }
}
puts "channels: $cleared row pieces removed"

# KEY ROWS
# Above the partitions only the encoder keeps its rows in the north margin:
# they hold the key inputs' port buffers, straight below the key pins.
# tapcell cuts them back by the keep-out, so they are made again here with
# a tap at each end and at every tap pitch between. The row on the
# encoder's edge stays empty, because its lower rail would lie on the
# encoder's edge, where no via to the straps fits.
set tap_pitch 25.0
set encoder_box [$encoder getBBox]
set partition_top [$encoder_box yMax]
set removed 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      && [[$inst getBBox] yMin] >= $partition_top} {
    odb::dbInst_destroy $inst
  }
}
foreach row [[block] getRows] {
  if {[[$row getBBox] yMin] >= $partition_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}

set site [[lindex [[block] getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set sites [expr {[$encoder_box dx] / $site_width}]
set tap [[ord::get_db] findMaster $tap_master]
set tap_sites [expr {[$tap getWidth] / $site_width}]
set tap_step [expr {int($tap_pitch * [[block] getDbUnitsPerMicron] / $site_width)}]
set first_row [expr {round(([microns $partition_top] - $core_bottom) / [microns $row_height]) + 1}]
for {set index 0} {$index < $key_rows} {incr index} {
  set row_number [expr {$first_row + $index}]
  set orientation [expr {$row_number % 2 ? "MX" : "R0"}]
  set y [expr {$partition_top + ($index + 1) * $row_height}]
  odb::dbRow_create [block] "ROW_${row_number}_key" $site [$encoder_box xMin] $y $orientation HORIZONTAL \
    $sites $site_width
  set tap_columns [list 0 [expr {$sites - $tap_sites}]]
  for {set column $tap_step} {$column < $sites - $tap_step / 2} {incr column $tap_step} {
    lappend tap_columns $column
  }
  foreach column $tap_columns {
    set inst [odb::dbInst_create [block] $tap "TAP_key_${row_number}_$column"]
    $inst setOrient $orientation
    $inst setLocation [expr {[$encoder_box xMin] + $column * $site_width}] $y
    $inst setPlacementStatus FIRM
  }
}
puts "key rows: $removed row pieces above the partitions removed, $key_rows rows of $sites sites over the encoder"
swap_scan_flops scan_en
connect_supplies

floorplan_report
save_stage floorplan
