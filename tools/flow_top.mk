FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOP_FLOW := $(FLOW_ROOT)/flow/pcl_top
TOP_WORK := $(FLOW_ROOT)/build/pcl_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/pcl_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/pcl_top/base
TOP_NETLIST ?= $(TOP_WORK)/synth/synth.v
ENGINE_LEF := $(FLOW_ROOT)/build/pcl_engine/views/pcl_engine.lef
ENGINE_DEF ?= $(FLOW_ROOT)/build/pcl_engine/placed/pcl_engine.def
GRID_IR := $(FLOW_ROOT)/build/flow_top/grid_ir

# synthesis of the top comes from the engine flow's include
ifndef ENGINE_BUILD
include $(FLOW_ROOT)/tools/flow.mk
endif

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line. The weak
# cells are barred by family, so that the hold buffers (HB*xp67) stay free: hold repair on the
# long clock paths of the top took a tenth of the cell area in plain buffers.
TOP_DONT_USE := *x1p*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
                $(foreach family,A2O1A1I A2O1A1O1I AOI FILLER HA INV MAJI NAND NOR O2A1O1I OAI XNOR XOR,$(family)*xp*_ASAP7*) \
                DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) \
           OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(FLOW_THREADS) \
           DONT_USE_CELLS='$(TOP_DONT_USE)' SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
           PCL_REPAIR_PARTS=$(FLOW_ROOT)/tools/laypnr_hold_parts.tcl

# grid-only IR run
# The run goes through both tools, whose figures differ somewhat.
# Each option sets the M8 and M9 straps. The chosen grid is also run with the bump arrays shifted
# by 10 um and at twice the logic power.
GRID_CHOSEN := m8_width 1.6 m8_pitch 8 m9_width 1.6 m9_pitch 8
grid_chosen := $(GRID_CHOSEN)
grid_shifted := $(GRID_CHOSEN)
extra_shifted := BUMP_SHIFT=10
grid_logic2x := $(GRID_CHOSEN)
extra_logic2x := ENGINE_LOGIC_MW=40 TOP_LOGIC_MW=26
grid_w08p8 := m8_width 0.8 m8_pitch 8 m9_width 0.8 m9_pitch 8
grid_w12p8 := m8_width 1.2 m8_pitch 8 m9_width 1.2 m9_pitch 8
grid_w20p8 := m8_width 2.0 m8_pitch 8 m9_width 2.0 m9_pitch 8
grid_w10p5 := m8_width 1.0 m8_pitch 5 m9_width 1.0 m9_pitch 5
grid_w20p10 := m8_width 2.0 m8_pitch 10 m9_width 2.0 m9_pitch 10
grid_w16p16 := m8_width 1.6 m8_pitch 16 m9_width 1.6 m9_pitch 16
grid_m8w08 := m8_width 0.8 m8_pitch 8 m9_width 1.6 m9_pitch 8
GRID_CASES := chosen shifted logic2x
GRID_OPTIONS := w08p8 w12p8 w20p8 w10p5 w20p10 w16p16 m8w08

GRID_IR_ENV = FLOW_DIR=$(TOP_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	TT_LIB=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	SRAM_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef" \
	MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl PLACE_SITE=asap7sc7p5t \
	TAP_CELL_NAME=TAPCELL_ASAP7_75t_R ENGINE_LEF=$(ENGINE_LEF) ENGINE_DEF=$(ENGINE_DEF) \
	TILES=10 ENGINE_LOGIC_MW=20 TOP_LOGIC_MW=13 TOP_CELL_AREA=2100 SOURCE_SIZE=0.1

# $(call grid_ir,TOOL,CASE)
define grid_ir
	mkdir -p $(GRID_IR)/$(1)/$(2)
	$(GRID_IR_ENV) $(extra_$(2)) OUT_DIR=$(GRID_IR)/$(1)/$(2) GRID="$(grid_$(2))" \
		$(1) -threads $(FLOW_THREADS) -exit $(TOP_FLOW)/grid_ir.tcl > $(GRID_IR)/$(1)/$(2).log 2>&1 \
		|| { tail -20 $(GRID_IR)/$(1)/$(2).log; exit 1; }
endef

$(GRID_IR)/laypnr/%.log: $(TOP_FLOW)/grid_ir.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl $(ENGINE_LEF)
	$(call grid_ir,laypnr,$*)

$(GRID_IR)/openroad/%.log: $(TOP_FLOW)/grid_ir.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl $(ENGINE_LEF)
	$(call grid_ir,openroad,$*)

GRID_SUMMARY = @for log in $(1); do \
	printf '%-40s VDD %s %%  VSS %s %%\n' $${log\#$(GRID_IR)/} $$(grep 'Percentage drop' $$log | awk '{print $$4}'); done

.PHONY: pcl_top-grid-ir pcl_top-grid-ir-options
pcl_top-grid-ir: $(foreach tool,laypnr openroad,$(foreach case,$(GRID_CASES),$(GRID_IR)/$(tool)/$(case).log))
	$(call GRID_SUMMARY,$^)
	cp $(GRID_IR)/laypnr/chosen/sources.toml $(GRID_IR)/power_sources.toml

pcl_top-grid-ir-options: $(foreach tool,laypnr openroad,$(foreach case,$(GRID_OPTIONS),$(GRID_IR)/$(tool)/$(case).log))
	$(call GRID_SUMMARY,$^)

# engine views for the top
# The engine is built apart, so its views are read here and never made: no rule of this file
# leads into the engine's flow. The top times the engine by copies that carry the engine's clock
# insertion (see engine_views.tcl).
TOP_VIEWS := $(TOP_WORK)/views
ENGINE_VIEWS := $(FLOW_ROOT)/build/pcl_engine/views

$(TOP_WORK)/sums/views.sum: flow-always
	$(call sum_of,$(wildcard $(ENGINE_VIEWS)/pcl_engine_slow.lib $(ENGINE_VIEWS)/pcl_engine_fast.lib \
		$(ENGINE_VIEWS)/pcl_engine_slow_clock.txt $(ENGINE_VIEWS)/pcl_engine_fast_clock.txt) \
		$(TOP_FLOW)/engine_views.tcl $(TOP_FLOW)/plan.tcl,)

$(TOP_VIEWS)/pcl_engine_%.lib: $(TOP_WORK)/sums/views.sum
	@test -f $(ENGINE_VIEWS)/pcl_engine_$*.lib || { echo "no $(ENGINE_VIEWS)/pcl_engine_$*.lib: make pcl_engine-views first"; exit 1; }
	tclsh $(TOP_FLOW)/engine_views.tcl $* $(ENGINE_VIEWS)/pcl_engine_$*.lib $@
	cp $(ENGINE_VIEWS)/pcl_engine_$*_clock.txt $(@D)/

# stage sums
# Each stage reruns when the content of the stage before it, of its own scripts, of its own
# settings in config.mk or of the flow's command line changes. The timed stages also follow the
# engine's views. $(call top_settings,NAMES) gives the lines of config.mk that set the named
# variables, and top_other_settings all other lines.
top_settings = $(subst $$,,$(shell grep -E '^export ($(subst $(eval) ,|,$(strip $(1)))) ' $(TOP_FLOW)/config.mk))
top_other_settings = $(subst $$,,$(shell grep -v -E '^export ($(subst $(eval) ,|,$(strip $(1)))) ' $(TOP_FLOW)/config.mk \
	| grep '^export'))

TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(TOP_SDC) \
	$(TOP_VIEWS)/pcl_engine_slow.lib $(TOP_VIEWS)/pcl_engine_fast.lib \
	$(addprefix $(TOP_FLOW)/,plan.tcl floorplan.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl pdn_check.tcl bumps.tcl)
TOP_PLACE_SETTINGS := POST_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_TCL PLACE_DENSITY GPL_TIMING_DRIVEN \
	GPL_ROUTABILITY_DRIVEN
TOP_CTS_SETTINGS := PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
	TOP_CLOCK_SDC CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER TNS_END_PERCENT PCL_SPINE_MEAN_SLOW \
	PCL_RING_MEAN_SLOW
TOP_GRT_SETTINGS := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL ROUTING_LAYER_ADJUSTMENT SKIP_INCREMENTAL_REPAIR
TOP_ROUTE_SETTINGS := PRE_DETAIL_ROUTE_TCL DETAILED_ROUTE_END_ITERATION
TOP_FINISH_SETTINGS := POST_FINAL_REPORT_TCL ADDITIONAL_GDS GDS_ALLOW_EMPTY PWR_NETS_VOLTAGES GND_NETS_VOLTAGES
TOP_LATER_SETTINGS := $(TOP_PLACE_SETTINGS) $(TOP_CTS_SETTINGS) $(TOP_GRT_SETTINGS) $(TOP_ROUTE_SETTINGS) \
	$(TOP_FINISH_SETTINGS)

$(TOP_WORK)/sums/floorplan.sum: $(TOP_FLOORPLAN_INPUTS) flow-always
	$(call sum_of,$(TOP_FLOORPLAN_INPUTS) $(wildcard $(ENGINE_LEF)),$(shell laypnr -version) $(TOP_ORFS) \
		$(call top_other_settings,$(TOP_LATER_SETTINGS)))

$(TOP_WORK)/sums/place.sum: $(TOP_RESULTS)/2_floorplan.odb flow-always
	$(call sum_of,$< $(TOP_VIEWS)/pcl_engine_slow.lib $(TOP_VIEWS)/pcl_engine_fast.lib \
		$(addprefix $(TOP_FLOW)/,scan_chains.tcl spares.tcl place_report.tcl) $(FLOW_ROOT)/flow/common/spares.tcl, \
		$(TOP_ORFS) $(call top_settings,$(TOP_PLACE_SETTINGS)))

$(TOP_WORK)/sums/cts.sum: $(TOP_RESULTS)/3_place.odb flow-always
	$(call sum_of,$< $(TOP_SDC) $(TOP_VIEWS)/pcl_engine_slow.lib $(TOP_VIEWS)/pcl_engine_fast.lib \
		$(addprefix $(TOP_FLOW)/,clock_trunk.tcl clock_repair.tcl clock_measure.tcl plan.tcl) \
		$(addprefix $(FLOW_ROOT)/flow/common/,scan_leaves.tcl hold_cells.tcl) $(FLOW_ROOT)/tools/laypnr_hold_parts.tcl, \
		$(TOP_ORFS) $(call top_settings,$(TOP_CTS_SETTINGS)))

$(TOP_WORK)/sums/grt.sum: $(TOP_RESULTS)/4_cts.odb flow-always
	$(call sum_of,$< $(addprefix $(TOP_FLOW)/,route_hold.tcl route_report.tcl) \
		$(addprefix $(FLOW_ROOT)/tools/,laypnr_top_parts.tcl laypnr_hold_parts.tcl), \
		$(TOP_ORFS) $(call top_settings,$(TOP_GRT_SETTINGS)))

$(TOP_WORK)/sums/route.sum: $(TOP_RESULTS)/5_1_grt.odb flow-always
	$(call sum_of,$<,$(TOP_ORFS) $(call top_settings,$(TOP_ROUTE_SETTINGS)))

$(TOP_WORK)/sums/finish.sum: $(TOP_RESULTS)/5_route.odb flow-always
	$(call sum_of,$< $(wildcard $(ENGINE_VIEWS)/pcl_engine.gds) $(addprefix $(TOP_FLOW)/,final_report.tcl clock_measure.tcl), \
		$(TOP_ORFS) $(call top_settings,$(TOP_FINISH_SETTINGS)))

# floorplan and grid
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/sums/floorplan.sum
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan

# placement
# The first target stops after global placement, as the CI flow does. The second goes on through
# detailed placement to the database that the clock tree starts from.
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_WORK)/sums/place.sum
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cat $(TOP_REPORTS)/3_3_place_gp_timing.txt

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock trees
$(TOP_RESULTS)/4_cts.odb: $(TOP_WORK)/sums/cts.sum
	$(TOP_ORFS) do-4_1_cts do-4_cts
	cat $(TOP_REPORTS)/4_clock_trunk.txt $(TOP_REPORTS)/4_cts_timing.txt

# global route
# The layout tool's own settings for the top come in through the hook of this stage.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_WORK)/sums/grt.sum
	$(TOP_ORFS) PRE_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/tools/laypnr_top_parts.tcl do-5_1_grt
	cat $(TOP_REPORTS)/5_1_grt_timing.txt

# detailed route and fill
$(TOP_RESULTS)/5_route.odb: $(TOP_WORK)/sums/route.sum
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final report, GDS and the views for sign-off
TOP_FINAL := $(TOP_WORK)/final
$(TOP_FINAL)/pcl_top.def: $(TOP_WORK)/sums/finish.sum
	$(TOP_ORFS) do-finish do-gds
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.gds $(@D)/pcl_top.gds
	cp $(TOP_RESULTS)/6_final.v $(@D)/pcl_top.v
	cp $(TOP_RESULTS)/6_final.def $@
	cat $(TOP_REPORTS)/6_final_timing.txt $(TOP_REPORTS)/6_clock_report.txt

# pictures
# openroad cannot read laypnr's databases, so the flow hands it DEF files.
$(TOP_REPORTS)/3_3_place_gp.png: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_LEF=$(ENGINE_LEF) \
		PICTURE_DEF=$(TOP_RESULTS)/3_3_place_gp.def PICTURE=$@ \
		openroad -no_init $(TOP_FLOW)/picture.tcl > $(TOP_REPORTS)/picture.log 2>&1 \
		|| { tail -20 $(TOP_REPORTS)/picture.log; exit 1; }

$(TOP_FINAL)/pcl_top.png: $(TOP_FINAL)/pcl_top.def $(TOP_FLOW)/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_LEF=$(ENGINE_LEF) \
		PICTURE_DEF=$< PICTURE=$@ \
		openroad -no_init $(TOP_FLOW)/routed_picture.tcl > $(@D)/picture.log 2>&1 \
		|| { tail -20 $(@D)/picture.log; exit 1; }

.PHONY: pcl_top-floorplan pcl_top-place pcl_top-picture pcl_top-detail-place pcl_top-cts pcl_top-grt \
	pcl_top-route pcl_top-finish pcl_top-routed-picture
pcl_top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
pcl_top-place: $(TOP_RESULTS)/3_3_place_gp.odb
pcl_top-picture: $(TOP_REPORTS)/3_3_place_gp.png
pcl_top-detail-place: $(TOP_RESULTS)/3_place.odb
pcl_top-cts: $(TOP_RESULTS)/4_cts.odb
pcl_top-grt: $(TOP_RESULTS)/5_1_grt.odb
pcl_top-route: $(TOP_RESULTS)/5_route.odb
pcl_top-finish: $(TOP_FINAL)/pcl_top.def
pcl_top-routed-picture: $(TOP_FINAL)/pcl_top.png

# top supply sources
# The floorplan's grid check writes the points of the M9 straps under each bump pad. The copy in
# signoff/ is committed, so that sign-off reads it from a clean checkout.
$(FLOW_ROOT)/signoff/pcl_top.power.toml: $(TOP_RESULTS)/2_floorplan.odb
	{ echo "# written by flow/pcl_top/pdn_check.tcl from the top floorplan; do not edit"; \
	  cat $(TOP_RESULTS)/power_sources.toml; } > $@

.PHONY: pcl_top-sources
pcl_top-sources: $(FLOW_ROOT)/signoff/pcl_top.power.toml
