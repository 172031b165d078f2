HANDOFF_FLOW := $(FLOW_ROOT)/flow/handoff
HANDOFF_EXTRACTION := $(FLOW_ROOT)/build/handoff-extraction
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SPEF_slow := SS
HANDOFF_SPEF_typical := TT
HANDOFF_SPEF_fast := FF
HANDOFF_LAYPNR = laypnr -no_init -threads $(FLOW_THREADS) -exit

# top inputs
HANDOFF_RELEASE := 1.6
HANDOFF_TOP_DB := $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_STAGE := $(TOP_FINAL)
HANDOFF_TOP_SDC := $(TOP_SDC)
HANDOFF_TOP_SIGNOFF := signoff/pcl_top.toml
HANDOFF_TOP_EXTRACTION := $(HANDOFF_EXTRACTION)/pcl_top
HANDOFF_TOP_GROUPS := ring_address
HANDOFF_TOP_NETLIST := $(HANDOFF_TOP_STAGE)/pcl_top.v
HANDOFF_TOP_DEF := $(HANDOFF_TOP_STAGE)/pcl_top.def
HANDOFF_TOP_GDS := $(HANDOFF_TOP_STAGE)/pcl_top.gds
HANDOFF := $(FLOW_ROOT)/build/handoff
HANDOFF_TOP := $(HANDOFF)/pcl_top
HANDOFF_ENGINE := $(HANDOFF)/pcl_engine
HANDOFF_MODEL := $(FLOW_ROOT)/build/handoff-model
HANDOFF_TIMING := $(FLOW_ROOT)/build/handoff-timing

# The abstract's hold checks are set for the SDC's driving cell, and every check of the abstract
# takes HANDOFF_GUARD_PS. Its port slacks must lie within HANDOFF_BOUNDS_<mode> below flat timing.
# The func bounds are those of the abstract's run record. Shift took them too until its views were
# measured on more layouts. Its input setup bound is 20 ps: scan_in[17], the ring chain's input,
# read 10.2 ps below flat at SS on the 1.3 layout and 15.3 ps on the 1.4 layout, against a 10 ns
# period, so the view is that much more cautious than flat timing there.
HANDOFF_DRIVER := BUFx4_ASAP7_75t_R
HANDOFF_GUARD_PS := 2
HANDOFF_BOUNDS_func := input_setup=15 input_hold=3 output=70 reset=20
HANDOFF_BOUNDS_shift := input_setup=20 input_hold=3 output=70 reset=20

# Each library list is asked of the top's flow once, when a recipe first needs it.
HANDOFF_TOP_VALUE = $(filter %.lib %.lib.gz,$(shell $(TOP_ORFS) print-$(1)))
HANDOFF_CELLS_slow = $(eval HANDOFF_CELLS_slow := $(call HANDOFF_TOP_VALUE,WC_NLDM_LIB_FILES))$(HANDOFF_CELLS_slow)
HANDOFF_CELLS_typical = $(eval HANDOFF_CELLS_typical := $(call HANDOFF_TOP_VALUE,TC_NLDM_LIB_FILES))$(HANDOFF_CELLS_typical)
HANDOFF_CELLS_fast = $(eval HANDOFF_CELLS_fast := $(call HANDOFF_TOP_VALUE,BC_NLDM_LIB_FILES))$(HANDOFF_CELLS_fast)
HANDOFF_SRAM_LIBS = $(eval HANDOFF_SRAM_LIBS := $(filter %.lib,$(call ENGINE_ORFS_VALUE,ADDITIONAL_LIBS)))$(HANDOFF_SRAM_LIBS)

.PHONY: handoff handoff-views handoff-always pcl_top-abstract-timing
handoff-always:

# engine
# The views and the extraction that the top's closure used, copied as they are. Missing ones are
# made by the engine's own rules. A copy is rewritten only when its content differs.
HANDOFF_ENGINE_COPIES := \
	pcl_engine.gds=views/pcl_engine.gds \
	pcl_engine.lef=views/pcl_engine.lef \
	pcl_engine.v=extraction/layout/final.v \
	pcl_engine.pg.v=extraction/layout/final.pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),pcl_engine_$(corner).lib=views/pcl_engine_$(corner).lib \
		pcl_engine_$(corner).spef=extraction/parasitics/$(HANDOFF_SPEF_$(corner)).spef)

define handoff_engine_copy
$(HANDOFF_ENGINE)/$(1): $(ENGINE_RESULTS)/6_final.odb handoff-always
	test -s $(ENGINE_BUILD)/$(2) || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pcl_engine-views
	test -s $(ENGINE_BUILD)/$(2)
	mkdir -p $$(@D)
	cmp -s $(ENGINE_BUILD)/$(2) $$@ || cp $(ENGINE_BUILD)/$(2) $$@
endef
$(foreach copy,$(HANDOFF_ENGINE_COPIES),$(eval $(call handoff_engine_copy,$(word 1,$(subst =, ,$(copy))),$(word 2,$(subst =, ,$(copy))))))

$(HANDOFF_ENGINE)/pcl_engine_%.sdc: $(ENGINE_RESULTS)/6_final.odb $(ENGINE_SDC) $(HANDOFF_FLOW)/modes.tcl \
		$(HANDOFF_ENGINE)/pcl_engine_slow.spef
	cd $(@D) && MODE_NAME=$* MODE_DB=$(ENGINE_RESULTS)/6_final.odb MODE_SDC=$(ENGINE_SDC) MODE_OUT=$@ \
		MODE_SPEF=$(HANDOFF_ENGINE)/pcl_engine_slow.spef MODE_LIBS="$(HANDOFF_CELLS_slow) $(HANDOFF_SRAM_LIBS)" \
		$(HANDOFF_LAYPNR) $(HANDOFF_FLOW)/modes.tcl > $(@D)/pcl_engine_$*.sdc.log 2>&1 \
		|| { tail -20 $(@D)/pcl_engine_$*.sdc.log; rm -f $@; exit 1; }
	test -s $@

# top extraction
# The sign-off command's extraction of the routed top, run on its parasitics alone.
$(HANDOFF_TOP_EXTRACTION)/parasitics/SS.spef: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_GDS)
	mkdir -p $(HANDOFF_EXTRACTION)
	cd $(FLOW_ROOT) && signoff run -j $(FLOW_THREADS) $(HANDOFF_TOP_SIGNOFF) --only parasitics --out $(HANDOFF_TOP_EXTRACTION) \
		> $(HANDOFF_TOP_EXTRACTION).log 2>&1 || { tail -20 $(HANDOFF_TOP_EXTRACTION).log; exit 1; }
	grep -q '^PASS  parasitics' $(HANDOFF_TOP_EXTRACTION).log || { tail -20 $(HANDOFF_TOP_EXTRACTION).log; exit 1; }

$(HANDOFF_TOP_EXTRACTION)/parasitics/TT.spef $(HANDOFF_TOP_EXTRACTION)/parasitics/FF.spef \
$(HANDOFF_TOP_EXTRACTION)/layout/final.v: $(HANDOFF_TOP_EXTRACTION)/parasitics/SS.spef
	test -s $@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_TOP)/pcl_top_$(corner).spef: \
	$(HANDOFF_TOP_EXTRACTION)/parasitics/$(HANDOFF_SPEF_$(corner)).spef))
$(HANDOFF_TOP)/pcl_top_%.spef:
	mkdir -p $(@D)
	cp $< $@

# top layout, netlists and LEF
# The final GDS already holds the four engines.
$(HANDOFF_TOP)/pcl_top.gds: $(HANDOFF_TOP_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/pcl_top.v: $(HANDOFF_TOP_DB) $(HANDOFF_FLOW)/netlists.tcl
	mkdir -p $(@D)
	cd $(@D) && NETLIST_DB=$(HANDOFF_TOP_DB) NETLIST_DIR=$(@D) $(HANDOFF_LAYPNR) $(HANDOFF_FLOW)/netlists.tcl \
		> $(@D)/netlists.log 2>&1 || { tail -20 $(@D)/netlists.log; rm -f $@ $(@D)/pcl_top.pg.v $(@D)/pcl_top.lef; exit 1; }
	test -s $@

$(HANDOFF_TOP)/pcl_top.pg.v $(HANDOFF_TOP)/pcl_top.lef: $(HANDOFF_TOP)/pcl_top.v
	test -s $@

# the top's LEF view for the own checks, from the routed database before the hand-off is built
$(TOP_WORK)/lef/pcl_top.lef: $(TOP_RESULTS)/6_final.odb $(HANDOFF_FLOW)/netlists.tcl
	mkdir -p $(@D)
	cd $(@D) && NETLIST_DB=$< NETLIST_DIR=$(@D) $(HANDOFF_LAYPNR) $(HANDOFF_FLOW)/netlists.tcl \
		> $(@D)/netlists.log 2>&1 || { tail -20 $(@D)/netlists.log; rm -f $@; exit 1; }
	test -s $@

.PHONY: pcl_top-lef
pcl_top-lef: $(TOP_WORK)/lef/pcl_top.lef

# The wrapper around the abstract also checks that the netlist of the database has the ports of
# the stage's own netlist.
$(HANDOFF_MODEL)/pcl_top_wrapper.v: $(HANDOFF_TOP)/pcl_top.v $(HANDOFF_TOP_NETLIST) $(HANDOFF_FLOW)/wrapper.py
	mkdir -p $(@D)
	$(PYTHON) $(HANDOFF_FLOW)/wrapper.py $< $@ --ports-of $(HANDOFF_TOP_NETLIST)

# top modes
# The sign-off constraints as each mode reads them on the built tree, driving cell included.
$(HANDOFF_TOP)/pcl_top_%.sdc: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SDC) $(HANDOFF_FLOW)/modes.tcl \
		$(HANDOFF_TOP)/pcl_top_slow.spef $(HANDOFF_ENGINE)/pcl_engine_slow.lib
	cd $(@D) && MODE_NAME=$* MODE_DB=$(HANDOFF_TOP_DB) MODE_SDC="$(HANDOFF_TOP_SDC)" MODE_OUT=$@ \
		MODE_SPEF=$(HANDOFF_TOP)/pcl_top_slow.spef MODE_LIBS="$(HANDOFF_CELLS_slow) $(HANDOFF_ENGINE)/pcl_engine_slow.lib" \
		$(HANDOFF_LAYPNR) $(HANDOFF_FLOW)/modes.tcl > $(@D)/pcl_top_$*.sdc.log 2>&1 \
		|| { tail -20 $(@D)/pcl_top_$*.sdc.log; rm -f $@; exit 1; }
	test -s $@

# top abstract
# Written from both levels' netlists and the sign-off extraction, one corner and one mode a
# session. The session also writes the reference register's arrivals, a model with ideal clocks
# for the reset checks, and the driving cell's delay into each input's routed net.
# The raw resets are blocked by scan_mode in func and reach every reset pin in shift, so each mode
# has views of its own.
# The func views keep their 1.2 names, which the chip reads, and are written in mode flow. Flow
# has func's clock and scan_mode, so every arc of func is in them, and with scan_en free they
# also hold the arcs of scan_en and of the ring chain's scan input, which the chip's layout flow
# needs at 1 ns for its hold repair.
HANDOFF_VIEW_func := pcl_top
HANDOFF_VIEW_shift := pcl_top_shift
HANDOFF_SESSION_func := flow
HANDOFF_SESSION_shift := shift

define handoff_abstract
$(HANDOFF_MODEL)/$(3).lib: $(HANDOFF_TOP_EXTRACTION)/layout/final.v \
		$(HANDOFF_TOP_EXTRACTION)/parasitics/$(HANDOFF_SPEF_$(1)).spef $(HANDOFF_ENGINE)/pcl_engine.v \
		$(HANDOFF_ENGINE)/pcl_engine_$(1).spef $(HANDOFF_TOP_SDC) $(HANDOFF_FLOW)/abstract.tcl
	mkdir -p $$(@D) $(HANDOFF_TOP)
	cd $$(@D) && VIEW_CORNER=$(1) VIEW_MODE=$(HANDOFF_SESSION_$(2)) VIEW_NAME=$(3) \
		VIEW_SDC="$(HANDOFF_TOP_SDC)" VIEW_DIR=$(HANDOFF_TOP) VIEW_WORK=$$(@D) \
		VIEW_TOP_NETLIST=$(HANDOFF_TOP_EXTRACTION)/layout/final.v VIEW_ENGINE_NETLIST=$(HANDOFF_ENGINE)/pcl_engine.v \
		VIEW_TOP_SPEF=$(HANDOFF_TOP_EXTRACTION)/parasitics/$(HANDOFF_SPEF_$(1)).spef \
		VIEW_ENGINE_SPEF=$(HANDOFF_ENGINE)/pcl_engine_$(1).spef VIEW_DRIVER=$(HANDOFF_DRIVER) \
		VIEW_LIBS="$$(HANDOFF_CELLS_$(1)) $$(HANDOFF_SRAM_LIBS)" \
		$(HANDOFF_LAYPNR) $(HANDOFF_FLOW)/abstract.tcl > $$(@D)/$(3).lib.log 2>&1 \
		|| { tail -20 $$(@D)/$(3).lib.log; rm -f $$@; exit 1; }
	test -s $$@ && test -s $$(@D)/$(3)_ideal.lib && test -s $(HANDOFF_TOP)/$(3)_clock.txt
	grep -q '^end$$$$' $$(@D)/$(3)_drive.txt

$(HANDOFF_MODEL)/$(3)_lumped.txt: $(HANDOFF_MODEL)/$(3).lib $(HANDOFF_MODEL)/pcl_top_wrapper.v \
		$(HANDOFF_FLOW)/pin_drive.tcl
	cd $$(@D) && DRIVE_LIBS="$$(HANDOFF_CELLS_$(1))" DRIVE_MODEL=$$< DRIVE_WRAPPER=$(HANDOFF_MODEL)/pcl_top_wrapper.v \
		DRIVE_CELL=$(HANDOFF_DRIVER) DRIVE_OUT=$$@ $(HANDOFF_LAYPNR) $(HANDOFF_FLOW)/pin_drive.tcl \
		> $$(@D)/$(3)_lumped.log 2>&1 || { tail -20 $$(@D)/$(3)_lumped.log; rm -f $$@; exit 1; }
	grep -q '^end$$$$' $$@

$(HANDOFF_TOP)/$(3).lib: $(HANDOFF_MODEL)/$(3).lib $(HANDOFF_MODEL)/$(3)_lumped.txt $(HANDOFF_FLOW)/model_edits.py
	$(PYTHON) $(HANDOFF_FLOW)/model_edits.py --model $$< --ideal $(HANDOFF_MODEL)/$(3)_ideal.lib \
		--reset-pins rst_n ring_rst_n --routed-drive $(HANDOFF_MODEL)/$(3)_drive.txt \
		--lumped-drive $(HANDOFF_MODEL)/$(3)_lumped.txt --guard $(HANDOFF_GUARD_PS) --out $$@

$(HANDOFF_TOP)/$(3)_clock.txt: $(HANDOFF_MODEL)/$(3).lib
	test -s $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_abstract,$(corner),$(mode),$(HANDOFF_VIEW_$(mode))_$(corner)))))

# manifest
# Every expected file, as CORNER:MODE with '-' for neither. The engine's views serve the top in
# every mode.
HANDOFF_EVERY_MODE := $(subst $(eval) ,$(comma),$(HANDOFF_MODES))
HANDOFF_FILES := \
	pcl_top/pcl_top.gds=-:- pcl_top/pcl_top.v=-:- pcl_top/pcl_top.pg.v=-:- pcl_top/pcl_top.lef=-:- \
	$(foreach corner,$(HANDOFF_CORNERS),pcl_top/pcl_top_$(corner).spef=$(HANDOFF_SPEF_$(corner)):- \
		$(foreach mode,$(HANDOFF_MODES),pcl_top/$(HANDOFF_VIEW_$(mode))_$(corner).lib=$(HANDOFF_SPEF_$(corner)):$(mode) \
			pcl_top/$(HANDOFF_VIEW_$(mode))_$(corner)_clock.txt=$(HANDOFF_SPEF_$(corner)):$(mode))) \
	$(foreach mode,$(HANDOFF_MODES),pcl_top/pcl_top_$(mode).sdc=-:$(mode)) \
	pcl_engine/pcl_engine.gds=-:- pcl_engine/pcl_engine.v=-:- pcl_engine/pcl_engine.pg.v=-:- pcl_engine/pcl_engine.lef=-:- \
	$(foreach corner,$(HANDOFF_CORNERS),pcl_engine/pcl_engine_$(corner).spef=$(HANDOFF_SPEF_$(corner)):- \
		pcl_engine/pcl_engine_$(corner).lib=$(HANDOFF_SPEF_$(corner)):$(HANDOFF_EVERY_MODE)) \
	$(foreach mode,$(HANDOFF_MODES),pcl_engine/pcl_engine_$(mode).sdc=-:$(mode))

$(HANDOFF)/MANIFEST.tsv: $(addprefix $(HANDOFF)/,$(foreach file,$(HANDOFF_FILES),$(word 1,$(subst =, ,$(file))))) \
		$(HANDOFF_FLOW)/manifest.py handoff-always
	$(PYTHON) $(HANDOFF_FLOW)/manifest.py --root $(HANDOFF) --repository $(FLOW_ROOT) --release $(HANDOFF_RELEASE) \
		--out $@ $(HANDOFF_FILES)

# The sessions run one after another, whatever make's -j, so that no more than FLOW_THREADS
# threads run.
handoff-views: $(HANDOFF)/MANIFEST.tsv

handoff:
	$(MAKE) --no-print-directory -j1 -f $(firstword $(MAKEFILE_LIST)) handoff-views

# abstract timing
# The top's own timing model in a wrapper, against its port budgets, beside flat timing of both
# levels on the sign-off extraction, in each mode at the corners below.
HANDOFF_TIMING_CORNERS_func := SS FF TT
HANDOFF_TIMING_CORNERS_shift := SS FF
HANDOFF_CORNER_SS := slow
HANDOFF_CORNER_TT := typical
HANDOFF_CORNER_FF := fast

define handoff_timing
$(HANDOFF_TIMING)/flat_$(1)_$(2).tsv: $(HANDOFF_TOP_EXTRACTION)/layout/final.v $(HANDOFF_FLOW)/port_slack.tcl \
		$(HANDOFF_ENGINE)/pcl_engine.v $(HANDOFF_ENGINE)/pcl_engine_$(HANDOFF_CORNER_$(2)).spef $(HANDOFF_TOP_SDC)
	mkdir -p $$(@D)
	cd $$(@D) && PORTS_MODE=$(1) PORTS_SETUP=flat PORTS_OUT=$$@ \
		PORTS_LIBS="$$(HANDOFF_CELLS_$(HANDOFF_CORNER_$(2))) $$(HANDOFF_SRAM_LIBS)" \
		PORTS_TOP_NETLIST=$(HANDOFF_TOP_EXTRACTION)/layout/final.v PORTS_ENGINE_NETLIST=$(HANDOFF_ENGINE)/pcl_engine.v \
		PORTS_TOP_SPEF=$(HANDOFF_TOP_EXTRACTION)/parasitics/$(2).spef \
		PORTS_ENGINE_SPEF=$(HANDOFF_ENGINE)/pcl_engine_$(HANDOFF_CORNER_$(2)).spef PORTS_SDC="$(HANDOFF_TOP_SDC)" \
		PORTS_REQUIRED="$(HANDOFF_TOP_GROUPS)" $(HANDOFF_LAYPNR) $(HANDOFF_FLOW)/port_slack.tcl > flat_$(1)_$(2).log 2>&1 \
		|| { tail -20 flat_$(1)_$(2).log; rm -f $$@; exit 1; }
	grep -q '^end$$$$' $$@

$(HANDOFF_TIMING)/abstract_$(1)_$(2).tsv: $(HANDOFF_TOP)/$(HANDOFF_VIEW_$(1))_$(HANDOFF_CORNER_$(2)).lib \
		$(HANDOFF_MODEL)/pcl_top_wrapper.v $(HANDOFF_TOP)/$(HANDOFF_VIEW_$(1))_$(HANDOFF_CORNER_$(2))_clock.txt \
		$(HANDOFF_FLOW)/port_slack.tcl
	mkdir -p $$(@D)
	cd $$(@D) && PORTS_MODE=$(1) PORTS_SETUP=abstract PORTS_OUT=$$@ \
		PORTS_LIB=$(HANDOFF_TOP)/$(HANDOFF_VIEW_$(1))_$(HANDOFF_CORNER_$(2)).lib \
		PORTS_LIBS="$$(HANDOFF_CELLS_$(HANDOFF_CORNER_$(2)))" PORTS_DRIVER=$(HANDOFF_DRIVER) \
		PORTS_WRAPPER=$(HANDOFF_MODEL)/pcl_top_wrapper.v \
		PORTS_CLOCKS=$(HANDOFF_TOP)/$(HANDOFF_VIEW_$(1))_$(HANDOFF_CORNER_$(2))_clock.txt \
		PORTS_REQUIRED="$(HANDOFF_TOP_GROUPS)" $(HANDOFF_LAYPNR) $(HANDOFF_FLOW)/port_slack.tcl > abstract_$(1)_$(2).log 2>&1 \
		|| { tail -20 abstract_$(1)_$(2).log; rm -f $$@; exit 1; }
	grep -q '^end$$$$' $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS_$(mode)),\
	$(eval $(call handoff_timing,$(mode),$(corner)))))

define handoff_comparison
$(HANDOFF_TIMING)/comparison_$(1).txt: $(foreach corner,$(HANDOFF_TIMING_CORNERS_$(1)),\
		$(HANDOFF_TIMING)/flat_$(1)_$(corner).tsv $(HANDOFF_TIMING)/abstract_$(1)_$(corner).tsv) \
		$(HANDOFF_FLOW)/compare_ports.py
	$(PYTHON) $(HANDOFF_FLOW)/compare_ports.py --dir $(HANDOFF_TIMING) --mode $(1) \
		--corners $(HANDOFF_TIMING_CORNERS_$(1)) --release $(HANDOFF_RELEASE) --bound $(HANDOFF_BOUNDS_$(1)) --out $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_comparison,$(mode))))

$(HANDOFF_TIMING)/comparison.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TIMING)/comparison_$(mode).txt)
	cat $^ > $@
	cat $@

# Both modes are compared even where the first fails.
pcl_top-abstract-timing:
	$(MAKE) --no-print-directory -k -j1 -f $(firstword $(MAKEFILE_LIST)) $(HANDOFF_TIMING)/comparison.txt

# Liberty against an earlier release
# Every arc of both levels' views at every corner and mode, against the views of the release that
# HANDOFF_LIBERTY_REFERENCE holds (a hand-off folder of that release, built from its commit).
# Where the reference has no shift view, the shift view is compared with its func view of the
# same corner, and the report's label says so.
HANDOFF_LIBERTY_REFERENCE ?=
HANDOFF_LIBERTY := $(FLOW_ROOT)/build/handoff-liberty

.PHONY: handoff-liberty-compare
handoff-liberty-compare: $(HANDOFF)/MANIFEST.tsv
	@test -n "$(HANDOFF_LIBERTY_REFERENCE)" || { echo "set HANDOFF_LIBERTY_REFERENCE to the earlier hand-off folder"; exit 1; }
	@mkdir -p $(HANDOFF_LIBERTY)
	@failed=0; for view in pcl_engine/pcl_engine pcl_top/pcl_top pcl_top/pcl_top_shift; do for corner in $(HANDOFF_CORNERS); do \
	  name=$$(basename $$view)_$$corner; reference=$(HANDOFF_LIBERTY_REFERENCE)/$${view}_$$corner.lib; \
	  label=$$(echo $$name | sed 's/_/ /2g'); \
	  if [ $$view = pcl_top/pcl_top_shift ] && [ ! -e $$reference ]; then \
	    reference=$(HANDOFF_LIBERTY_REFERENCE)/pcl_top/pcl_top_$$corner.lib; \
	    label="$$label, against the reference's func view (it has no shift view)"; \
	  fi; \
	  $(PYTHON) $(HANDOFF_FLOW)/compare_liberty.py --reference $$reference --new $(HANDOFF)/$${view}_$$corner.lib \
	    --report $(HANDOFF_LIBERTY)/$$name.txt --label "$$label" > /dev/null || failed=1; \
	  grep -m1 -i "arcs" $(HANDOFF_LIBERTY)/$$name.txt || { grep -m1 -A1 "CANNOT RUN" $(HANDOFF_LIBERTY)/$$name.txt; failed=1; }; \
	done; done; exit $$failed
