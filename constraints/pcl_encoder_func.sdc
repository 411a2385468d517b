set sdc_version 2.1

# CLOCK
create_clock -name clk -period 943 [get_ports clk]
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
# registered on its own side, so each hop has 943 - 28 = 915 ps to share.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Keys: 380 ps before the strip's north edge, then the top's input buffers
# and up to 370 um of wire to this north edge (key_valid comes from over the
# top column next door), about 130 ps. The top also clocks the encoder about
# 50 ps ahead of its own registers, to keep hold on these paths, and that
# counts against the encoder. Flat timing puts the sum at 560 ps; with 40 ps
# kept for the top's next layout, 600 ps are outside and 315 ps remain for
# the input register. At FF the earliest key has arrived 13 ps ahead of the
# mean clock, so the hold side counts from 15 ps ahead.
set_input_delay {*}$outside -max 600 [get_ports key_*]
set_input_delay {*}$outside -min -15 [get_ports key_*]

# Labels: this output register to the search and top-tree input registers over
# up to 350 um of band. 250 ps at each end and 415 ps of repeated band leave
# 665 ps outside.
set_output_delay {*}$outside -max 665 [get_ports label_*]
set_output_delay {*}$outside -min 0 [get_ports label_*]

# Write bus and slot requests: a band pipeline register at most 250 um away
# drives them, which takes 460 ps and leaves 455 ps to the command register.
set_input_delay {*}$outside -max 460 [get_ports wr_*]
set_input_delay {*}$outside -min 0 [get_ports wr_*]

# Reset: a reset pipeline stage in the band drives the partition's own reset
# register, with the write bus's budget.
set_input_delay {*}$outside -max 460 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan: chains hop between levels along the band like the labels.
set_input_delay {*}$outside -max 665 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 665 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
