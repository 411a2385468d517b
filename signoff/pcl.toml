include = ["signoff/pcl.limits.toml", "signoff/pcl.budgets.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/pcl/synth.v"
def = "build/flow/pcl/final.def"
gds = "build/flow/pcl/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcl_func.sdc"]
vars = { SPEED_GRADE = "1060" }

[[mode]]
name = "shift"
sdc = ["constraints/pcl_shift.sdc"]
vars = { SPEED_GRADE = "1060" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

# Both grades sign off the same partition GDS, so each top names the run of
# its own grade, whose power it takes for every copy.
[[macro]]
name = "pcl_search"
lef = "build/flow/pcl_search/pcl_search.lef"
gds = "build/flow/pcl_search/final.gds"
report = "build/signoff/pcl_search/report.json"
lib = { slow = "build/flow/pcl_search/pcl_search_slow.lib", fast = "build/flow/pcl_search/pcl_search_fast.lib", typical = "build/flow/pcl_search/pcl_search_typical.lib" }

[[macro]]
name = "pcl_encoder"
lef = "build/flow/pcl_encoder/pcl_encoder.lef"
gds = "build/flow/pcl_encoder/final.gds"
report = "build/signoff/pcl_encoder/report.json"
lib = { slow = "build/flow/pcl_encoder/pcl_encoder_slow.lib", fast = "build/flow/pcl_encoder/pcl_encoder_fast.lib", typical = "build/flow/pcl_encoder/pcl_encoder_typical.lib" }

# A bench of the top through its ports, for prefix codes that end in each
# bit of every field in every slot of every unit, and for protocol entries
# whose value bits are each met at 0 and at 1.
[[extra_bench]]
top = "pcl_table_tb"
files = ["tests/bench/pcl_table_tb.sv"]
plusargs = ["+test=slot_codes", "+test=protocol_values", "+test=core_reset"]

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# The fakeram Liberty gives each macro 2.98 mW at 1.06 GHz (2 x 1.345 pJ a
# cycle and 0.129 mW of leakage), so 1.02 mW brings each 256x128 and 64x256 to
# the specification's 4 mW; the smaller macros are above theirs.
macro_mw = { fakeram_256x128 = 1.02, fakeram7_64x256 = 1.02 }
# Modeled bump array on the M9 straps, six rows with the rails taking
# turns, 16 um pads, written by flow/top_bumps.py from the top's DEF.
# VDD: 48 bumps, 240 feed points
sources.VDD = [
  ["M9", 14.496, 3.722],
  ["M9", 14.496, 7.722],
  ["M9", 14.496, 11.722],
  ["M9", 14.496, 15.722],
  ["M9", 14.496, 19.722],
  ["M9", 57.696, 3.722],
  ["M9", 57.696, 7.722],
  ["M9", 57.696, 11.722],
  ["M9", 57.696, 15.722],
  ["M9", 57.696, 19.722],
  ["M9", 100.896, 3.722],
  ["M9", 100.896, 7.722],
  ["M9", 100.896, 11.722],
  ["M9", 100.896, 15.722],
  ["M9", 100.896, 19.722],
  ["M9", 144.096, 3.722],
  ["M9", 144.096, 7.722],
  ["M9", 144.096, 11.722],
  ["M9", 144.096, 15.722],
  ["M9", 144.096, 19.722],
  ["M9", 187.296, 3.722],
  ["M9", 187.296, 7.722],
  ["M9", 187.296, 11.722],
  ["M9", 187.296, 15.722],
  ["M9", 187.296, 19.722],
  ["M9", 230.496, 3.722],
  ["M9", 230.496, 7.722],
  ["M9", 230.496, 11.722],
  ["M9", 230.496, 15.722],
  ["M9", 230.496, 19.722],
  ["M9", 273.696, 3.722],
  ["M9", 273.696, 7.722],
  ["M9", 273.696, 11.722],
  ["M9", 273.696, 15.722],
  ["M9", 273.696, 19.722],
  ["M9", 316.896, 3.722],
  ["M9", 316.896, 7.722],
  ["M9", 316.896, 11.722],
  ["M9", 316.896, 15.722],
  ["M9", 316.896, 19.722],
  ["M9", 360.096, 3.722],
  ["M9", 360.096, 7.722],
  ["M9", 360.096, 11.722],
  ["M9", 360.096, 15.722],
  ["M9", 360.096, 19.722],
  ["M9", 403.296, 3.722],
  ["M9", 403.296, 7.722],
  ["M9", 403.296, 11.722],
  ["M9", 403.296, 15.722],
  ["M9", 403.296, 19.722],
  ["M9", 446.496, 3.722],
  ["M9", 446.496, 7.722],
  ["M9", 446.496, 11.722],
  ["M9", 446.496, 15.722],
  ["M9", 446.496, 19.722],
  ["M9", 489.696, 3.722],
  ["M9", 489.696, 7.722],
  ["M9", 489.696, 11.722],
  ["M9", 489.696, 15.722],
  ["M9", 489.696, 19.722],
  ["M9", 532.896, 3.722],
  ["M9", 532.896, 7.722],
  ["M9", 532.896, 11.722],
  ["M9", 532.896, 15.722],
  ["M9", 532.896, 19.722],
  ["M9", 576.096, 3.722],
  ["M9", 576.096, 7.722],
  ["M9", 576.096, 11.722],
  ["M9", 576.096, 15.722],
  ["M9", 576.096, 19.722],
  ["M9", 619.296, 3.722],
  ["M9", 619.296, 7.722],
  ["M9", 619.296, 11.722],
  ["M9", 619.296, 15.722],
  ["M9", 619.296, 19.722],
  ["M9", 662.496, 3.722],
  ["M9", 662.496, 7.722],
  ["M9", 662.496, 11.722],
  ["M9", 662.496, 15.722],
  ["M9", 662.496, 19.722],
  ["M9", 14.496, 50.612],
  ["M9", 14.496, 54.612],
  ["M9", 14.496, 58.612],
  ["M9", 14.496, 62.612],
  ["M9", 14.496, 66.612],
  ["M9", 57.696, 50.612],
  ["M9", 57.696, 54.612],
  ["M9", 57.696, 58.612],
  ["M9", 57.696, 62.612],
  ["M9", 57.696, 66.612],
  ["M9", 100.896, 50.612],
  ["M9", 100.896, 54.612],
  ["M9", 100.896, 58.612],
  ["M9", 100.896, 62.612],
  ["M9", 100.896, 66.612],
  ["M9", 144.096, 50.612],
  ["M9", 144.096, 54.612],
  ["M9", 144.096, 58.612],
  ["M9", 144.096, 62.612],
  ["M9", 144.096, 66.612],
  ["M9", 187.296, 50.612],
  ["M9", 187.296, 54.612],
  ["M9", 187.296, 58.612],
  ["M9", 187.296, 62.612],
  ["M9", 187.296, 66.612],
  ["M9", 230.496, 50.612],
  ["M9", 230.496, 54.612],
  ["M9", 230.496, 58.612],
  ["M9", 230.496, 62.612],
  ["M9", 230.496, 66.612],
  ["M9", 273.696, 50.612],
  ["M9", 273.696, 54.612],
  ["M9", 273.696, 58.612],
  ["M9", 273.696, 62.612],
  ["M9", 273.696, 66.612],
  ["M9", 316.896, 50.612],
  ["M9", 316.896, 54.612],
  ["M9", 316.896, 58.612],
  ["M9", 316.896, 62.612],
  ["M9", 316.896, 66.612],
  ["M9", 360.096, 50.612],
  ["M9", 360.096, 54.612],
  ["M9", 360.096, 58.612],
  ["M9", 360.096, 62.612],
  ["M9", 360.096, 66.612],
  ["M9", 403.296, 50.612],
  ["M9", 403.296, 54.612],
  ["M9", 403.296, 58.612],
  ["M9", 403.296, 62.612],
  ["M9", 403.296, 66.612],
  ["M9", 446.496, 50.612],
  ["M9", 446.496, 54.612],
  ["M9", 446.496, 58.612],
  ["M9", 446.496, 62.612],
  ["M9", 446.496, 66.612],
  ["M9", 489.696, 50.612],
  ["M9", 489.696, 54.612],
  ["M9", 489.696, 58.612],
  ["M9", 489.696, 62.612],
  ["M9", 489.696, 66.612],
  ["M9", 532.896, 50.612],
  ["M9", 532.896, 54.612],
  ["M9", 532.896, 58.612],
  ["M9", 532.896, 62.612],
  ["M9", 532.896, 66.612],
  ["M9", 576.096, 50.612],
  ["M9", 576.096, 54.612],
  ["M9", 576.096, 58.612],
  ["M9", 576.096, 62.612],
  ["M9", 576.096, 66.612],
  ["M9", 619.296, 50.612],
  ["M9", 619.296, 54.612],
  ["M9", 619.296, 58.612],
  ["M9", 619.296, 62.612],
  ["M9", 619.296, 66.612],
  ["M9", 662.496, 50.612],
  ["M9", 662.496, 54.612],
  ["M9", 662.496, 58.612],
  ["M9", 662.496, 62.612],
  ["M9", 662.496, 66.612],
  ["M9", 14.496, 97.502],
  ["M9", 14.496, 101.502],
  ["M9", 14.496, 105.502],
  ["M9", 14.496, 109.502],
  ["M9", 14.496, 113.502],
  ["M9", 57.696, 97.502],
  ["M9", 57.696, 101.502],
  ["M9", 57.696, 105.502],
  ["M9", 57.696, 109.502],
  ["M9", 57.696, 113.502],
  ["M9", 100.896, 97.502],
  ["M9", 100.896, 101.502],
  ["M9", 100.896, 105.502],
  ["M9", 100.896, 109.502],
  ["M9", 100.896, 113.502],
  ["M9", 144.096, 97.502],
  ["M9", 144.096, 101.502],
  ["M9", 144.096, 105.502],
  ["M9", 144.096, 109.502],
  ["M9", 144.096, 113.502],
  ["M9", 187.296, 97.502],
  ["M9", 187.296, 101.502],
  ["M9", 187.296, 105.502],
  ["M9", 187.296, 109.502],
  ["M9", 187.296, 113.502],
  ["M9", 230.496, 97.502],
  ["M9", 230.496, 101.502],
  ["M9", 230.496, 105.502],
  ["M9", 230.496, 109.502],
  ["M9", 230.496, 113.502],
  ["M9", 273.696, 97.502],
  ["M9", 273.696, 101.502],
  ["M9", 273.696, 105.502],
  ["M9", 273.696, 109.502],
  ["M9", 273.696, 113.502],
  ["M9", 316.896, 97.502],
  ["M9", 316.896, 101.502],
  ["M9", 316.896, 105.502],
  ["M9", 316.896, 109.502],
  ["M9", 316.896, 113.502],
  ["M9", 360.096, 97.502],
  ["M9", 360.096, 101.502],
  ["M9", 360.096, 105.502],
  ["M9", 360.096, 109.502],
  ["M9", 360.096, 113.502],
  ["M9", 403.296, 97.502],
  ["M9", 403.296, 101.502],
  ["M9", 403.296, 105.502],
  ["M9", 403.296, 109.502],
  ["M9", 403.296, 113.502],
  ["M9", 446.496, 97.502],
  ["M9", 446.496, 101.502],
  ["M9", 446.496, 105.502],
  ["M9", 446.496, 109.502],
  ["M9", 446.496, 113.502],
  ["M9", 489.696, 97.502],
  ["M9", 489.696, 101.502],
  ["M9", 489.696, 105.502],
  ["M9", 489.696, 109.502],
  ["M9", 489.696, 113.502],
  ["M9", 532.896, 97.502],
  ["M9", 532.896, 101.502],
  ["M9", 532.896, 105.502],
  ["M9", 532.896, 109.502],
  ["M9", 532.896, 113.502],
  ["M9", 576.096, 97.502],
  ["M9", 576.096, 101.502],
  ["M9", 576.096, 105.502],
  ["M9", 576.096, 109.502],
  ["M9", 576.096, 113.502],
  ["M9", 619.296, 97.502],
  ["M9", 619.296, 101.502],
  ["M9", 619.296, 105.502],
  ["M9", 619.296, 109.502],
  ["M9", 619.296, 113.502],
  ["M9", 662.496, 97.502],
  ["M9", 662.496, 101.502],
  ["M9", 662.496, 105.502],
  ["M9", 662.496, 109.502],
  ["M9", 662.496, 113.502],
]
# VSS: 51 bumps, 255 feed points
sources.VSS = [
  ["M9", 9.296, 27.167],
  ["M9", 9.296, 31.167],
  ["M9", 9.296, 35.167],
  ["M9", 9.296, 39.167],
  ["M9", 9.296, 43.167],
  ["M9", 52.496, 27.167],
  ["M9", 52.496, 31.167],
  ["M9", 52.496, 35.167],
  ["M9", 52.496, 39.167],
  ["M9", 52.496, 43.167],
  ["M9", 95.696, 27.167],
  ["M9", 95.696, 31.167],
  ["M9", 95.696, 35.167],
  ["M9", 95.696, 39.167],
  ["M9", 95.696, 43.167],
  ["M9", 138.896, 27.167],
  ["M9", 138.896, 31.167],
  ["M9", 138.896, 35.167],
  ["M9", 138.896, 39.167],
  ["M9", 138.896, 43.167],
  ["M9", 182.096, 27.167],
  ["M9", 182.096, 31.167],
  ["M9", 182.096, 35.167],
  ["M9", 182.096, 39.167],
  ["M9", 182.096, 43.167],
  ["M9", 225.296, 27.167],
  ["M9", 225.296, 31.167],
  ["M9", 225.296, 35.167],
  ["M9", 225.296, 39.167],
  ["M9", 225.296, 43.167],
  ["M9", 268.496, 27.167],
  ["M9", 268.496, 31.167],
  ["M9", 268.496, 35.167],
  ["M9", 268.496, 39.167],
  ["M9", 268.496, 43.167],
  ["M9", 311.696, 27.167],
  ["M9", 311.696, 31.167],
  ["M9", 311.696, 35.167],
  ["M9", 311.696, 39.167],
  ["M9", 311.696, 43.167],
  ["M9", 354.896, 27.167],
  ["M9", 354.896, 31.167],
  ["M9", 354.896, 35.167],
  ["M9", 354.896, 39.167],
  ["M9", 354.896, 43.167],
  ["M9", 398.096, 27.167],
  ["M9", 398.096, 31.167],
  ["M9", 398.096, 35.167],
  ["M9", 398.096, 39.167],
  ["M9", 398.096, 43.167],
  ["M9", 441.296, 27.167],
  ["M9", 441.296, 31.167],
  ["M9", 441.296, 35.167],
  ["M9", 441.296, 39.167],
  ["M9", 441.296, 43.167],
  ["M9", 484.496, 27.167],
  ["M9", 484.496, 31.167],
  ["M9", 484.496, 35.167],
  ["M9", 484.496, 39.167],
  ["M9", 484.496, 43.167],
  ["M9", 527.696, 27.167],
  ["M9", 527.696, 31.167],
  ["M9", 527.696, 35.167],
  ["M9", 527.696, 39.167],
  ["M9", 527.696, 43.167],
  ["M9", 570.896, 27.167],
  ["M9", 570.896, 31.167],
  ["M9", 570.896, 35.167],
  ["M9", 570.896, 39.167],
  ["M9", 570.896, 43.167],
  ["M9", 614.096, 27.167],
  ["M9", 614.096, 31.167],
  ["M9", 614.096, 35.167],
  ["M9", 614.096, 39.167],
  ["M9", 614.096, 43.167],
  ["M9", 657.296, 27.167],
  ["M9", 657.296, 31.167],
  ["M9", 657.296, 35.167],
  ["M9", 657.296, 39.167],
  ["M9", 657.296, 43.167],
  ["M9", 700.496, 27.167],
  ["M9", 700.496, 31.167],
  ["M9", 700.496, 35.167],
  ["M9", 700.496, 39.167],
  ["M9", 700.496, 43.167],
  ["M9", 9.296, 74.057],
  ["M9", 9.296, 78.057],
  ["M9", 9.296, 82.057],
  ["M9", 9.296, 86.057],
  ["M9", 9.296, 90.057],
  ["M9", 52.496, 74.057],
  ["M9", 52.496, 78.057],
  ["M9", 52.496, 82.057],
  ["M9", 52.496, 86.057],
  ["M9", 52.496, 90.057],
  ["M9", 95.696, 74.057],
  ["M9", 95.696, 78.057],
  ["M9", 95.696, 82.057],
  ["M9", 95.696, 86.057],
  ["M9", 95.696, 90.057],
  ["M9", 138.896, 74.057],
  ["M9", 138.896, 78.057],
  ["M9", 138.896, 82.057],
  ["M9", 138.896, 86.057],
  ["M9", 138.896, 90.057],
  ["M9", 182.096, 74.057],
  ["M9", 182.096, 78.057],
  ["M9", 182.096, 82.057],
  ["M9", 182.096, 86.057],
  ["M9", 182.096, 90.057],
  ["M9", 225.296, 74.057],
  ["M9", 225.296, 78.057],
  ["M9", 225.296, 82.057],
  ["M9", 225.296, 86.057],
  ["M9", 225.296, 90.057],
  ["M9", 268.496, 74.057],
  ["M9", 268.496, 78.057],
  ["M9", 268.496, 82.057],
  ["M9", 268.496, 86.057],
  ["M9", 268.496, 90.057],
  ["M9", 311.696, 74.057],
  ["M9", 311.696, 78.057],
  ["M9", 311.696, 82.057],
  ["M9", 311.696, 86.057],
  ["M9", 311.696, 90.057],
  ["M9", 354.896, 74.057],
  ["M9", 354.896, 78.057],
  ["M9", 354.896, 82.057],
  ["M9", 354.896, 86.057],
  ["M9", 354.896, 90.057],
  ["M9", 398.096, 74.057],
  ["M9", 398.096, 78.057],
  ["M9", 398.096, 82.057],
  ["M9", 398.096, 86.057],
  ["M9", 398.096, 90.057],
  ["M9", 441.296, 74.057],
  ["M9", 441.296, 78.057],
  ["M9", 441.296, 82.057],
  ["M9", 441.296, 86.057],
  ["M9", 441.296, 90.057],
  ["M9", 484.496, 74.057],
  ["M9", 484.496, 78.057],
  ["M9", 484.496, 82.057],
  ["M9", 484.496, 86.057],
  ["M9", 484.496, 90.057],
  ["M9", 527.696, 74.057],
  ["M9", 527.696, 78.057],
  ["M9", 527.696, 82.057],
  ["M9", 527.696, 86.057],
  ["M9", 527.696, 90.057],
  ["M9", 570.896, 74.057],
  ["M9", 570.896, 78.057],
  ["M9", 570.896, 82.057],
  ["M9", 570.896, 86.057],
  ["M9", 570.896, 90.057],
  ["M9", 614.096, 74.057],
  ["M9", 614.096, 78.057],
  ["M9", 614.096, 82.057],
  ["M9", 614.096, 86.057],
  ["M9", 614.096, 90.057],
  ["M9", 657.296, 74.057],
  ["M9", 657.296, 78.057],
  ["M9", 657.296, 82.057],
  ["M9", 657.296, 86.057],
  ["M9", 657.296, 90.057],
  ["M9", 700.496, 74.057],
  ["M9", 700.496, 78.057],
  ["M9", 700.496, 82.057],
  ["M9", 700.496, 86.057],
  ["M9", 700.496, 90.057],
  ["M9", 9.296, 120.947],
  ["M9", 9.296, 124.947],
  ["M9", 9.296, 128.947],
  ["M9", 9.296, 132.947],
  ["M9", 9.296, 136.947],
  ["M9", 52.496, 120.947],
  ["M9", 52.496, 124.947],
  ["M9", 52.496, 128.947],
  ["M9", 52.496, 132.947],
  ["M9", 52.496, 136.947],
  ["M9", 95.696, 120.947],
  ["M9", 95.696, 124.947],
  ["M9", 95.696, 128.947],
  ["M9", 95.696, 132.947],
  ["M9", 95.696, 136.947],
  ["M9", 138.896, 120.947],
  ["M9", 138.896, 124.947],
  ["M9", 138.896, 128.947],
  ["M9", 138.896, 132.947],
  ["M9", 138.896, 136.947],
  ["M9", 182.096, 120.947],
  ["M9", 182.096, 124.947],
  ["M9", 182.096, 128.947],
  ["M9", 182.096, 132.947],
  ["M9", 182.096, 136.947],
  ["M9", 225.296, 120.947],
  ["M9", 225.296, 124.947],
  ["M9", 225.296, 128.947],
  ["M9", 225.296, 132.947],
  ["M9", 225.296, 136.947],
  ["M9", 268.496, 120.947],
  ["M9", 268.496, 124.947],
  ["M9", 268.496, 128.947],
  ["M9", 268.496, 132.947],
  ["M9", 268.496, 136.947],
  ["M9", 311.696, 120.947],
  ["M9", 311.696, 124.947],
  ["M9", 311.696, 128.947],
  ["M9", 311.696, 132.947],
  ["M9", 311.696, 136.947],
  ["M9", 354.896, 120.947],
  ["M9", 354.896, 124.947],
  ["M9", 354.896, 128.947],
  ["M9", 354.896, 132.947],
  ["M9", 354.896, 136.947],
  ["M9", 398.096, 120.947],
  ["M9", 398.096, 124.947],
  ["M9", 398.096, 128.947],
  ["M9", 398.096, 132.947],
  ["M9", 398.096, 136.947],
  ["M9", 441.296, 120.947],
  ["M9", 441.296, 124.947],
  ["M9", 441.296, 128.947],
  ["M9", 441.296, 132.947],
  ["M9", 441.296, 136.947],
  ["M9", 484.496, 120.947],
  ["M9", 484.496, 124.947],
  ["M9", 484.496, 128.947],
  ["M9", 484.496, 132.947],
  ["M9", 484.496, 136.947],
  ["M9", 527.696, 120.947],
  ["M9", 527.696, 124.947],
  ["M9", 527.696, 128.947],
  ["M9", 527.696, 132.947],
  ["M9", 527.696, 136.947],
  ["M9", 570.896, 120.947],
  ["M9", 570.896, 124.947],
  ["M9", 570.896, 128.947],
  ["M9", 570.896, 132.947],
  ["M9", 570.896, 136.947],
  ["M9", 614.096, 120.947],
  ["M9", 614.096, 124.947],
  ["M9", 614.096, 128.947],
  ["M9", 614.096, 132.947],
  ["M9", 614.096, 136.947],
  ["M9", 657.296, 120.947],
  ["M9", 657.296, 124.947],
  ["M9", 657.296, 128.947],
  ["M9", 657.296, 132.947],
  ["M9", 657.296, 136.947],
  ["M9", 700.496, 120.947],
  ["M9", 700.496, 124.947],
  ["M9", 700.496, 128.947],
  ["M9", 700.496, 132.947],
  ["M9", 700.496, 136.947],
]

[[inserted]]
hold = { scan_en = 0, "pcl_search/scan_in*" = 0, "pcl_encoder/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement, and lockup latches take the chains' links between levels; a lockup latch now drives each partition's scan_in, which a partition reads only with scan_en high, so those pins are held low on both sides"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan links that leave a partition, open while clk is low, so that a bit crosses between two clock trees half a shift cycle after it was launched; they feed scan inputs alone"

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_mastlock", "ahb_trans[0]"]
reason = "the slave serves single transfers: burst, protection and lock carry nothing it needs, and bit 1 of the transfer type alone tells an active transfer from an idle one"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.req", "u_write_path.ack", "u_write_path.core_busy", "u_write_path.core_ready"]
reason = "the four-phase request and acknowledge and the core's busy and ready levels each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_pipe.core_rst_n"]
reason = "the core's reset state reaches the fabric only through a two-flop synchronizer, which lets a fabric reset clear a request while the core is in reset too"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.g_wdata[*].value", "u_ahb_regs.staged_clear", "u_ahb_regs.staged_command"]
to = ["u_write_path.command_data", "u_write_path.command_clear", "u_write_path.window", "u_write_path.command_address", "u_write_path.command_level", "u_write_path.command_select"]
reason = "the staging registers hold still from the COMMAND write until the acknowledge, and the core reads them only while the synchronized request is high"
