include = ["signoff/pcl_engine.limits.toml", "signoff/pcl_engine.power.toml"]
design = "designs/pcl_engine.json"

[files]
synth = "build/pcl_engine/synth/synth.v"
def = "build/pcl_engine/results/asap7/pcl_engine/base/6_final.def"
gds = "build/pcl_engine/results/asap7/pcl_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcl_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcl_engine.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location"

# engine port budgets, derived in the specification's section on port budgets
# The minimums are the spine registers' clock offsets at FF, measured flat in 1.1 (specification,
# section Hold margins and port minimum delays).
[[timing.port]]
name = ["key_*"]
input_ns = [0.010, 0.55]

[[timing.port]]
name = ["upd_*"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.014, 0.55]

[[timing.port]]
name = ["res_*"]
output_ns = [-0.013, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
