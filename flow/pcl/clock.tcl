set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_clock_offset 3.0

# Partition clock pins, delayed by BUFx2 in SLVT, the finest step
set partition_instances {u_search0 pcl_search u_search1 pcl_search u_encoder pcl_encoder u_search2 pcl_search u_search3 pcl_search}
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_delay_step {ss 25.0 ff 12.0}
set clock_delay_limit 12
set clock_allowance {ss 30.0 ff 15.0}

# Registers on port paths further from the mean at SS move to a leaf within
# reach, at most four to a leaf, and only while every clock pin on it stays
# under 50 ps of slew at SS (sign-off allows 60 ps at TT)
set port_register_skew 20.0
set port_register_reach 40.0
set port_register_moves 4
set port_register_slew 50.0
source flow/top_clock.tcl
