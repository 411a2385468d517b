set place_density 0.60
set cell_padding 1
set setup_margin 10
set scan_chains 5

# SPARE CELLS
# About 1% of the top's own synthesized cells, in four clusters: beside the
# resolver, the top tree, the core side of the write path and the AHB-Lite
# registers. The write path's bus stages along the band are left out of its
# pattern, since they only carry the command east.
set spare_mix {
  NAND2x1_ASAP7_75t_R  4
  NOR2x1_ASAP7_75t_R   4
  AO22x1_ASAP7_75t_R   3
  XOR2x2_ASAP7_75t_R   1
  INVx1_ASAP7_75t_R    4
  BUFx2_ASAP7_75t_R    2
  DFFHQNx1_ASAP7_75t_R 3
}
set spare_clusters {
  resolver   {^u_resolver\.}
  top_tree   {^u_top_tree\.}
  write_path {^u_write_path\.(command_|claim_|ready_|drain_|core_|launch|pending_launch|window|u_req_sync)}
  ahb        {^u_ahb_regs\.}
}
