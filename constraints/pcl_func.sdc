set sdc_version 2.1

# SPEED GRADE
# One layout is signed off at 1.06 GHz and at 1.25 GHz, so every reader of
# this file names the grade in SPEED_GRADE. A missing or unknown grade stops
# the reader rather than timing the layout at a period nobody chose.
if {![info exists ::env(SPEED_GRADE)]} {
    error "pcl_func.sdc: SPEED_GRADE is not set (1060 or 1250)"
}
set speed_grade $::env(SPEED_GRADE)
if {$speed_grade ni {1060 1250}} {
    error "pcl_func.sdc: SPEED_GRADE is '$speed_grade', not 1060 or 1250"
}

# CLOCKS
set clk_period [dict get {1060 943 1250 800} $speed_grade]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# MODE
if {![info exists scan_en_free] || !$scan_en_free} {
    # Functional mode holds scan_en low, so only the D paths are timed. The layout flow sets
    # scan_en_free to leave it timed, so that one session repairs the shift paths as well.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Clock drivers stand apart, because timing views must be written without them.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their delays carry 10%.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# CORE PORTS
# Budgets count from the mean clock arrival at the registers. The parser and
# the match-action stage run on the core clock, so the key and result delays
# keep their share of the period at both grades (40.3% and 45.1%).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set key_delay [dict get {1060 380 1250 322} $speed_grade]
set result_delay [dict get {1060 425 1250 361} $speed_grade]

set_input_delay {*}$core -max $key_delay [get_ports key_*]
set_input_delay {*}$core -min 0 [get_ports key_*]
set_output_delay {*}$core -max $result_delay [get_ports result_*]
set_output_delay {*}$core -min 0 [get_ports result_*]

# The reset controller drives rst_n on a clock edge, timed like the keys.
set_input_delay {*}$core -max $key_delay [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# FABRIC PORTS
set fabric [at_mean_arrival hclk]

set_input_delay {*}$fabric -max 1100 [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_mastlock ahb_wdata[*] ahb_ready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_mastlock ahb_wdata[*] ahb_ready}]
set_output_delay {*}$fabric -max 1100 [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]

# hresetn comes from the fabric's reset controller on an hclk edge.
set_input_delay {*}$fabric -max 1100 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# SCAN PORTS
# The chains carry nothing in functional mode. A fifth of the period keeps
# their ports timed without binding the layout.
set scan_delay [dict get {1060 190 1250 160} $speed_grade]
set_input_delay {*}$core -max $scan_delay [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$fabric -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -max 400 [get_ports scan_in[4]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[4]]
set_output_delay {*}$core -max $scan_delay [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$fabric -max 400 [get_ports scan_out[4]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[4]]
# The lockup latches on the chains' links out of the partitions feed scan
# inputs alone, which functional mode never selects, so their data inputs
# are not timed in it; setup there would only read the latch's borrowing.
# The equivalence proofs of the top and of each partition with scan_en held
# low show that no functional output depends on them. The latches stand
# from the scan order stage on.
if {[llength [get_cells -quiet scan_lockup_*]]} {
    set_false_path -setup -to [get_pins scan_lockup_*/D]
}

# CROSSINGS
# clk and hclk are unrelated. The command handshake passes two-flop synchronizers
# with its data held, so each crossing is bounded to one core period, well within
# the synchronizer's latency, instead of being timed edge to edge. At 1.25 GHz
# the bound follows the core clock to 800 ps: the held command is read at least
# two core cycles (1.6 ns) after its request starts to cross.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between unrelated clocks; the bound above keeps the setup side.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Acknowledge, core busy and core ready go back through hclk synchronizers. Their
# bound is one core period at both grades, far inside two hclk cycles (4 ns).
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check between unrelated clocks; the bound above keeps the setup side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
