set level $::env(LEVEL)
set corner $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set sdc $::env(CHECK_SDC)
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF typical TT} $corner]

# LIBRARIES
# Named here in full, so that the check needs only the kit, the hand-off
# files and a plain timer. Standard cells first, since the first library
# read sets the time unit.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
    regexp {^(\w+)_(\d+)(\..*)$} $group -> name date suffix
    read_liberty $kit_dir/asap7sc7p5t_${name}_${vt}_${kit_corner}_nldm_$date$suffix
  }
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty $kit_dir/$master.lib
}
foreach library [split [string trim $::env(CHECK_VIEWS)]] {
  if {$library ne ""} {
    read_liberty $library
  }
}

# DESIGN AND CONSTRAINTS
read_verilog $netlist
link_design $level
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}

# Every message that reading the SDC prints is a fault, warnings too.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set printed [sta::redirect_string_end]
set faults 0
if {$failed} {
  puts "FAULT read_sdc: $message"
  incr faults
}
foreach line [split $printed \n] {
  if {[regexp {(Error|Warning|ERROR|WARNING)} $line]} {
    puts "FAULT read_sdc: $line"
    incr faults
  }
}

if {[llength [all_clocks]] == 0} {
  puts "FAULT $sdc defines no clock"
  incr faults
}

# A plain timer passes no edge through a clock gate whose test enable is
# held at 1, so in shift mode the registers behind the gates stand
# unclocked here. The count is printed, and judged only by sign-off.
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  puts "note: $unconstrained"
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "read_sdc_check %s %s %s: %d faults, setup %s ps, hold %s ps" $level [file tail $sdc] $corner $faults \
  [sta::format_time $setup 1] [sta::format_time $hold 1]]
exit [expr {$faults ? 1 : 0}]
