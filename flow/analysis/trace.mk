TRACE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ifndef ANALYSIS_SCRIPTS
include $(TRACE_ROOT)/tools/analysis.mk
endif

# routed top, by its layout folder (build/pcl_top, build/pcl_top_eco or a rebuild of an older release)
TRACE_LAYOUT ?= $(TRACE_ROOT)/build/pcl_top
TRACE_RESULTS = $(abspath $(TRACE_LAYOUT))/results/asap7/pcl_top/base
TRACE_ODB ?= $(TRACE_RESULTS)/6_final.odb
TRACE_SPEF ?= $(TRACE_RESULTS)/6_final.spef
TRACE_ENGINE_LIB ?= $(abspath $(TRACE_LAYOUT))/views/pcl_engine_slow.lib
TRACE_SDC ?= $(TRACE_ROOT)/constraints/pcl_top.sdc
TRACE_MODE ?= func
TRACE_OUT ?= $(abspath $(TRACE_LAYOUT))/trace

# the path and its class
TRACE_FROM ?= upd_ctrl[2]
TRACE_TO ?= u_sequencer.queue_entry[14]*
TRACE_CLASS_FROM ?= upd_*
TRACE_CLASS_TO ?= u_sequencer.queue_entry*
TRACE_THROUGH ?=

TRACE_LIBS = $(eval TRACE_LIBS := $(call ANALYSIS_FLOW_VALUE,WC_NLDM_LIB_FILES,pcl_top) \
	$(TRACE_ENGINE_LIB))$(TRACE_LIBS)

.PHONY: trace-path
trace-path:
	@for file in $(abspath $(TRACE_ODB) $(TRACE_SPEF) $(TRACE_ENGINE_LIB)); do \
	  test -f $$file || { echo "trace-path: no $$file"; exit 1; }; \
	done
	mkdir -p $(abspath $(TRACE_OUT))
	$(call analysis_run,$(abspath $(TRACE_OUT)),path_trace.tcl,trace.log,\
		TRACE_OUT=$(abspath $(TRACE_OUT)) TRACE_LIBS="$(abspath $(TRACE_LIBS))" TRACE_ODB=$(abspath $(TRACE_ODB)) \
		TRACE_SPEF=$(abspath $(TRACE_SPEF)) \
		TRACE_SDC="$(abspath $(TRACE_SDC))" SIGNOFF_MODE=$(TRACE_MODE) TRACE_FROM='$(TRACE_FROM)' TRACE_TO='$(TRACE_TO)' \
		TRACE_THROUGH='$(TRACE_THROUGH)' TRACE_CLASS_FROM='$(TRACE_CLASS_FROM)' TRACE_CLASS_TO='$(TRACE_CLASS_TO)') \
		|| { tail -20 $(abspath $(TRACE_OUT))/trace.log; exit 1; }
	grep -E '^(named|worst): (slack|hold cells |capture clock ps|launch clock ps)|^class:' $(abspath $(TRACE_OUT))/trace.log
