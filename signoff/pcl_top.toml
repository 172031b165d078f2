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
hold = { scan_en = 0, "u_engine0/scan_in[0]" = 0, "u_engine0/scan_in[1]" = 0, "u_engine0/scan_in[2]" = 0, "u_engine0/scan_in[3]" = 0, "u_engine1/scan_in[0]" = 0, "u_engine1/scan_in[1]" = 0, "u_engine1/scan_in[2]" = 0, "u_engine1/scan_in[3]" = 0, "u_engine2/scan_in[0]" = 0, "u_engine2/scan_in[1]" = 0, "u_engine2/scan_in[2]" = 0, "u_engine2/scan_in[3]" = 0, "u_engine3/scan_in[0]" = 0, "u_engine3/scan_in[1]" = 0, "u_engine3/scan_in[2]" = 0, "u_engine3/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location; each engine's scan inputs are driven by a segment of spine flops in place of the scan_in ports, and the engine reads them only while its scan_en is high, so they are held like the ports"

[[allow]]
what = "unread_input"
names = ["upd_addr[11]", "upd_addr[12]", "upd_addr[13]"]
reason = "upd_addr[13:11] are reserved in every update command, and the interface has the design ignore them"

# reset synchronisers
# In func scan_mode blocks each raw reset at the bypass's AND gate, so the raw reset reaches only
# the two flops of its synchroniser, and every other register is reset from the synchroniser's
# output in its own domain.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.*"]
stages = 2
modes = ["func"]
reason = "rst_n clears both flops of the core reset synchroniser, whose first stage takes a constant 1"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.*"]
stages = 2
modes = ["func"]
reason = "ring_rst_n clears both flops of the ring reset synchroniser, whose first stage takes a constant 1"

# the core reset state, read by the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_sync.q"]
to = ["u_ring_node.u_core_reset_sync.capture"]
stages = 2
gated_by = ["scan_en"]
reason = "the core reset enters the ring domain as a level through u_core_reset_sync, so that the node refuses writes while the core is in reset; scan_en selects the scan input of the mux ahead of each stage"

# test mode
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode high bypasses both reset synchronisers, so the tester drives every reset pin straight from the port and holds the resets steady around each shift and capture"

# ring write handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.write_request", "u_crossing.write_acknowledge"]
stages = 2
gated_by = ["scan_en"]
reason = "four-phase write request and acknowledge between the ring node and the core, each through a two-flop synchroniser; scan_en selects the scan input of the mux ahead of each stage"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_address", "u_ring_node.write_data"]
to = ["update_enable", "bad_command_flag"]
reason = "held address and data, which load only while no request is in flight; the core takes them with control_write or errors_write, both from the synchronised request"

# status and counts snapshot
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.snapshot_request", "u_ring_node.snapshot_acknowledge"]
stages = 2
gated_by = ["scan_en"]
reason = "four-phase snapshot request and acknowledge between the core and the ring node, each through a two-flop synchroniser; scan_en selects the scan input of the mux ahead of each stage"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.snapshot_status", "u_crossing.snapshot_counts"]
to = ["u_ring_node.status_copy", "u_ring_node.counts_copy"]
reason = "held copy of the status and counts, which the core loads only while no request is out; the ring node copies it with copy_enable, from the synchronised request"

# The count wrap takes about a million clk cycles (65,536 commits at one per drain), 30 s of
# simulation. It stands outside design.json, so that gatesim, which runs every bench run on both
# netlists from four starts, and the bench check's time budget leave it out. Coverage and mutants
# still run it.
[[extra_bench]]
top = "pcl_tb"
files = ["tb/pcl_tb_pkg.sv", "tb/pcl_tb_model.sv", "tb/pcl_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=count_wrap"]

# The copy age bench drives the same top through its ports, so its ring and core reset runs
# count for coverage and mutants as well.
[[extra_bench]]
top = "pcl_ring_age_tb"
files = ["tb/pcl_ring_age_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ring_reset +seed=1", "+test=core_reset +seed=1"]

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

# The straps are ring inputs with the ring budget in both modes.
[[timing.port]]
name = ["ring_node_address*"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_pct = [0, 30]
output_pct = [0, 30]


[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
