# Release 1.1: synthesis of the patched sources, for the strap ECO and its equivalence check.

ECO_BUILD := $(FLOW_ROOT)/build/pcl_top_eco
ECO_SDC := $(FLOW_ROOT)/constraints/pcl_top_eco.sdc
ECO_RTL = $(patsubst $(FLOW_ROOT)/rtl/%,$(ECO_BUILD)/src/rtl/%,$(TOP_RTL))

$(ECO_BUILD)/sums/synth.sum: $(ECO_BUILD)/src/stamp flow-always
	$(call sum_of,$(ECO_RTL) $(TOP_SDC) $(FLOW_ROOT)/tools/synth.tcl,$(shell gatesyn --version))

# The same script and settings as the 1.0 top, with the engine as a black box.
$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/sums/synth.sum
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_BLACKBOX=pcl_engine gatesyn $(FLOW_ROOT)/tools/synth.tcl pcl_top $(@D) \
		$(TOP_SDC) $(FLOW_THREADS) $(ECO_RTL) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.txt

.PHONY: pcl_top_eco-synth
pcl_top_eco-synth: $(ECO_BUILD)/synth/synth.v

# layout ECO on the routed 1.0 top
# laypnr runs the ECO script through the stock flow's run target, which gives it the flow's
# settings and libraries, then the flow's own report and GDS steps on the ECO's work folder.
ECO_FLOW := $(FLOW_ROOT)/flow/pcl_top_eco
ECO_RESULTS := $(ECO_BUILD)/results/asap7/pcl_top/base
ECO_REPORTS := $(ECO_BUILD)/reports/asap7/pcl_top/base
ECO_FINAL := $(ECO_BUILD)/final
ECO_START_DB := $(TOP_RESULTS)/6_final.odb
ECO_START_SDC := $(TOP_RESULTS)/6_final.sdc

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(ECO_FLOW)/config.mk WORK_HOME=$(ECO_BUILD) \
           OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(FLOW_THREADS) \
           DONT_USE_CELLS='$(TOP_DONT_USE)'

# The 1.0 top's engine views are copied into the work folder, where its final report reads them.
# They come in by content only, so that no rule of the 1.0 top is asked to make them.
ECO_VIEW_FILES := $(addprefix pcl_engine_,slow.lib fast.lib slow_clock.txt fast_clock.txt)

$(ECO_BUILD)/sums/eco.sum: $(TOP_FINAL)/pcl_top.def flow-always
	$(call sum_of,$(ECO_START_DB) $(ECO_START_SDC) $(ECO_FLOW)/eco.tcl $(ECO_FLOW)/config.mk $(TOP_SDC) $(ECO_SDC) \
		$(addprefix $(TOP_VIEWS)/,$(ECO_VIEW_FILES)) $(ENGINE_LEF),$(shell laypnr -version) $(ECO_ORFS))

# pins, logic, placement, route and fill, each saved as eco_N_STEP.odb; the last is the finish
# stage's 6_1_fill.odb
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BUILD)/sums/eco.sum
	rm -f $@ $(ECO_RESULTS)/6_1_fill.sdc
	mkdir -p $(ECO_BUILD)/views
	cp $(addprefix $(TOP_VIEWS)/,$(ECO_VIEW_FILES)) $(ECO_BUILD)/views/
	$(ECO_ORFS) ECO_START_DB=$(ECO_START_DB) ECO_START_SDC=$(ECO_START_SDC) RUN_SCRIPT=$(ECO_FLOW)/eco.tcl RUN_LOG_NAME_STEM=eco run \
		> $(ECO_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	grep '^eco:' $(ECO_BUILD)/eco.log
	test -s $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_BUILD)/sums/finish.sum: $(ECO_RESULTS)/6_1_fill.odb flow-always
	$(call sum_of,$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ENGINE_VIEWS)/pcl_engine.gds \
		$(addprefix $(ECO_REPORTS)/,eco_changes.txt eco_removed_logic.txt eco_removed_fill.txt) \
		$(TOP_FINAL)/pcl_top.gds $(addprefix $(ECO_FLOW)/,config.mk final_report.tcl strap_timing.tcl gds_check.py) \
		$(addprefix $(TOP_FLOW)/,final_report.tcl clock_measure.tcl),$(ECO_ORFS))

# final report, GDS merged with the engines, strap timing in both sign-off modes
$(ECO_FINAL)/pcl_top.def: $(ECO_BUILD)/sums/finish.sum
	rm -f $@
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds > $(ECO_BUILD)/finish.log 2>&1 || { tail -30 $(ECO_BUILD)/finish.log; exit 1; }
	$(PYTHON) $(ECO_FLOW)/gds_check.py --gds $(ECO_RESULTS)/6_final.gds --reference $(TOP_FINAL)/pcl_top.gds \
		--macro $(ENGINE_VIEWS)/pcl_engine.gds --top pcl_top > $(ECO_REPORTS)/gds_check.txt \
		|| { cat $(ECO_REPORTS)/gds_check.txt; exit 1; }
	for mode in func shift; do \
	  $(ECO_ORFS) SIGNOFF_MODE=$$mode RUN_SCRIPT=$(ECO_FLOW)/strap_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$$mode \
	    run > $(ECO_BUILD)/timing_$$mode.log 2>&1 || { tail -30 $(ECO_BUILD)/timing_$$mode.log; exit 1; }; \
	done
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.odb $(@D)/pcl_top.odb
	cp $(ECO_RESULTS)/6_final.gds $(@D)/pcl_top.gds
	cp $(ECO_RESULTS)/6_final.v $(@D)/pcl_top.v
	cp $(ECO_RESULTS)/6_final.pg.v $(@D)/pcl_top.pg.v
	cp $(ECO_RESULTS)/6_final.sdc $(@D)/pcl_top.sdc
	cp $(ECO_REPORTS)/eco_removed_logic.txt $(ECO_REPORTS)/eco_removed_fill.txt $(@D)/
	{ cat $(ECO_REPORTS)/eco_changes.txt; echo; \
	  cat $(ECO_REPORTS)/eco_timing_func.txt; echo; cat $(ECO_REPORTS)/eco_timing_shift.txt; echo; \
	  sed -n '/^max slew/,$$p' $(ECO_REPORTS)/eco_paths_func.txt; echo; \
	  echo "whole top, extracted (1.0, then 1.1)"; cat $(TOP_REPORTS)/6_final_timing.txt $(ECO_REPORTS)/6_final_timing.txt; \
	  echo; cat $(ECO_REPORTS)/gds_check.txt; } > $(@D)/eco_report.txt
	cp $(ECO_RESULTS)/6_final.def $@
	grep -v '^  ' $(@D)/eco_report.txt

.PHONY: pcl_top_eco-layout pcl_top_eco-finish
pcl_top_eco-layout: $(ECO_RESULTS)/6_1_fill.odb
pcl_top_eco-finish: $(ECO_FINAL)/pcl_top.def
