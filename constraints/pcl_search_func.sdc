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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. Every port is
# registered on its own side, so each hop has 943 - 28 = 915 ps to share.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Labels: encoder output register to this input register over up to 350 um of
# band. 250 ps at each end and 415 ps of repeated band leave 665 ps outside.
set_input_delay {*}$outside -max 665 [get_ports label_*]
set_input_delay {*}$outside -min 0 [get_ports label_*]

# Write bus: a band pipeline register at most 250 um away drives it, which
# takes 460 ps and leaves 455 ps to the command register.
set_input_delay {*}$outside -max 460 [get_ports wr_*]
set_input_delay {*}$outside -min 0 [get_ports wr_*]

# Matches: this output register to the resolver input register one band hop
# away, split as for the labels.
set_output_delay {*}$outside -max 665 [get_ports match_*]
set_output_delay {*}$outside -min 0 [get_ports match_*]

# Reset: a reset pipeline stage in the band drives the partition's own reset
# register. The stage stands west of the encoder (x = 172 um) and drives all
# five partitions, so the east placement's pin is over 400 um of buffered wire
# away. Its flat figure is 532 ps, and 560 ps are outside.
set_input_delay {*}$outside -max 560 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan: chains hop between levels along the band like the labels.
set_input_delay {*}$outside -max 665 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 665 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
