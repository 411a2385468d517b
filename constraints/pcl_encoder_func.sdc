set sdc_version 2.1

# SPEED GRADE
# One layout is signed off at 1.06 GHz and at 1.25 GHz, so every reader of
# this file names the grade in SPEED_GRADE. A missing or unknown grade stops
# the reader rather than timing the layout at a period nobody chose.
if {![info exists ::env(SPEED_GRADE)]} {
    error "pcl_encoder_func.sdc: SPEED_GRADE is not set (1060 or 1250)"
}
set speed_grade $::env(SPEED_GRADE)
if {$speed_grade ni {1060 1250}} {
    error "pcl_encoder_func.sdc: SPEED_GRADE is '$speed_grade', not 1060 or 1250"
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. Every port is
# registered on its own side, so each hop has the period less 28 ps to share:
# 915 ps at 1.06 GHz and 772 ps at 1.25 GHz. The 1.25 GHz budgets are
# provisional. They keep this end's share of each hop as released, where the
# released flat figures allow it, and are set again from flat timing once the
# layouts closed at 800 ps exist.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hold budgets: the lowest flat minimum of each port group on the layout
# with the top's clock balanced to the registers, over every placement, both
# corners and both modes, less the larger of 20 ps and the widest move of
# that group's flat minimum between two recorded layouts. A negative budget
# asks this end for hold that the top's wires do not give.
set hold_budget {label 15 wr 8 rst_n 21 scan_in 47 scan_out 105}

# Keys at 1.06 GHz: 380 ps before the strip's north edge, then the top's input
# buffers and up to 370 um of wire to this north edge (key_valid comes from
# over the top column next door), about 130 ps. The top also clocks the
# encoder about 50 ps ahead of its own registers, to keep hold on these paths,
# and that counts against the encoder. Flat timing puts the sum at 560 ps;
# with 40 ps kept for the top's next layout, 600 ps are outside and 315 ps
# remain for the input register.
# Keys at 1.25 GHz: the key delay is 58 ps shorter, with the same buffers,
# wire and lead. The released flat figure of 524 ps less those 58 ps is
# 466 ps; with the same 40 ps kept, 506 ps are outside and 266 ps remain,
# where the release took 241 ps with its hold chain. A key register at the
# top over these pins, if the key path needs one, replaces this budget.
# At FF the earliest key has arrived 13 ps ahead of the mean clock at both
# grades, so the hold side counts from 15 ps ahead.
set key_delay [dict get {1060 600 1250 506} $speed_grade]
set_input_delay {*}$outside -max $key_delay [get_ports key_*]
set_input_delay {*}$outside -min -15 [get_ports key_*]

# Labels at 1.06 GHz: this output register to the search and top-tree input
# registers over up to 350 um of band. 250 ps at each end and 415 ps of
# repeated band leave 665 ps outside.
# Labels at 1.25 GHz: this output register to the band register stage
# (edge 10) west and east of the encoder, at most about 150 um away. This end
# keeps its 250 ps (the release took 174 ps), and of the 522 ps outside the
# band and the stage's setup take about 230 ps.
set label_delay [dict get {1060 665 1250 522} $speed_grade]
set_output_delay {*}$outside -max $label_delay [get_ports label_*]
set_output_delay {*}$outside -min [dict get $hold_budget label] [get_ports label_*]

# Write bus and slot requests at 1.06 GHz: a band pipeline register at most
# 250 um away drives them, which takes 460 ps and leaves 455 ps to the command
# register.
# At 1.25 GHz the bus's third stage stands beside the encoder, under 100 um
# from these pins (released flat figure 256 ps from up to 250 um). This end
# keeps its 455 ps, and 317 ps are outside.
set write_delay [dict get {1060 460 1250 317} $speed_grade]
set_input_delay {*}$outside -max $write_delay [get_ports wr_*]
set_input_delay {*}$outside -min [dict get $hold_budget wr] [get_ports wr_*]

# Reset: a reset pipeline stage in the band drives the partition's own reset
# register, with 460 ps outside at both grades. At 1.25 GHz that is 139 ps
# over the released flat figure of 321 ps, and this end keeps 312 ps, where
# the release took 207 ps.
set_input_delay {*}$outside -max 460 [get_ports rst_n]
set_input_delay {*}$outside -min [dict get $hold_budget rst_n] [get_ports rst_n]

# Scan: chains hop between levels along the band like the labels, with their
# budget (released flat figures up to 432 ps in and 476 ps out).
set_input_delay {*}$outside -max $label_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min [dict get $hold_budget scan_in] [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $label_delay [get_ports scan_out[*]]
set_output_delay {*}$outside -min [dict get $hold_budget scan_out] [get_ports scan_out[*]]
