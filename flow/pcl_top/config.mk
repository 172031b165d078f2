export DESIGN_NAME = pcl_top
export PLATFORM = asap7

# synthesis
# The engines are black boxes in the netlist and come in as the placed engine's views.
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/synth.v
export SDC_FILE = $(DESIGN_DIR)/../../constraints/pcl_top.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(WORK_HOME)/../pcl_engine/views/pcl_engine.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WORK_HOME)/../pcl_engine/views/pcl_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WORK_HOME)/../pcl_engine/views/pcl_engine_fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place_report.tcl
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The pins are placed by the footprint script, which later steps must still see.
export KEEP_VARS = 1
