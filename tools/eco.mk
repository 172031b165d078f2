# Release 1.5: the count hold, a metal-only change of the routed 1.4 top

ECO_BUILD := $(FLOW_ROOT)/build/pcl_top_eco
ECO_FLOW := $(FLOW_ROOT)/flow/pcl_top_eco
ECO_RESULTS := $(ECO_BUILD)/results/asap7/pcl_top/base
ECO_REPORTS := $(ECO_BUILD)/reports/asap7/pcl_top/base
ECO_FINAL := $(ECO_BUILD)/final
ECO_RTL = $(patsubst $(FLOW_ROOT)/rtl/%,$(ECO_BUILD)/src/rtl/%,$(TOP_RTL))
ECO_START_DB := $(TOP_RESULTS)/6_final.odb
ECO_START_DEF := $(TOP_FINAL)/pcl_top.def
ECO_START_SDC := $(TOP_RESULTS)/6_final.sdc
ECO_START_SPARES := $(TOP_REPORTS)/3_spares.tsv
ECO_ID_VALUE := 0xC6
ECO_LIBERTY = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*))

# synthesis of the patched RTL, the sign-off's reference netlist for the ECO
$(ECO_BUILD)/sums/synth.sum: $(ECO_BUILD)/src/stamp flow-always
	$(call sum_of,$(ECO_RTL) $(TOP_SDC) $(FLOW_ROOT)/tools/synth.tcl,$(shell gatesyn --version))

$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/sums/synth.sum
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_BLACKBOX=pcl_engine gatesyn $(FLOW_ROOT)/tools/synth.tcl pcl_top $(@D) \
		$(TOP_SDC) $(FLOW_THREADS) $(ECO_RTL) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.txt

.PHONY: pcl_top_eco-synth
pcl_top_eco-synth: $(ECO_BUILD)/synth/synth.v

# The stock flow's run target gives the ECO's scripts the flow's settings and libraries, and its
# own report and GDS steps finish the ECO's work folder.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(ECO_FLOW)/config.mk WORK_HOME=$(ECO_BUILD) \
           OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(FLOW_THREADS) \
           DONT_USE_CELLS='$(TOP_DONT_USE)'

# The 1.4 top's engine views are copied into the work folder, where its final report reads them.
ECO_VIEW_FILES := $(addprefix pcl_engine_,slow.lib fast.lib slow_clock.txt fast_clock.txt)

# nets that the change taps, by their function in the routed 1.4 netlist
$(ECO_BUILD)/sums/nets.sum: $(ECO_START_DEF) flow-always
	$(call sum_of,$(TOP_RESULTS)/6_final.v $(ECO_FLOW)/find_nets.py $(ECO_LIBERTY),)

$(ECO_REPORTS)/eco_nets.tcl: $(ECO_BUILD)/sums/nets.sum
	mkdir -p $(@D)
	$(PYTHON) $(ECO_FLOW)/find_nets.py --netlist $(TOP_RESULTS)/6_final.v --liberty $(ECO_LIBERTY) \
		--out $@ --report $(ECO_REPORTS)/eco_nets_found.txt

# logic: spares wired to the nets, the changed nets' wires taken off
$(ECO_BUILD)/sums/logic.sum: $(ECO_REPORTS)/eco_nets.tcl flow-always
	$(call sum_of,$(ECO_START_DB) $(ECO_START_SPARES) $(ECO_REPORTS)/eco_nets.tcl $(ECO_FLOW)/eco.tcl \
		$(ECO_FLOW)/config.mk $(ECO_FLOW)/move_id_vias.py $(addprefix $(TOP_VIEWS)/,$(ECO_VIEW_FILES)),$(shell laypnr -version) $(ECO_ORFS) $(ECO_ID_VALUE))

$(ECO_RESULTS)/eco_1_logic.def: $(ECO_BUILD)/sums/logic.sum
	rm -f $@
	mkdir -p $(ECO_BUILD)/views
	cp $(addprefix $(TOP_VIEWS)/,$(ECO_VIEW_FILES)) $(ECO_BUILD)/views/
	$(ECO_ORFS) ECO_START_DB=$(ECO_START_DB) ECO_NETS=$(ECO_REPORTS)/eco_nets.tcl \
		ECO_START_SPARES=$(ECO_START_SPARES) ECO_ID_VALUE=$(ECO_ID_VALUE) \
		RUN_SCRIPT=$(ECO_FLOW)/eco.tcl RUN_LOG_NAME_STEM=eco_logic run > $(ECO_BUILD)/eco_logic.log 2>&1
	grep '^eco:' $(ECO_BUILD)/eco_logic.log
	test -s $@ || { tail -30 $(ECO_BUILD)/eco_logic.log; exit 1; }
	$(PYTHON) $(ECO_FLOW)/move_id_vias.py --def $@ --moves $(ECO_REPORTS)/eco_id_moves.txt --lef $(ECO_LEFS) \
		--out $(ECO_RESULTS)/eco_1_patched.def --report $(ECO_REPORTS)/eco_id_vias.txt \
		|| { rm -f $@; exit 1; }

.PHONY: pcl_top_eco-logic
pcl_top_eco-logic: $(ECO_RESULTS)/eco_1_logic.def

# routing of the changed nets
# In a scratch session read from the patched DEF, every other net becomes special wiring, which
# the router keeps. The changed nets' wiring is then spliced into the patched DEF, and the spliced
# DEF is held to the 1.4 DEF: every other net and section the same, each changed net within its
# layers.
ECO_LEFS = $(CHECKS_LEFS)

$(ECO_BUILD)/sums/route.sum: $(ECO_RESULTS)/eco_1_logic.def flow-always
	$(call sum_of,$(ECO_RESULTS)/eco_1_patched.def $(ECO_REPORTS)/eco_nets.txt $(ECO_REPORTS)/eco_wired.txt $(ECO_START_DEF) \
		$(addprefix $(ECO_FLOW)/,route_changed.tcl splice_def.py wiring_check.py) $(FLOW_ROOT)/tools/laypnr_eco_parts.tcl,$(shell laypnr -version) $(FLOW_THREADS))

$(ECO_RESULTS)/eco_2_route.def: $(ECO_BUILD)/sums/route.sum
	rm -f $@ $(ECO_RESULTS)/eco_2_scratch.def
	ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_RESULTS)/eco_1_patched.def ECO_NET_LIST=$(ECO_REPORTS)/eco_nets.txt \
		ECO_ROUTED_DEF=$(ECO_RESULTS)/eco_2_scratch.def ECO_REPORTS=$(ECO_REPORTS)/route \
		ECO_ROUTE_PARTS=$(FLOW_ROOT)/tools/laypnr_eco_parts.tcl \
		laypnr -no_init -threads $(FLOW_THREADS) -exit $(ECO_FLOW)/route_changed.tcl > $(ECO_BUILD)/eco_route.log 2>&1 \
		|| { tail -30 $(ECO_BUILD)/eco_route.log; exit 1; }
	grep '^eco route:' $(ECO_BUILD)/eco_route.log
	$(PYTHON) $(ECO_FLOW)/splice_def.py $(ECO_RESULTS)/eco_1_patched.def $(ECO_RESULTS)/eco_2_scratch.def \
		$(ECO_REPORTS)/eco_nets.txt $@.new
	$(PYTHON) $(ECO_FLOW)/wiring_check.py $(ECO_START_DEF) $@.new $(ECO_REPORTS)/eco_wired.txt \
		$(addprefix --lef ,$(ECO_LEFS)) $(addprefix --changed ,$(shell cat $(ECO_REPORTS)/eco_unrouted.txt)) \
		> $(ECO_REPORTS)/eco_wiring.txt 2>&1 || { tail -30 $(ECO_REPORTS)/eco_wiring.txt; exit 1; }
	tail -3 $(ECO_REPORTS)/eco_wiring.txt
	mv $@.new $@

# The routed layout comes back into a database, with the start's constraints.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_2_route.def $(ECO_FLOW)/load.tcl
	rm -f $@ $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) ECO_ROUTED_DEF=$< ECO_START_SDC=$(ECO_START_SDC) RUN_SCRIPT=$(ECO_FLOW)/load.tcl \
		RUN_LOG_NAME_STEM=eco_load run > $(ECO_BUILD)/eco_load.log 2>&1
	grep '^eco:' $(ECO_BUILD)/eco_load.log
	test -s $@ && test -s $(ECO_RESULTS)/6_1_fill.sdc || { tail -30 $(ECO_BUILD)/eco_load.log; exit 1; }

# final report and GDS merged with the engines, by the flow's own steps, then the mask list
$(ECO_BUILD)/sums/finish.sum: $(ECO_RESULTS)/6_1_fill.odb flow-always
	$(call sum_of,$< $(ECO_RESULTS)/6_1_fill.sdc $(ENGINE_VIEWS)/pcl_engine.gds $(TOP_FINAL)/pcl_top.gds \
		$(addprefix $(ECO_FLOW)/,config.mk final_report.tcl) $(FLOW_ROOT)/checks/masks.py \
		$(addprefix $(TOP_FLOW)/,final_report.tcl clock_measure.tcl),$(ECO_ORFS))

$(ECO_FINAL)/pcl_top.def: $(ECO_BUILD)/sums/finish.sum
	rm -f $@
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds > $(ECO_BUILD)/finish.log 2>&1 || { tail -30 $(ECO_BUILD)/finish.log; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.odb $(@D)/pcl_top.odb
	cp $(ECO_RESULTS)/6_final.gds $(@D)/pcl_top.gds
	cp $(ECO_RESULTS)/6_final.v $(@D)/pcl_top.v
	cp $(ECO_RESULTS)/6_final.sdc $(@D)/pcl_top.sdc
	cp $(addprefix $(ECO_REPORTS)/,eco_spares.tsv eco_id.txt eco_changes.txt eco_used_cells.txt eco_id_vias.txt eco_wired.txt \
		eco_wiring.txt) $(@D)/
	$(MAKE) --no-print-directory checks-masks MASKS_GDS=$(@D)/pcl_top.gds MASKS_REFERENCE=$(TOP_FINAL)/pcl_top.gds \
		MASKS_REPORT=$(@D)/masks.txt
	cat $(ECO_REPORTS)/6_final_timing.txt
	cp $(ECO_RESULTS)/6_final.def $@

.PHONY: pcl_top_eco-route pcl_top_eco-finish
pcl_top_eco-route: $(ECO_RESULTS)/eco_2_route.def
pcl_top_eco-finish: $(ECO_FINAL)/pcl_top.def

# LEF views of both tops, each from its database; the change must leave the LEF as it was
$(TOP_WORK)/lef/pcl_top.lef: $(TOP_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/handoff/netlists.tcl
	mkdir -p $(@D)
	cd $(@D) && NETLIST_DB=$< NETLIST_DIR=$(@D) $(HANDOFF_LAYPNR) $(FLOW_ROOT)/flow/handoff/netlists.tcl \
		> $(@D)/netlists.log 2>&1 || { tail -20 $(@D)/netlists.log; rm -f $@; exit 1; }
	test -s $@

$(ECO_BUILD)/lef/pcl_top.lef: $(ECO_FINAL)/pcl_top.def $(FLOW_ROOT)/flow/handoff/netlists.tcl
	mkdir -p $(@D)
	cd $(@D) && NETLIST_DB=$(ECO_RESULTS)/6_final.odb NETLIST_DIR=$(@D) $(HANDOFF_LAYPNR) $(FLOW_ROOT)/flow/handoff/netlists.tcl \
		> $(@D)/netlists.log 2>&1 || { tail -20 $(@D)/netlists.log; rm -f $@; exit 1; }
	test -s $@

.PHONY: pcl_top-lef pcl_top_eco-lef
pcl_top-lef: $(TOP_WORK)/lef/pcl_top.lef
pcl_top_eco-lef: $(ECO_BUILD)/lef/pcl_top.lef

# own checks of the ECO top
# The checks of make signoff on the ECO's sign-off results, with the ECO's record and ID, the
# paths through its cells listed, and its instance clock report kept beside 1.4's. The clock
# report is then held to 1.4's: every figure within 1 ps but those of the ring_clk registers.
ECO_CHECKS := CHECKS_BUILD=$(ECO_BUILD)/checks CHECKS_TOP_OUT=$(FLOW_ROOT)/build/signoff/pcl_top_eco \
	CHECKS_TOP_SPARES=$(ECO_FINAL)/eco_spares.tsv CHECKS_ID_OPTION="--id-file $(ECO_FINAL)/eco_id.txt" \
	CHECKS_TOP_LEF=$(ECO_BUILD)/lef/pcl_top.lef CHECKS_CLOCK_COPY=$(FLOW_ROOT)/runs/instance_clock_report_1.5.txt
ECO_CLOCK_TOLERANCE_PS := 1
ECO_CLOCK_CHANGING := ring_*

.PHONY: checks-eco checks-eco-clock checks-eco-lef netsim-eco
checks-eco: $(ECO_BUILD)/src/stamp $(ECO_BUILD)/lef/pcl_top.lef
	status=0; \
	$(MAKE) --no-print-directory -k checks instance-clock-report $(ECO_CHECKS) \
		CHECKS_THROUGH_CELLS="$$(tr "\n" " " < $(ECO_FINAL)/eco_used_cells.txt)" || status=1; \
	$(MAKE) --no-print-directory checks-eco-clock || status=1; \
	$(MAKE) --no-print-directory checks-eco-lef || status=1; \
	exit $$status

checks-eco-clock:
	$(PYTHON) $(FLOW_ROOT)/checks/clock_compare.py --report-in $(ECO_BUILD)/checks/instance_clock_report.txt \
		--reference $(CHECKS_BUILD)/instance_clock_report.txt --tolerance $(ECO_CLOCK_TOLERANCE_PS) \
		--changing '$(ECO_CLOCK_CHANGING)' --report $(ECO_BUILD)/checks/clock_compare.txt

# The LEF of the ECO top equals 1.4's, pin for pin and shape for shape.
checks-eco-lef: $(TOP_WORK)/lef/pcl_top.lef $(ECO_BUILD)/lef/pcl_top.lef
	$(PYTHON) $(FLOW_ROOT)/checks/lef_equal.py --lef $(ECO_BUILD)/lef/pcl_top.lef --reference $(TOP_WORK)/lef/pcl_top.lef \
		--report $(ECO_BUILD)/checks/lef_equal.txt

# scan shift, chain length, four-state and test mode on the ECO netlist, with the patched benches
ECO_NETSIM := NETSIM_DIR=$(ECO_BUILD)/netsim NETSIM_TB=build/pcl_top_eco/src/tb TOP_ROUTED_NETLIST=$(ECO_FINAL)/pcl_top.v
ECO_CHAIN_17 := 116

netsim-eco: $(ECO_BUILD)/src/stamp
	status=0; \
	$(MAKE) --no-print-directory -k netsim-scan-top netsim-scan-length netsim-xcheck netsim-test-mode $(ECO_NETSIM) \
		|| status=1; \
	length=$$($(PYTHON) -c 'import json,sys; print([c["length"] for c in json.load(open(sys.argv[1]))["chains"] if c["chain"] == 17][0])' \
		$(ECO_BUILD)/netsim/pcl_top/chains.json 2>/dev/null); \
	if [ "$$length" = "$(ECO_CHAIN_17)" ]; then echo "chain 17 of the ECO top: pass, $$length flops"; \
	else echo "chain 17 of the ECO top: FAIL, $${length:-no trace} flops, $(ECO_CHAIN_17) expected"; status=1; fi; \
	exit $$status
