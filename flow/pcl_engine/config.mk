export DESIGN_NAME = pcl_engine
export PLATFORM = asap7

# synthesis
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/synth.v
export SDC_FILE = $(DESIGN_DIR)/../../constraints/pcl_engine.sdc
export POST_SYNTH_TCL = $(DESIGN_DIR)/sdc_check.tcl

# libraries
# The first threshold gives the flops, clock buffers and taps. The SRAM views have one corner,
# which serves both.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pdn_vias.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/detail_check.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_DIR)/export.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree
# The tree is built with the bank clock lead in place. Timing is repaired after it, once the port
# budgets have been taken from the new clock arrivals.
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PCL_SDC = $(SDC_FILE)
# Mean register clock arrival at the slow corner that the tree is padded to at its root, as this
# stage's estimate gave it in 1.1 (reports/clock_arrivals.txt).
export PCL_CLOCK_MEAN_SLOW = 336.5
# The hold margin covers the largest optimism of the repair's estimate against extraction at FF
# (specification, section Hold margins and port minimum delays).
export HOLD_SLACK_MARGIN = 12

# The pins are placed by the footprint script, which later steps must still see.
export KEEP_VARS = 1
