set place_density 0.60
set cell_padding 1
set setup_margin 10
set scan_chains 4

# SPARE CELLS
# About 1% of the synthesized cells, in four clusters: beside the address
# pair and root stage, the level-2 node stage, the leaf compare and the
# write bus registers
set spare_mix {
  NAND2x1_ASAP7_75t_R  2
  NOR2x1_ASAP7_75t_R   2
  AO22x1_ASAP7_75t_R   1
  XOR2x2_ASAP7_75t_R   1
  INVx1_ASAP7_75t_R    1
  BUFx2_ASAP7_75t_R    1
  DFFHQNx1_ASAP7_75t_R 1
}
set spare_clusters {
  pair  {^u_pair\.}
  node  {^u_node\.}
  leaf  {^u_leaf\.(slot_hit|slot_id|leaf_hit|leaf_id|found|cover)}
  write {^(wr|command)_}
}
