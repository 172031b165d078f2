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
