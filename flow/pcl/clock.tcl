set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_clock_offset 3.0

# SRAM clocks aimed at a window, as in the partitions
set macro_clock_driver BUFx12_ASAP7_75t_L
set macro_clock_delay_cells {BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set macro_clock_limit 10
set macro_clock_slew 50
set macro_clock_offset $sram_clock_offset

# Partition clock pins
# Each partition's registers are aimed at the port registers' mean at FF,
# and 10 ps ahead of it at SS, because the routed layouts of release 2.1
# put the partitions about 10 ps later at SS than at FF against the stage's
# estimate. The encoder is aimed 10 ps earlier still, because the keys
# reach its input registers with no register at the top and the top has no
# rows over the encoder for hold buffers on them. The delay buffers come in
# three sizes and flavours, whose delays differ by a few picoseconds.
set partition_instances {u_search0 pcl_search u_search1 pcl_search u_encoder pcl_encoder u_search2 pcl_search u_search3 pcl_search}
set clock_goal {
  u_search0 {ss -10.0 ff 0.0}
  u_search1 {ss -10.0 ff 0.0}
  u_encoder {ss -20.0 ff -10.0}
  u_search2 {ss -10.0 ff 0.0}
  u_search3 {ss -10.0 ff 0.0}
}
set clock_delay_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
  BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_SL}
set clock_delay_limit 12

# Registers on port paths further from the mean at SS move to a leaf within
# reach, at most four to a leaf, and only while every clock pin on it stays
# under 50 ps of slew at SS (sign-off allows 60 ps at TT)
set port_register_skew 20.0
set port_register_reach 40.0
set port_register_moves 4
set port_register_slew 50.0
source flow/top_clock.tcl
