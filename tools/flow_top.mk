# openroad cannot read laypnr's databases, so the flow hands it DEF files for the pictures. The
# grid-only IR run goes through both tools, whose figures differ somewhat.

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

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
                DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) \
           OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(FLOW_THREADS) \
           DONT_USE_CELLS='$(TOP_DONT_USE)' SYNTH_NETLIST_FILES=$(TOP_NETLIST)

# grid-only IR run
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

# floorplan, grid and global placement
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(ENGINE_LEF) $(wildcard $(TOP_FLOW)/*.tcl) $(TOP_FLOW)/config.mk
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cat $(TOP_REPORTS)/3_3_place_gp_timing.txt

$(TOP_REPORTS)/3_3_place_gp.png: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_LEF=$(ENGINE_LEF) \
		PICTURE_DEF=$(TOP_RESULTS)/3_3_place_gp.def PICTURE=$@ \
		openroad -no_init $(TOP_FLOW)/picture.tcl > $(TOP_REPORTS)/picture.log 2>&1 \
		|| { tail -20 $(TOP_REPORTS)/picture.log; exit 1; }

.PHONY: pcl_top-floorplan pcl_top-place pcl_top-picture
pcl_top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
pcl_top-place: $(TOP_RESULTS)/3_3_place_gp.odb
pcl_top-picture: $(TOP_REPORTS)/3_3_place_gp.png
