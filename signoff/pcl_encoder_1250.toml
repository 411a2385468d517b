include = ["signoff/pcl_encoder_1250.limits.toml", "signoff/pcl_encoder_1250.budgets.toml"]
design = "designs/pcl_encoder_1250.json"

[files]
synth = "build/synth/pcl_encoder/synth.v"
def = "build/flow/pcl_encoder/final.def"
gds = "build/flow/pcl_encoder/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcl_encoder_func.sdc"]
vars = { SPEED_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/pcl_encoder_shift.sdc"]
vars = { SPEED_GRADE = "1250" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement"

# Models for the rest of the top, whose bench tests this block where it stands
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

# A bench of the encoder alone, through its own ports: it drives wr_clear only
# with the wr_pending pulse, and beside a one-slot pulse, as the interface
# allows and the top's write path never does.
[[extra_bench]]
top = "pcl_encoder_tb"
files = ["tb/pcl_encoder_tb.sv"]
plusargs = ["+test=tables"]

# A bench of the encoder alone for trie child addresses and for the order of
# keys and register table writes: a write held behind keys on every edge to
# each fine entry and protocol entry, where the key just ahead of its slot
# keeps the old label.
[[extra_bench]]
top = "pcl_label_tb"
files = ["tests/bench/pcl_label_tb.sv"]
plusargs = ["+test=trie_spans", "+test=entries_behind_keys"]

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
