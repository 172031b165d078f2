CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 900
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# inputs
CHECKS_ENGINE_OUT ?= $(CHECKS_ROOT)/build/signoff/pcl_engine
CHECKS_TOP_OUT ?= $(CHECKS_ROOT)/build/signoff/pcl_top
CHECKS_ENGINE_LEF ?= $(CHECKS_ROOT)/build/pcl_engine/views/pcl_engine.lef
CHECKS_TOP_LEF ?= $(CHECKS_ROOT)/build/pcl_top/lef/pcl_top.lef
CHECKS_ENGINE_SPARES ?= $(CHECKS_ROOT)/build/pcl_engine/reports/asap7/pcl_engine/base/3_spares.tsv
CHECKS_TOP_SPARES ?= $(CHECKS_ROOT)/build/pcl_top/reports/asap7/pcl_top/base/3_spares.tsv
CHECKS_ENGINE := $(abspath $(CHECKS_ENGINE_OUT))
CHECKS_TOP := $(abspath $(CHECKS_TOP_OUT))
CHECKS_INSTANCES := u_engine0 u_engine1 u_engine2 u_engine3
CHECKS_MIRRORED_PAIRS := u_engine0:u_engine2 u_engine1:u_engine3
CHECKS_MODES := func shift
CHECKS_CORNERS := SS FF
CHECKS_CLOCK_MODE := func
CHECKS_SCAN_MODE := shift
CHECKS_SCAN_FLOP_CELLS := SDFHx*
# The top's port registers are held to their clock arrival in release 1.1.
CHECKS_CLOCK_REFERENCE ?= $(CHECKS_ROOT)/runs/instance_clock_report_1.1.txt
# the report's copy in runs
CHECKS_CLOCK_COPY ?= $(CHECKS_ROOT)/runs/instance_clock_report.txt

# libraries and views, as the engine's flow names them
CHECKS_FLOW_VALUE = $(wordlist 2,100000,$(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CHECKS_ROOT)/flow/pcl_engine/config.mk WORK_HOME=$(CHECKS_ROOT)/build/pcl_engine print-$(1)))
# Each list is asked of the flow once, when a recipe first needs it.
CHECKS_LIBS_SS = $(eval CHECKS_LIBS_SS := $(call CHECKS_FLOW_VALUE,WC_NLDM_LIB_FILES) \
	$(call CHECKS_FLOW_VALUE,ADDITIONAL_LIBS))$(CHECKS_LIBS_SS)
CHECKS_LIBS_FF = $(eval CHECKS_LIBS_FF := $(call CHECKS_FLOW_VALUE,BC_NLDM_LIB_FILES) \
	$(call CHECKS_FLOW_VALUE,ADDITIONAL_LIBS))$(CHECKS_LIBS_FF)
CHECKS_LEFS = $(eval CHECKS_LEFS := $(call CHECKS_FLOW_VALUE,TECH_LEF) $(call CHECKS_FLOW_VALUE,SC_LEF) \
	$(call CHECKS_FLOW_VALUE,ADDITIONAL_LEFS) $(abspath $(CHECKS_ENGINE_LEF)))$(CHECKS_LEFS)

# limits, from the requirements and the specification
CHECKS_INSERTION_PS := 595
CHECKS_SKEW_PS := 100
CHECKS_SPREAD_BUDGET_PS := 50
CHECKS_LEAD_BUDGET_PS := 30
CHECKS_LEAD_CORNER := SS
CHECKS_PORT_REGISTER_TOLERANCE_PS := 10
CHECKS_ENGINE_INSERTION_PS := 319.0
CHECKS_ENGINE_PIN_SLEW_PS := 76.5
CHECKS_HOLD_PERCENT := 5
CHECKS_HOLD_NAMES := hold.*
CHECKS_DELAY_CELLS := HB[0-9]xp67_ASAP7_75t_(L|R|SL)
CHECKS_SLVT_PERCENT := 32
# scan hops across the engine boundary, and scan input ports, that the flat timing must find
CHECKS_LAUNCHED_HOPS := 16
CHECKS_CAPTURED_HOPS := 0
CHECKS_SCAN_INPUTS := 18
# cells of a metal-only change, whose paths flat timing lists
CHECKS_THROUGH_CELLS ?=
CHECKS_SLVT_SUFFIX := _ASAP7_75t_SL
CHECKS_ENGINE_OUTLINE := 159.408 125.280 155.088 120.960
CHECKS_TOP_OUTLINE := 336.096 274.320 333.936 272.160

# spare clusters
# register reach and cluster width, um
CHECKS_SPARE_DISTANCE_UM := 40
CHECKS_SPARE_WIDTH_UM := 10
# clusters near the ring node and the crossing
CHECKS_SPARE_NEAR_PREFIXES := u_ring_node. u_crossing.
CHECKS_SPARE_NEAR_UM := 20
CHECKS_SPARE_NEAR_COUNT := 2
# spare share, percent
CHECKS_SPARE_SHARE_PERCENT := 1.5 3.0
# macro halos, the flows' MACRO_PLACE_HALO
CHECKS_ENGINE_HALO_UM := 2.0
CHECKS_TOP_HALO_UM := 2.16
# ring node ID
CHECKS_ID_VALUE := 0xC6
CHECKS_ID_OPTION ?= --id-value $(CHECKS_ID_VALUE)

.PHONY: checks checks-always checks-engine-insertion checks-timing checks-clock checks-hold-buffers checks-slvt \
	checks-utilization checks-lef-pins checks-spares lef-pin-table instance-clock-report
checks-always:

# flat timing sessions
# One laypnr session for each mode and corner, run one after another, whatever make's -j, so that
# no more than CHECKS_THREADS threads run. A session always records its exit status, which the
# report then judges.
CHECKS_SESSIONS := $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(mode)_$(corner)))
checks_status = $(CHECKS_BUILD)/timing/$(1)/status

define checks_session
$(call checks_status,$(1)_$(2)): checks-always
	rm -rf $$(@D) && mkdir -p $$(@D)
	cd $$(@D) && SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$$(CHECKS_LIBS_$(2))" \
		FLAT_TOP_NETLIST=$(CHECKS_TOP)/layout/final.v FLAT_ENGINE_NETLIST=$(CHECKS_ENGINE)/layout/final.v \
		FLAT_TOP_SPEF=$(CHECKS_TOP)/parasitics/$(2).spef FLAT_ENGINE_SPEF=$(CHECKS_ENGINE)/parasitics/$(2).spef \
		FLAT_INSTANCES="$(CHECKS_INSTANCES)" FLAT_SDC=$(CHECKS_ROOT)/constraints/pcl_top.sdc FLAT_ROOT=$(CHECKS_ROOT) \
		FLAT_OUT=$$(@D) FLAT_CLOCK=clk FLAT_CLOCK_PINS=$(if $(filter $(1),$(CHECKS_CLOCK_MODE)),1,0) \
		FLAT_SCAN_PATHS=$(if $(filter $(1),$(CHECKS_SCAN_MODE)),1,0) FLAT_SCAN_FLOP_CELLS='$(CHECKS_SCAN_FLOP_CELLS)' \
		FLAT_THROUGH_CELLS='$(CHECKS_THROUGH_CELLS)' \
		timeout $(CHECKS_TIMEOUT) laypnr -no_init -threads $(CHECKS_THREADS) -exit \
		$(CHECKS_ROOT)/checks/flat_timing.tcl > session.log 2>&1; echo $$$$? > $$@
endef
$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(eval $(call checks_session,$(mode),$(corner)))))

checks_serial = $(if $(word 2,$(1)),$(eval $(call checks_status,$(word 2,$(1))): | \
	$(call checks_status,$(word 1,$(1))))$(call checks_serial,$(wordlist 2,$(words $(1)),$(1))))
$(call checks_serial,$(CHECKS_SESSIONS))

# flat timing across both levels
checks-timing: $(foreach session,$(CHECKS_SESSIONS),$(call checks_status,$(session)))
	$(PYTHON) $(CHECKS_ROOT)/checks/flat_timing.py --sessions $(CHECKS_BUILD)/timing \
		--modes $(CHECKS_MODES) --corners $(CHECKS_CORNERS) --instances $(CHECKS_INSTANCES) \
		--scan-mode $(CHECKS_SCAN_MODE) --launched-hops $(CHECKS_LAUNCHED_HOPS) \
		--captured-hops $(CHECKS_CAPTURED_HOPS) --scan-inputs $(CHECKS_SCAN_INPUTS) \
		$(if $(CHECKS_THROUGH_CELLS),--through-cells $(CHECKS_THROUGH_CELLS)) --report $(CHECKS_BUILD)/flat_timing.txt

# clock arrivals of each instance and the spine
checks-clock: $(foreach corner,$(CHECKS_CORNERS),$(call checks_status,$(CHECKS_CLOCK_MODE)_$(corner)))
	$(PYTHON) $(CHECKS_ROOT)/checks/clock_report.py --sessions $(CHECKS_BUILD)/timing \
		--mode $(CHECKS_CLOCK_MODE) --corners $(CHECKS_CORNERS) --instances $(CHECKS_INSTANCES) \
		--insertion-limit $(CHECKS_INSERTION_PS) --skew-limit $(CHECKS_SKEW_PS) \
		--spread-budget $(CHECKS_SPREAD_BUDGET_PS) --lead-budget $(CHECKS_LEAD_BUDGET_PS) \
		--lead-corner $(CHECKS_LEAD_CORNER) --report $(CHECKS_BUILD)/clock_report.txt

# insertion and boundary skew of each instance, and the clock arrival of the top's port registers,
# with a copy kept in runs
# make instance-clock-report CHECKS_CLOCK_REFERENCE=REPORT also holds the port registers to an
# earlier report's figures, such as runs/instance_clock_report_1.1.txt.
instance-clock-report: $(foreach corner,$(CHECKS_CORNERS),$(call checks_status,$(CHECKS_CLOCK_MODE)_$(corner)))
	$(PYTHON) $(CHECKS_ROOT)/checks/instance_clock_report.py --sessions $(CHECKS_BUILD)/timing \
		--mode $(CHECKS_CLOCK_MODE) --corners $(CHECKS_CORNERS) --instances $(CHECKS_INSTANCES) \
		$(foreach pair,$(CHECKS_MIRRORED_PAIRS),--pairs $(subst :, ,$(pair))) \
		$(if $(CHECKS_CLOCK_REFERENCE),--reference $(abspath $(CHECKS_CLOCK_REFERENCE))) \
		--port-register-tolerance $(CHECKS_PORT_REGISTER_TOLERANCE_PS) --report $(CHECKS_BUILD)/instance_clock_report.txt
	cp $(CHECKS_BUILD)/instance_clock_report.txt $(CHECKS_CLOCK_COPY)

# the engine's latest insertion at SS from its clock pin, before the top is built, at the pin slew
# under which 1.1's engine gave its 314.0 ps
checks-engine-insertion:
	$(PYTHON) $(CHECKS_ROOT)/checks/engine_insertion.py \
		--table $(CHECKS_ROOT)/build/pcl_engine/views/pcl_engine_slow_clock.txt \
		--slew $(CHECKS_ENGINE_PIN_SLEW_PS) --limit $(CHECKS_ENGINE_INSERTION_PS) \
		--report $(CHECKS_BUILD)/engine_insertion.txt

# cell shares and utilization from the routed DEF of each level
checks-hold-buffers:
	$(PYTHON) $(CHECKS_ROOT)/checks/hold_share.py --engine-def $(CHECKS_ENGINE)/layout/final.def \
		--top-def $(CHECKS_TOP)/layout/final.def --lef $(CHECKS_LEFS) --instances $(CHECKS_INSTANCES) \
		--pattern '$(CHECKS_HOLD_NAMES)' --delay-cells '$(CHECKS_DELAY_CELLS)' --limit $(CHECKS_HOLD_PERCENT) --report $(CHECKS_BUILD)/hold_share.txt

checks-slvt:
	$(PYTHON) $(CHECKS_ROOT)/checks/slvt_share.py --engine-def $(CHECKS_ENGINE)/layout/final.def \
		--top-def $(CHECKS_TOP)/layout/final.def --lef $(CHECKS_LEFS) --instances $(CHECKS_INSTANCES) \
		--suffix $(CHECKS_SLVT_SUFFIX) --limit $(CHECKS_SLVT_PERCENT) --report $(CHECKS_BUILD)/slvt_share.txt

checks-utilization:
	$(PYTHON) $(CHECKS_ROOT)/checks/utilization.py --lef $(CHECKS_LEFS) \
		--level $(CHECKS_ENGINE)/layout/final.def $(CHECKS_ENGINE_OUTLINE) pcl_engine \
		--level $(CHECKS_TOP)/layout/final.def $(CHECKS_TOP_OUTLINE) pcl_top \
		--report $(CHECKS_BUILD)/utilization.txt

# spare clusters of each level against the flow's record, and the top's ID tie pairs
# Both levels are checked, whichever fails, and their reports are joined in spares.txt.
CHECKS_SPARE_SETTINGS = --lef $(CHECKS_LEFS) --distance $(CHECKS_SPARE_DISTANCE_UM) --width $(CHECKS_SPARE_WIDTH_UM) \
	--share $(CHECKS_SPARE_SHARE_PERCENT)

checks-spares:
	rm -f $(CHECKS_BUILD)/spares.txt $(CHECKS_BUILD)/spares_pcl_engine.txt $(CHECKS_BUILD)/spares_pcl_top.txt
	status=0; \
	$(PYTHON) $(CHECKS_ROOT)/checks/spares.py --def $(CHECKS_ENGINE)/layout/final.def --design pcl_engine \
		--record $(abspath $(CHECKS_ENGINE_SPARES)) --halo $(CHECKS_ENGINE_HALO_UM) $(CHECKS_SPARE_SETTINGS) \
		--report $(CHECKS_BUILD)/spares_pcl_engine.txt || status=1; \
	$(PYTHON) $(CHECKS_ROOT)/checks/spares.py --def $(CHECKS_TOP)/layout/final.def --design pcl_top \
		--record $(abspath $(CHECKS_TOP_SPARES)) --halo $(CHECKS_TOP_HALO_UM) --between-columns \
		$(foreach prefix,$(CHECKS_SPARE_NEAR_PREFIXES),--near $(prefix) $(CHECKS_SPARE_NEAR_UM) $(CHECKS_SPARE_NEAR_COUNT)) \
		--id $(CHECKS_ID_OPTION) $(CHECKS_SPARE_SETTINGS) --report $(CHECKS_BUILD)/spares_pcl_top.txt || status=1; \
	cat $(CHECKS_BUILD)/spares_pcl_engine.txt $(CHECKS_BUILD)/spares_pcl_top.txt > $(CHECKS_BUILD)/spares.txt; \
	exit $$status

# outline and pins of both LEF views against the tables of the releases that the chip was built with
CHECKS_PIN_TABLES := $(CHECKS_ROOT)/checks/reference

checks-lef-pins:
	$(PYTHON) $(CHECKS_ROOT)/checks/lef_pins.py \
		--level $(CHECKS_TOP_LEF) $(CHECKS_PIN_TABLES)/pcl_top_pins.tsv \
		--level $(CHECKS_ENGINE_LEF) $(CHECKS_PIN_TABLES)/pcl_engine_pins.tsv \
		--report $(CHECKS_BUILD)/lef_pins.txt

# make lef-pin-table PIN_LEF=FILE PIN_RELEASE=N writes the table of the LEF's macro
lef-pin-table:
	@test -n "$(PIN_LEF)" -a -n "$(PIN_RELEASE)" || { echo "lef-pin-table: set PIN_LEF and PIN_RELEASE"; exit 1; }
	$(PYTHON) $(CHECKS_ROOT)/checks/lef_pin_table.py --lef $(PIN_LEF) --release $(PIN_RELEASE) \
		--folder $(CHECKS_PIN_TABLES)

# every check, one at a time, each run even when an earlier one fails
CHECKS_TARGETS := checks-engine-insertion checks-timing checks-clock checks-hold-buffers checks-slvt checks-utilization \
	checks-lef-pins checks-spares
checks:
	$(MAKE) --no-print-directory -j1 -k -f $(firstword $(MAKEFILE_LIST)) $(CHECKS_TARGETS)
