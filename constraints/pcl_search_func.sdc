set sdc_version 2.1

# SPEED GRADE
# One layout is signed off at 1.06 GHz and at 1.25 GHz, so every reader of
# this file names the grade in SPEED_GRADE. A missing or unknown grade stops
# the reader rather than timing the layout at a period nobody chose.
if {![info exists ::env(SPEED_GRADE)]} {
    error "pcl_search_func.sdc: SPEED_GRADE is not set (1060 or 1250)"
}
set speed_grade $::env(SPEED_GRADE)
if {$speed_grade ni {1060 1250}} {
    error "pcl_search_func.sdc: SPEED_GRADE is '$speed_grade', not 1060 or 1250"
}

# CLOCK
set clk_period [dict get {1060 943 1250 800} $speed_grade]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
if {![info exists scan_en_free] || !$scan_en_free} {
    # Functional mode holds scan_en low, so only the D paths are timed. The layout flow sets
    # scan_en_free to leave it timed, so that one session repairs the shift paths as well.
    set_case_analysis 0 [get_ports scan_en]
}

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
# Budgets count from the mean clock arrival at the registers. Every port is
# registered on its own side, so each hop has the period less 28 ps to share:
# 915 ps at 1.06 GHz and 772 ps at 1.25 GHz. The 1.25 GHz budgets keep this
# end's share of each hop as released where the flat figures of the 800 ps
# layouts allow it, and the write bus's is set from those figures. One set
# serves all four placements.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hold budgets: the lowest flat minimum of each port group on the layout
# with the top's clock balanced to the registers, over every placement, both
# corners and both modes, less the larger of 20 ps and the widest move of
# that group's flat minimum between two recorded layouts. A negative budget
# asks this end for hold that the top's wires do not give.
set hold_budget {label 57 wr 4 match -13 rst_n 32 scan_in 5 scan_out 12}

# Labels at 1.06 GHz: encoder output register to this input register over up
# to 350 um of band. 250 ps at each end and 415 ps of repeated band leave
# 665 ps outside.
# Labels at 1.25 GHz: they come from a band register stage (edge 10) that
# stands west or east of the encoder, at most about 150 um away, half the
# released hop. The stage's clock to output and the repeated band reach
# u_search0 or u_search3 at 518 to 574 ps on the routed layouts, moving by up
# to 30 ps from one layout to the next. 605 ps are outside, and this end has
# 167 ps for an input register at the pin.
set label_delay [dict get {1060 665 1250 605} $speed_grade]
set_input_delay {*}$outside -max $label_delay [get_ports label_*]
set_input_delay {*}$outside -min [dict get $hold_budget label] [get_ports label_*]

# Write bus at 1.06 GHz: a band pipeline register at most 250 um away drives
# it, which takes 460 ps and leaves 455 ps to the command register.
# Write bus at 1.25 GHz: its fourth stage stands in the band beside each
# search pipeline, under 100 um from these pins. Its flat figures on the
# 800 ps layouts reach 326 ps at u_search3, where a stage flip-flop drives
# the pin through two repair buffers. 360 ps are outside, over 30 ps above
# that figure, which leaves this end 412 ps for an input register at the pin.
set write_delay [dict get {1060 460 1250 360} $speed_grade]
set_input_delay {*}$outside -max $write_delay [get_ports wr_*]
set_input_delay {*}$outside -min [dict get $hold_budget wr] [get_ports wr_*]

# Matches at 1.06 GHz: this output register to the resolver input register
# one band hop away, split as for the labels.
# Matches at 1.25 GHz: the same hop with no band register, up to 340 um from
# u_search0. Its released flat figure is 466 ps outside with 174 ps inside,
# so this end keeps 250 ps and 522 ps are outside, 56 ps over that figure.
set match_delay [dict get {1060 665 1250 522} $speed_grade]
set_output_delay {*}$outside -max $match_delay [get_ports match_*]
set_output_delay {*}$outside -min [dict get $hold_budget match] [get_ports match_*]

# Reset: a reset pipeline stage in the band drives the partition's own reset
# register. The stage stands west of the encoder (x = 172 um) and drives all
# five partitions, so the east placement's pin is over 400 um of buffered wire
# away. At 1.06 GHz its flat figure was 532 ps, and 560 ps are outside.
# At 1.25 GHz that leaves this end too little, so the reset takes the labels'
# 522 ps, 51 ps over the released flat figure of 471 ps at u_search3, and
# this end has 250 ps, where the release took 224 ps.
set reset_delay [dict get {1060 560 1250 522} $speed_grade]
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min [dict get $hold_budget rst_n] [get_ports rst_n]

# Scan: chains hop between levels along the band like the labels. A link
# out of a partition passes the lockup latch at the top, which opens on the
# falling edge, so its bit reaches the next level half a cycle and a band hop
# after the launch: up to 153 ps past the half cycle on the routed layouts.
# At 1.25 GHz 600 ps are outside, which leaves this end 172 ps.
set scan_delay [dict get {1060 665 1250 600} $speed_grade]
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min [dict get $hold_budget scan_in] [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out[*]]
set_output_delay {*}$outside -min [dict get $hold_budget scan_out] [get_ports scan_out[*]]
