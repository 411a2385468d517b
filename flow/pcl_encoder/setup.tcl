set macro_masters {fakeram_256x64 fakeram7_256x32}
set block_views {}
set top_routing_layer M6

# LAYOUT STAGES
# Chains are stitched on the detailed placement, ahead of the clock tree.
set stage_order {floorplan pdn global_place detail_place scan clock route eco finish}
# Setup at SS that the routed database is brought to by ECO, 5 ps over the
# release target, since sign-off reads up to 1 ps below the flow's figure
set eco_setup_target 20
set hold_margin 15
set shift_hold_margin 5
set route_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Port budgets follow the built tree from the clock stage on.
if {$stage in {route eco finish views}} {
  set ::clock_tree_built 1
}
source flow/setup.tcl
