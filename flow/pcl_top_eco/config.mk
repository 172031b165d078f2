export DESIGN_NAME = pcl_top
export PLATFORM = asap7

# The ECO edits the routed 1.4 top, so only the settings of its own steps and of the finish stage
# are given. The constraints are the 1.4 ones, which the change leaves as they are.
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/synth.v
export SDC_FILE = $(DESIGN_DIR)/../../constraints/pcl_top.sdc

# libraries
# The engine's timing views are copies of the 1.4 top's, which carry the engine's clock insertion.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(WORK_HOME)/../pcl_engine/views/pcl_engine.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WORK_HOME)/views/pcl_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WORK_HOME)/views/pcl_engine_fast.lib

# routing
# The change is routed on M2 to M4 (M1 holds the pins), the ID nets on M2 alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# finish
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(WORK_HOME)/../pcl_engine/views/pcl_engine.gds
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
