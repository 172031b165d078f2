FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

ENGINE_BUILD := $(FLOW_ROOT)/build/pcl_engine
ENGINE_RESULTS := $(ENGINE_BUILD)/results/asap7/pcl_engine/base
ENGINE_FLOW := $(FLOW_ROOT)/flow/pcl_engine
ENGINE_SDC := $(FLOW_ROOT)/constraints/pcl_engine.sdc
ENGINE_RTL := $(addprefix $(FLOW_ROOT)/rtl/,pcl_engine.sv pcl_node_bank.sv pcl_rule_bank.sv pcl_clock_gate.sv)

TOP_BUILD := $(FLOW_ROOT)/build/pcl_top
TOP_SDC := $(FLOW_ROOT)/constraints/pcl_top.sdc
TOP_RTL = $(filter-out %/pcl_node_bank.sv %/pcl_rule_bank.sv,$(wildcard $(FLOW_ROOT)/rtl/*.sv))

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line. DFFHQx4 has
# no scan twin, and no register may be SLVT. The weak cells are barred by family, so that the
# hold delay cells (HB*xp67) stay free for hold repair, as at the top.
FLOW_DONT_USE := *x1p*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
                 $(foreach family,A2O1A1I A2O1A1O1I AOI FILLER HA INV MAJI NAND NOR O2A1O1I OAI XNOR XOR,$(family)*xp*_ASAP7*) \
                 DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

ENGINE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(ENGINE_FLOW)/config.mk WORK_HOME=$(ENGINE_BUILD) \
              OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(FLOW_THREADS) \
              DONT_USE_CELLS='$(FLOW_DONT_USE)' PCL_REPAIR_PARTS=$(FLOW_ROOT)/tools/laypnr_hold_parts.tcl \
              PRE_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/tools/laypnr_hold_parts.tcl

# content sums
# A stage is run again when the content of its inputs changes. Each has a sum file that is
# rewritten only when the sum differs.
# $(call sum_of,FILES,WORDS) writes the sum of the files and of the words into the target.
define sum_of
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo "$(subst ",,$(subst ',,$(2)))"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: flow-always
flow-always:

comma := ,

# synthesis
$(ENGINE_BUILD)/sums/synth.sum: flow-always
	$(call sum_of,$(ENGINE_RTL) $(ENGINE_SDC) $(FLOW_ROOT)/tools/synth.tcl,$(shell gatesyn --version))

$(ENGINE_BUILD)/synth/synth.v: $(ENGINE_BUILD)/sums/synth.sum
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) gatesyn $(FLOW_ROOT)/tools/synth.tcl pcl_engine $(@D) $(ENGINE_SDC) \
		$(FLOW_THREADS) $(ENGINE_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.txt

$(TOP_BUILD)/sums/synth.sum: flow-always
	$(call sum_of,$(TOP_RTL) $(TOP_SDC) $(FLOW_ROOT)/tools/synth.tcl,$(shell gatesyn --version))

# The engine is hardened apart, so the top is built around it as a black box.
$(TOP_BUILD)/synth/synth.v: $(TOP_BUILD)/sums/synth.sum
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_BLACKBOX=pcl_engine gatesyn $(FLOW_ROOT)/tools/synth.tcl pcl_top $(@D) \
		$(TOP_SDC) $(FLOW_THREADS) $(TOP_RTL) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.txt

# engine floorplan
ENGINE_FLOORPLAN_INPUTS := $(ENGINE_BUILD)/synth/synth.v $(ENGINE_SDC) $(ENGINE_FLOW)/config.mk \
	$(addprefix $(ENGINE_FLOW)/,sdc_check.tcl dont_use.tcl outline.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl pdn_vias.tcl)

$(ENGINE_BUILD)/sums/floorplan.sum: $(ENGINE_BUILD)/synth/synth.v flow-always
	$(call sum_of,$(ENGINE_FLOORPLAN_INPUTS),$(shell laypnr -version) $(ENGINE_ORFS))

$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_BUILD)/sums/floorplan.sum
	$(ENGINE_ORFS) do-yosys do-1_synth do-floorplan

# engine placement
ENGINE_PLACE_INPUTS := $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_RESULTS)/2_floorplan.sdc $(ENGINE_FLOW)/config.mk \
	$(addprefix $(ENGINE_FLOW)/,scan_chains.tcl place_check.tcl spares.tcl detail_check.tcl dont_use.tcl export.tcl) \
	$(FLOW_ROOT)/flow/common/spares.tcl

$(ENGINE_BUILD)/sums/place.sum: $(ENGINE_RESULTS)/2_floorplan.odb flow-always
	$(call sum_of,$(ENGINE_PLACE_INPUTS),$(ENGINE_ORFS))

$(ENGINE_BUILD)/placed/pcl_engine.def: $(ENGINE_BUILD)/sums/place.sum
	$(ENGINE_ORFS) do-place do-3_6_place_repair_timing
	cat $(@D)/timing.txt

# engine clock tree
# The tree builder's own options: the bank lead is set as pin latency and built as skew, and the
# skew of the rest is bounded.
ENGINE_CTS_ARGS := -sink_clustering_enable -latency_as_skew -max_skew 40
ENGINE_CTS_INPUTS := $(ENGINE_RESULTS)/3_place.odb $(ENGINE_SDC) $(ENGINE_FLOW)/config.mk \
	$(addprefix $(ENGINE_FLOW)/,cts_setup.tcl cts_repair.tcl clock_report.tcl) \
	$(addprefix $(FLOW_ROOT)/flow/common/,scan_leaves.tcl hold_cells.tcl) $(FLOW_ROOT)/tools/laypnr_hold_parts.tcl

$(ENGINE_BUILD)/sums/cts.sum: $(ENGINE_BUILD)/placed/pcl_engine.def flow-always
	$(call sum_of,$(ENGINE_CTS_INPUTS),$(ENGINE_ORFS) $(ENGINE_CTS_ARGS))

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_BUILD)/sums/cts.sum
	$(ENGINE_ORFS) CTS_ARGS='$(ENGINE_CTS_ARGS)' do-cts
	cat $(ENGINE_BUILD)/reports/asap7/pcl_engine/base/clock_arrivals.txt

# engine routing
$(ENGINE_BUILD)/sums/route.sum: $(ENGINE_RESULTS)/4_cts.odb flow-always
	$(call sum_of,$(ENGINE_RESULTS)/4_cts.odb $(ENGINE_FLOW)/config.mk $(FLOW_ROOT)/tools/laypnr_hold_parts.tcl,$(ENGINE_ORFS))

$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_BUILD)/sums/route.sum
	$(ENGINE_ORFS) do-grt do-route

# engine finish and GDS
# The final report extracts the routed engine, and the GDS merge takes the SRAM layouts.
$(ENGINE_BUILD)/sums/finish.sum: $(ENGINE_RESULTS)/5_route.odb flow-always
	$(call sum_of,$(ENGINE_RESULTS)/5_route.odb $(ENGINE_FLOW)/config.mk,$(ENGINE_ORFS))

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_BUILD)/sums/finish.sum
	$(ENGINE_ORFS) do-finish do-gds

# engine supply sources
# The sources file is committed, so that sign-off reads it from a clean checkout.
# The engine is fed where the top's M7 straps cross its pins, so the points come from the top's
# floorplan.
$(FLOW_ROOT)/signoff/pcl_engine.power.toml: $(FLOW_ROOT)/build/pcl_top/results/asap7/pcl_top/base/2_floorplan.odb \
		$(ENGINE_FLOW)/sources.tcl
	cd $(ENGINE_BUILD) && SOURCES_TOP_DB=$< SOURCES_FILE=$@ \
		laypnr -no_init -exit $(ENGINE_FLOW)/sources.tcl > $(ENGINE_BUILD)/sources.log 2>&1 \
		|| { tail -20 $(ENGINE_BUILD)/sources.log; exit 1; }

.PHONY: pcl_engine-sources
pcl_engine-sources: $(FLOW_ROOT)/signoff/pcl_engine.power.toml

# engine views
# The views of the routed engine, for the top. Each corner runs alone.
ENGINE_ORFS_VALUE = $(wordlist 2,100000,$(shell $(ENGINE_ORFS) print-$(1)))
ENGINE_ROUTED_DB := $(ENGINE_RESULTS)/6_final.odb
ENGINE_VIEW_LIBS_slow = $(call ENGINE_ORFS_VALUE,SLOW_LIB_FILES)
ENGINE_VIEW_LIBS_typical = $(call ENGINE_ORFS_VALUE,TC_NLDM_LIB_FILES) $(call ENGINE_ORFS_VALUE,ADDITIONAL_LIBS)
ENGINE_VIEW_LIBS_fast = $(call ENGINE_ORFS_VALUE,FAST_LIB_FILES)

# The views are timed on the sign-off command's own extraction of the routed engine, which it
# writes for each corner when run on its parasitics alone.
ENGINE_EXTRACTION := $(ENGINE_BUILD)/extraction
ENGINE_SPEF_slow := SS
ENGINE_SPEF_typical := TT
ENGINE_SPEF_fast := FF

$(ENGINE_EXTRACTION)/parasitics/SS.spef: $(ENGINE_RESULTS)/6_final.gds
	cd $(FLOW_ROOT) && signoff run signoff/pcl_engine.toml --only parasitics --out $(ENGINE_EXTRACTION) \
		> $(ENGINE_BUILD)/extraction.log 2>&1 || { tail -20 $(ENGINE_BUILD)/extraction.log; exit 1; }
	grep -q '^PASS  parasitics' $(ENGINE_BUILD)/extraction.log || { tail -20 $(ENGINE_BUILD)/extraction.log; exit 1; }

$(ENGINE_EXTRACTION)/parasitics/TT.spef $(ENGINE_EXTRACTION)/parasitics/FF.spef: $(ENGINE_EXTRACTION)/parasitics/SS.spef
	test -s $@

$(foreach corner,slow typical fast,$(eval $(ENGINE_BUILD)/views/pcl_engine_$(corner).lib: \
	$(ENGINE_EXTRACTION)/parasitics/$(ENGINE_SPEF_$(corner)).spef))
$(ENGINE_BUILD)/views/pcl_engine_%.lib: $(ENGINE_RESULTS)/6_final.gds $(ENGINE_FLOW)/abstract.tcl
	mkdir -p $(@D)
	cd $(ENGINE_BUILD) && VIEW_CORNER=$* VIEW_DB=$(ENGINE_ROUTED_DB) VIEW_SDC=$(ENGINE_SDC) VIEW_DIR=$(@D) \
		VIEW_SPEF=$(ENGINE_EXTRACTION)/parasitics/$(ENGINE_SPEF_$*).spef \
		VIEW_LIBS="$(ENGINE_VIEW_LIBS_$*)" PLATFORM_DIR=$(PLATFORM_DIR) \
		laypnr -no_init -threads $(FLOW_THREADS) -exit $(ENGINE_FLOW)/abstract.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; exit 1; }

$(ENGINE_BUILD)/views/pcl_engine.lef: $(ENGINE_BUILD)/views/pcl_engine_slow.lib

$(ENGINE_BUILD)/views/pcl_engine.gds: $(ENGINE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# engine equivalence
# The placed netlist against the RTL, with scan held off and the stitched scan outputs taken off
# both sides. The spare cells drive nothing and have no counterpart in the RTL, so a copy without
# them is compared; the spare check covers them. eqcheck refuses paths through links and inputs in its working folder, so it runs
# in the real build folder with its inputs one folder below.
ENGINE_EQUIV = $(realpath $(ENGINE_BUILD))/equivalence
ENGINE_SS_LIBS = $(call ENGINE_ORFS_VALUE,SLOW_LIB_FILES)

$(ENGINE_BUILD)/equivalence/pass: $(ENGINE_BUILD)/placed/pcl_engine.def $(ENGINE_RTL)
	rm -rf $(ENGINE_EQUIV) && mkdir -p $(ENGINE_EQUIV)/in
	$(PYTHON) $(FLOW_ROOT)/flow/strip_ports.py $(ENGINE_BUILD)/placed/pcl_engine.v \
		$(ENGINE_EQUIV)/in/placed.v pcl_engine scan_out --cells spare_
	gatesyn ref --top pcl_engine $(addprefix --lib ,$(ENGINE_SS_LIBS)) --remove-port scan_out \
		--findings $(ENGINE_EQUIV)/in/findings.txt -o $(ENGINE_EQUIV)/in/reference.v $(ENGINE_RTL)
	cp -r $(ENGINE_BUILD)/synth/stages $(ENGINE_EQUIV)/in/stages
	printf '%s\n' \
		"input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/placed.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: 'pcl_engine'" "verilog_design2_top: 'pcl_engine'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(ENGINE_SS_LIBS))]" \
		"mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
		"constants: {scan_en: 0}" "ignored_cells: ['TAPCELL*']" "hints: ['in/stages']" \
		"budget_wall_s: 1800" "threads: $(FLOW_THREADS)" "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(ENGINE_EQUIV)/job.yaml
	cd $(ENGINE_EQUIV) && eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -3 $(ENGINE_EQUIV)/run.log
	touch $@

# engine floorplan and scan targets
ENGINE_LEFS = $(call ENGINE_ORFS_VALUE,TECH_LEF) $(call ENGINE_ORFS_VALUE,SC_LEF) $(call ENGINE_ORFS_VALUE,ADDITIONAL_LEFS)

.PHONY: pcl_engine-targets
pcl_engine-targets: $(ENGINE_BUILD)/placed/pcl_engine.def
	$(PYTHON) $(FLOW_ROOT)/flow/check_floorplan.py --def $< --config $(ENGINE_FLOW)/config.mk \
		--synth $(ENGINE_BUILD)/synth/synth.v $(addprefix --lef ,$(ENGINE_LEFS))

# engine picture
# laypnr draws none, so the open tool draws the DEF.
$(ENGINE_BUILD)/placed/pcl_engine.png: $(ENGINE_BUILD)/placed/pcl_engine.def $(ENGINE_FLOW)/picture.tcl
	cd $(@D) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE=$@ \
		openroad -no_init $(ENGINE_FLOW)/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

.PHONY: pcl_engine-picture
pcl_engine-picture: $(ENGINE_BUILD)/placed/pcl_engine.png

# The constraints and taps of the placed engine against its sign-off limits.
.PHONY: pcl_engine-early
pcl_engine-early: $(ENGINE_BUILD)/placed/pcl_engine.def
	cd $(FLOW_ROOT) && signoff run signoff/pcl_engine.toml --early build/pcl_engine/placed/pcl_engine.def

# The checks that CI runs on every landing: the flow through placement, which stops on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply,
# then the floorplan and scan targets and the equivalence of the placed netlist.
.PHONY: pcl_engine-ci
pcl_engine-ci: pcl_engine-targets pcl_engine-equivalence

.PHONY: pcl_engine-synth pcl_top-synth pcl_engine-floorplan pcl_engine-place pcl_engine-cts pcl_engine-route pcl_engine-final
pcl_engine-cts: $(ENGINE_RESULTS)/4_cts.odb
pcl_engine-route: $(ENGINE_RESULTS)/5_route.odb
pcl_engine-final: $(ENGINE_RESULTS)/6_final.gds
pcl_engine-synth: $(ENGINE_BUILD)/synth/synth.v
pcl_top-synth: $(TOP_BUILD)/synth/synth.v
pcl_engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb
pcl_engine-place: $(ENGINE_BUILD)/placed/pcl_engine.def

.PHONY: pcl_engine-equivalence
pcl_engine-equivalence: $(ENGINE_BUILD)/equivalence/pass

.PHONY: pcl_engine-views
pcl_engine-views: $(ENGINE_BUILD)/views/pcl_engine.lef $(ENGINE_BUILD)/views/pcl_engine.gds \
	$(addprefix $(ENGINE_BUILD)/views/pcl_engine_,slow.lib typical.lib fast.lib)
