ANALYSIS_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANALYSIS_ROOT ?= $(ANALYSIS_HOME)
ANALYSIS_SCRIPTS := $(ANALYSIS_HOME)/flow/analysis
ANALYSIS_THREADS ?= 4
ANALYSIS_TIMEOUT ?= 1800
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# inputs, by default the current build
ANALYSIS_ENGINE_ODB ?= $(ANALYSIS_ROOT)/build/pcl_engine/results/asap7/pcl_engine/base/6_final.odb
ANALYSIS_ENGINE_NETLIST ?= $(ANALYSIS_ROOT)/build/signoff/pcl_engine/layout/final.v
ANALYSIS_ENGINE_SPEF ?= $(ANALYSIS_ROOT)/build/signoff/pcl_engine/parasitics/FF.spef
ANALYSIS_TOP_NETLIST ?= $(ANALYSIS_ROOT)/build/signoff/pcl_top/layout/final.v
ANALYSIS_TOP_SPEF ?= $(ANALYSIS_ROOT)/build/signoff/pcl_top/parasitics/FF.spef
ANALYSIS_ENGINE_SDC ?= $(ANALYSIS_ROOT)/constraints/pcl_engine.sdc
ANALYSIS_TOP_SDC ?= $(ANALYSIS_ROOT)/constraints/pcl_top.sdc
ANALYSIS_INSTANCES ?= u_engine0 u_engine1 u_engine2 u_engine3
ANALYSIS_OUT ?= $(ANALYSIS_ROOT)/build/analysis

# top alone, with the engines as the timing views that its own flow reads
ANALYSIS_TOP_ODB ?= $(ANALYSIS_ROOT)/build/pcl_top/results/asap7/pcl_top/base/6_final.odb
ANALYSIS_TOP_ODB_SPEF ?= $(ANALYSIS_ROOT)/build/signoff/pcl_top/parasitics/FF.spef
ANALYSIS_TOP_ODB_SDC ?= $(ANALYSIS_ROOT)/constraints/pcl_top.sdc
ANALYSIS_TOP_ENGINE_LIB ?= $(ANALYSIS_ROOT)/build/pcl_top/views/pcl_engine_fast.lib
ANALYSIS_TOP_FAR ?= 50

# fast libraries and routing settings, as each flow names them
ANALYSIS_FLOW_VALUE = $(wordlist 2,100000,$(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ANALYSIS_ROOT)/flow/$(or $(2),pcl_engine)/config.mk WORK_HOME=$(ANALYSIS_OUT)/flow print-$(1)))
ANALYSIS_LIBS = $(eval ANALYSIS_LIBS := $(call ANALYSIS_FLOW_VALUE,BC_NLDM_LIB_FILES) \
	$(call ANALYSIS_FLOW_VALUE,ADDITIONAL_LIBS))$(ANALYSIS_LIBS)
ANALYSIS_LEFS = $(eval ANALYSIS_LEFS := $(call ANALYSIS_FLOW_VALUE,SC_LEF) \
	$(call ANALYSIS_FLOW_VALUE,ADDITIONAL_LEFS))$(ANALYSIS_LEFS)
ANALYSIS_PLATFORM := $(FLOW_HOME)/platforms/asap7
ANALYSIS_ENGINE_ROUTE := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4
ANALYSIS_TOP_LIBS = $(eval ANALYSIS_TOP_LIBS := $(call ANALYSIS_FLOW_VALUE,BC_NLDM_LIB_FILES,pcl_top) \
	$(ANALYSIS_TOP_ENGINE_LIB))$(ANALYSIS_TOP_LIBS)
ANALYSIS_TOP_ROUTE := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

analysis_run = cd $(1) && env $(4) timeout $(ANALYSIS_TIMEOUT) laypnr -no_init -threads $(ANALYSIS_THREADS) -exit \
	$(ANALYSIS_SCRIPTS)/$(2) > $(3) 2>&1

.PHONY: analysis-engine-estimate analysis-engine-signoff analysis-flat-func analysis-flat-shift \
	analysis-engine analysis-flat analysis-tables analysis analysis-top-estimate-session \
	analysis-top-signoff-session analysis-top-estimate-tables analysis-top-estimate

# engine alone: the repair's estimates and extraction, on the final netlist
analysis-engine-estimate:
	mkdir -p $(ANALYSIS_OUT)/engine
	$(call analysis_run,$(ANALYSIS_OUT)/engine,engine_estimate.tcl,estimate.log,\
		ANALYSIS_OUT=$(ANALYSIS_OUT)/engine ANALYSIS_LIBS="$(ANALYSIS_LIBS)" \
		ANALYSIS_ENGINE_ODB=$(ANALYSIS_ENGINE_ODB) ANALYSIS_ENGINE_SDC=$(ANALYSIS_ENGINE_SDC) \
		ANALYSIS_RC_TCL=$(ANALYSIS_PLATFORM)/setRC.tcl ANALYSIS_ROUTE_TCL=$(ANALYSIS_PLATFORM)/fastroute.tcl \
		$(ANALYSIS_ENGINE_ROUTE))

analysis-engine-signoff:
	mkdir -p $(ANALYSIS_OUT)/engine
	$(call analysis_run,$(ANALYSIS_OUT)/engine,engine_signoff.tcl,signoff.log,\
		ANALYSIS_OUT=$(ANALYSIS_OUT)/engine ANALYSIS_LIBS="$(ANALYSIS_LIBS)" \
		ANALYSIS_ENGINE_ODB=$(ANALYSIS_ENGINE_ODB) ANALYSIS_ENGINE_SDC=$(ANALYSIS_ENGINE_SDC) \
		ANALYSIS_ENGINE_SPEF=$(ANALYSIS_ENGINE_SPEF))

# flat, both netlists and both extractions
analysis_flat = mkdir -p $(ANALYSIS_OUT)/flat_$(1) && \
	$(call analysis_run,$(ANALYSIS_OUT)/flat_$(1),flat_hold.tcl,session.log,\
		SIGNOFF_MODE=$(1) ANALYSIS_OUT=$(ANALYSIS_OUT)/flat_$(1) ANALYSIS_LIBS="$(ANALYSIS_LIBS)" \
		ANALYSIS_ENGINE_NETLIST=$(ANALYSIS_ENGINE_NETLIST) ANALYSIS_TOP_NETLIST=$(ANALYSIS_TOP_NETLIST) \
		ANALYSIS_ENGINE_SPEF=$(ANALYSIS_ENGINE_SPEF) ANALYSIS_TOP_SPEF=$(ANALYSIS_TOP_SPEF) \
		ANALYSIS_TOP_SDC="$(ANALYSIS_TOP_SDC)" ANALYSIS_INSTANCES="$(ANALYSIS_INSTANCES)" ANALYSIS_ROOT=$(ANALYSIS_ROOT))

analysis-flat-func:
	$(call analysis_flat,func)

analysis-flat-shift:
	$(call analysis_flat,shift)

analysis-tables:
	$(PYTHON) $(ANALYSIS_SCRIPTS)/hold_tables.py --out $(ANALYSIS_OUT) --lef $(ANALYSIS_LEFS) \
		--instances $(ANALYSIS_INSTANCES) --report $(ANALYSIS_OUT)/tables.rst

# at most two sessions at once
analysis-engine: analysis-engine-estimate analysis-engine-signoff
analysis-flat: analysis-flat-func analysis-flat-shift
analysis:
	$(MAKE) -j2 -f $(firstword $(MAKEFILE_LIST)) analysis-engine
	$(MAKE) -j2 -f $(firstword $(MAKEFILE_LIST)) analysis-flat
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) analysis-tables

# top alone: the repair's estimates and extraction, on the final netlist
analysis-top-estimate-session:
	mkdir -p $(ANALYSIS_OUT)/top
	$(call analysis_run,$(ANALYSIS_OUT)/top,top_estimate.tcl,estimate.log,\
		ANALYSIS_OUT=$(ANALYSIS_OUT)/top ANALYSIS_LIBS="$(ANALYSIS_TOP_LIBS)" \
		ANALYSIS_TOP_ODB=$(ANALYSIS_TOP_ODB) ANALYSIS_TOP_SDC="$(ANALYSIS_TOP_ODB_SDC)" \
		ANALYSIS_RC_TCL=$(ANALYSIS_PLATFORM)/setRC.tcl ANALYSIS_ROUTE_TCL=$(ANALYSIS_PLATFORM)/fastroute.tcl \
		$(ANALYSIS_TOP_ROUTE))

analysis-top-signoff-session:
	mkdir -p $(ANALYSIS_OUT)/top
	$(call analysis_run,$(ANALYSIS_OUT)/top,top_signoff.tcl,signoff.log,\
		ANALYSIS_OUT=$(ANALYSIS_OUT)/top ANALYSIS_LIBS="$(ANALYSIS_TOP_LIBS)" \
		ANALYSIS_TOP_ODB=$(ANALYSIS_TOP_ODB) ANALYSIS_TOP_SDC="$(ANALYSIS_TOP_ODB_SDC)" \
		ANALYSIS_TOP_SPEF=$(ANALYSIS_TOP_ODB_SPEF))

analysis-top-estimate-tables:
	$(PYTHON) $(ANALYSIS_SCRIPTS)/top_tables.py --out $(ANALYSIS_OUT)/top --far $(ANALYSIS_TOP_FAR) \
		--report $(ANALYSIS_OUT)/top/tables.rst

analysis-top-estimate:
	$(MAKE) -j2 -f $(firstword $(MAKEFILE_LIST)) analysis-top-estimate-session analysis-top-signoff-session
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) analysis-top-estimate-tables
