set place_density 0.60
set cell_padding 1
set setup_margin 10
set scan_chains 4

# SPARE CELLS
# About 1% of the synthesized cells, in five clusters: beside the DA and SA
# trie walks, the DP and SP range labels and the protocol labels
set spare_mix {
  NAND2x1_ASAP7_75t_R  4
  NOR2x1_ASAP7_75t_R   4
  AO22x1_ASAP7_75t_R   3
  XOR2x2_ASAP7_75t_R   2
  INVx1_ASAP7_75t_R    4
  BUFx2_ASAP7_75t_R    2
  DFFHQNx1_ASAP7_75t_R 3
}
set spare_clusters {
  dst_trie  {^u_dst_trie\.}
  src_trie  {^u_src_trie\.}
  dst_port  {^u_dport\.}
  src_port  {^u_sport\.}
  protocol  {^u_proto\.}
}
