set design $::env(PORT_DESIGN)
set corner $::env(PORT_CORNER)
set out $::env(PORT_OUT)
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF typical TT} $corner]

# LIBRARIES
# Standard cells first, since the first library read sets the time unit
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
    regexp {^(\w+)_(\d+)(\..*)$} $group -> name date suffix
    read_liberty $kit_dir/asap7sc7p5t_${name}_${vt}_${kit_corner}_nldm_$date$suffix
  }
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty $kit_dir/$master.lib
}

# DESIGN
# The view: the top's timing view in a wrapper with the same ports. The
# flat design: every level's netlist, each partition's parasitics read on
# each of its instances.
if {$design eq "view"} {
  read_liberty $::env(PORT_VIEW)
  read_verilog $::env(PORT_WRAPPER)
  link_design pcl_view
} else {
  foreach netlist $::env(PORT_NETLISTS) {
    read_verilog $netlist
  }
  link_design pcl
  foreach {instance spef} $::env(PORT_PARASITICS) {
    if {$instance eq "."} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}
read_sdc $::env(PORT_SDC)

# PORT SLACK
# Worst setup and hold slack of every path through each port, in ps
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set table [open $out w]
foreach port [lsort [lmap pin [get_ports *] {get_full_name $pin}]] {
  if {$port in $clock_ports} {
    continue
  }
  set pin [get_ports $port]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $table [format "%s %s %s %s" $port [get_property $pin direction] $setup $hold]
}
close $table
puts "port timing: $design at the $corner corner, [llength [get_ports *]] ports written to $out"
