# The SDC derates every SRAM by its library cell, the encoder's too, so the
# top reads their views as well.
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32}
set block_views {}
foreach block {pcl_search pcl_encoder} {
  set views $::env(BLOCK_DIR)/$block/$block
  dict set block_views $block [list lef $views.lef ss ${views}_slow.lib ff ${views}_fast.lib]
}
set top_routing_layer M7

# LAYOUT STAGES
# The top's chains are planned on its detailed placement, ahead of the
# clock tree, and stitched by clock leaf once the tree stands.
set stage_order {floorplan pdn global_place detail_place scan clock scan_order route eco finish}
set hold_margin 15
set shift_hold_margin 5
set port_hold_margin 45
set label_hold_margin 60
set route_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Once the tree stands, the SDC counts port budgets from the mean arrival
# at the registers.
set ::clock_tree_built [expr {[lsearch -exact $stage_order $stage] > [lsearch -exact $stage_order clock]}]

# The partitions drive scan_out[3:0] from the ends of their chains. Until
# the chains are stitched those ports are tied off inside, so the top's
# chain outputs have no path.
set pending_unconstrained {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
source flow/setup.tcl
