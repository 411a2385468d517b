set sdc_version 2.1

# SPEED GRADE
# One layout is signed off at 1.06 GHz and at 1.25 GHz, so every reader of
# this file names the grade in SPEED_GRADE. A missing or unknown grade stops
# the reader rather than timing the layout at a period nobody chose.
if {![info exists ::env(SPEED_GRADE)]} {
    error "pcl_search_shift.sdc: SPEED_GRADE is not set (1060 or 1250)"
}
set speed_grade $::env(SPEED_GRADE)
if {$speed_grade ni {1060 1250}} {
    error "pcl_search_shift.sdc: SPEED_GRADE is '$speed_grade', not 1060 or 1250"
}

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds scan_en high, so every flip-flop loads from its scan input
# and the chains are timed as shift registers at the tester's 100 MHz.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Clock drivers stand apart, because timing views must be written without them.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hold budgets: the lowest flat minimum of each port group on the layout
# with the top's clock balanced to the registers, over every placement, both
# corners and both modes, less the larger of 20 ps and the widest move of
# that group's flat minimum between two recorded layouts. A negative budget
# asks this end for hold that the top's wires do not give.
set hold_budget {label 57 wr 4 match -13 rst_n 32 scan_in 5 scan_out 12}

# Scan: a chain hop between levels has 10000 - 28 ps. The lockup latch on
# each link between levels passes the bit on the falling edge, so the
# outside of every scan port takes half the shift cycle and its band hop,
# up to 5227 ps on the routed layouts. 5300 ps are outside, and this end has
# 4672 ps.
set_input_delay {*}$outside -max 5300 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min [dict get $hold_budget scan_in] [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 5300 [get_ports scan_out[*]]
set_output_delay {*}$outside -min [dict get $hold_budget scan_out] [get_ports scan_out[*]]

# Functional ports keep their functional budgets of the grade, since the
# same band logic drives them.
set label_delay [dict get {1060 665 1250 605} $speed_grade]
set write_delay [dict get {1060 460 1250 360} $speed_grade]
set match_delay [dict get {1060 665 1250 522} $speed_grade]
set reset_delay [dict get {1060 560 1250 522} $speed_grade]
set_input_delay {*}$outside -max $label_delay [get_ports label_*]
set_input_delay {*}$outside -min [dict get $hold_budget label] [get_ports label_*]
set_input_delay {*}$outside -max $write_delay [get_ports wr_*]
set_input_delay {*}$outside -min [dict get $hold_budget wr] [get_ports wr_*]
set_output_delay {*}$outside -max $match_delay [get_ports match_*]
set_output_delay {*}$outside -min [dict get $hold_budget match] [get_ports match_*]
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min [dict get $hold_budget rst_n] [get_ports rst_n]
