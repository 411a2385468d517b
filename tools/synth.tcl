set sources [lassign $argv level out_dir]
if {$level eq "" || $out_dir eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCE..."
}
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}
file mkdir $out_dir
set_thread_count [setting SYNTH_THREADS 4]

# SPEED GRADE
# The SDC stops on a missing or unknown SPEED_GRADE, but here a failed SDC
# command is only a warning (SDC-002), so the grade is required before the
# SDC and its clock checked after it.
set speed_grade [setting SPEED_GRADE]

# LIBRARIES
read_liberty {*}[setting SYNTH_LIBS]
read_liberty {*}[setting SYNTH_MACRO_LIBS]

# CELL CHOICE
# DFFHQx4 has no scan twin, so every flip-flop must be a DFFHQN that the scan
# step can swap for an SDFH. Scan flops, latches, falling-edge and asynchronous
# flops are left to later steps or not wanted. The thin xp and x1p cells are
# barred as in the platform, for pin access.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Registers keep their names and polarity, so that the check against the RTL
# and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set read_options {}
foreach module [setting SYNTH_BLACKBOXES " "] { lappend read_options -blackbox $module }
foreach parameter [setting SYNTH_PARAMS " "] { lappend read_options -parameter $parameter }
read_rtl -top $level {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
if {![llength [get_clocks clk]]} {
    error "synth.tcl: constraints/${level}_func.sdc made no clock clk at SPEED_GRADE $speed_grade"
}
write_reference -findings $out_dir/ref.findings $out_dir/ref.v

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# REPORTS
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_worst_slack -max > $out_dir/slack.txt
report_tns -max > $out_dir/tns.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks > $out_dir/worst_path.txt
report_estimate -path_count 2 > $out_dir/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

# SLVT SHARE
set usage [open $out_dir/cells.txt]
set total 0
set slvt 0
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+cells$} $line -> count]} { set total $count }
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_SL$} $line -> count]} { incr slvt $count }
}
close $usage
if {!$total} { error "synth.tcl: no cell count in $out_dir/cells.txt" }
set share [expr {100.0 * $slvt / $total}]
puts [format "slvt share %.1f%% (%d of %d cells)" $share $slvt $total]
if {$share > [setting SYNTH_SLVT_MAX_PERCENT 35]} {
    file delete $out_dir/synth.v
    error [format "synth.tcl: SLVT is %.1f%% of the cells, over %s%%" $share $::env(SYNTH_SLVT_MAX_PERCENT)]
}
