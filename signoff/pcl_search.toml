include = ["signoff/pcl_search.limits.toml", "signoff/pcl_search.budgets.toml"]
design = "designs/pcl_search.json"

[files]
synth = "build/synth/pcl_search/synth.v"
def = "build/flow/pcl_search/final.def"
gds = "build/flow/pcl_search/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcl_search_func.sdc"]
vars = { SPEED_GRADE = "1060" }

[[mode]]
name = "shift"
sdc = ["constraints/pcl_search_shift.sdc"]
vars = { SPEED_GRADE = "1060" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement"

# A bench of one search pipeline alone, through its own ports: it drops a
# leaf part by a reset after wr_valid and before its claim, as the top does
# only with both resets at once, and walks roots and nodes of every field.
[[extra_bench]]
top = "pcl_search_tb"
files = ["tests/bench/pcl_search_tb.sv"]
plusargs = ["+test=dropped_part", "+test=node_fields"]

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# The fakeram Liberty gives each macro 2.98 mW at 1.06 GHz (2 x 1.345 pJ a
# cycle and 0.129 mW of leakage), so 1.02 mW brings each 256x128 to
# the specification's 4 mW.
macro_mw = { fakeram_256x128 = 1.02 }

# Models for the rest of the top, whose bench tests this block where it stands
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]
