# M5 straps at three quarters of the common pitch, to cut the static drop at
# the top of the macro channels. Those rows lie above the last M6 pair, and
# their clock buffers draw current along M5 through few via stacks.
partition_grid 2.16
check_supplies -floorplanning
save_stage pdn
