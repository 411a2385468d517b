set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 25
set clock_max_slew 40
set macro_clock_buffer BUFx4_ASAP7_75t_R
set macro_clock_limit 10
set macro_clock_lead 40
set macro_clock_slew 50
set macro_clock_offset 3.0
source flow/cts.tcl
