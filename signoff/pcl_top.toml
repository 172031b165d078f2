include = ["signoff/pcl_top.limits.toml", "signoff/pcl_top.power.toml"]
design = "design.json"

[files]
synth = "build/pcl_top/synth/synth.v"
def = "build/pcl_top/final/pcl_top.def"
gds = "build/pcl_top/final/pcl_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcl_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "pcl_engine"
lef = "build/pcl_engine/views/pcl_engine.lef"
gds = "build/pcl_engine/views/pcl_engine.gds"
lib = { slow = "build/pcl_engine/views/pcl_engine_slow.lib", typical = "build/pcl_engine/views/pcl_engine_typical.lib", fast = "build/pcl_engine/views/pcl_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location"

# The locked budgets name mode func. In shift the same ports keep their func budgets, which are
# far inside the 10 ns period.
[[timing.port]]
name = ["key_tuple*", "key_tag*", "key_valid"]
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["key_ready"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["upd_valid", "upd_data*", "upd_addr*", "upd_ctrl*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["upd_ready"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_pct = [0, 30]
output_pct = [0, 30]


[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
