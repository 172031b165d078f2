export DESIGN_NAME = pcl_top
export PLATFORM = asap7

# synthesis
# The engines are black boxes in the netlist and come in as the engine's views.
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/synth.v
export SDC_FILE = $(DESIGN_DIR)/../../constraints/pcl_top.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(WORK_HOME)/../pcl_engine/views/pcl_engine.lef
export CORNERS = slow fast
# The engine's timing views carry its clock insertion, added to the placed engine's views until
# the routed engine gives its own.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WORK_HOME)/views/pcl_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WORK_HOME)/views/pcl_engine_fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_chains.tcl
# The 13,393 clk flops over chains 0 to 16 make 788 a chain: 39 spine flops ahead of each engine
# chain of 749, and 785 left on chain 16.
export PCL_SCAN_SEGMENT = 39
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/spares.tcl
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock trees
# The trunk script builds clk's trunk, tap and engine branches, and names the nets that the tree
# builder takes. Repair waits for the constraints to be read again on the built tree, because the
# port budgets count from the mean clock arrival at the registers.
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/clock_repair.tcl
export TOP_CLOCK_SDC = $(DESIGN_DIR)/../../constraints/pcl_top.sdc
# The spine's mean register arrival at the slow corner, by the clock stage's estimate, in 1.1
# (reports/4_clock_trunk.txt), which the spine keeps so that the top's port registers do.
export PCL_SPINE_MEAN_SLOW = 540.8
# The ring registers' mean arrival at the slow corner by the clock stage's estimate. On the first
# 1.3 layout the estimate read 541.6 ps where flat timing read 500.9 ps, 12.0 ps after 1.1's
# 488.9 ps (the limit is 10); the aim takes 10 ps off, the middle of the range that keeps every
# ring port group's early and late arrival within 10 ps of 1.1's (specification, section
# Release 1.3).
export PCL_RING_MEAN_SLOW = 531.5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# The hold margin covers the largest optimism of the repair's estimate against extraction at FF
# on the top's endpoints, inputs over 150 um from their registers aside (specification, section
# Hold margins and port minimum delays).
export HOLD_SLACK_MARGIN = 12
# The spine's earliest scan flop against the engines' latest register at FF in flat timing of
# 1.2 (306.3 against 312.8 ps), which a hop from a spine flop into an engine's chain adds to the
# margin (specification, section Scan chains of the top).
export PCL_SPINE_EARLINESS_FF = 6.5

# global route
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_hold.tcl

# finish
# The engine's GDS is merged once its routed layout gives one. The drop is judged at sign-off
# from the bumps, so the flow's own analysis, fed over every top strap, is left out.
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(wildcard $(WORK_HOME)/../pcl_engine/views/pcl_engine.gds)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# The pins are placed by the footprint script, which later steps must still see.
export KEEP_VARS = 1
