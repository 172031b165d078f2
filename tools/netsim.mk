NETSIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NETSIM_DIR := $(NETSIM_ROOT)/build/netsim
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NETSIM_THREADS ?= 2
NETSIM_TIMEOUT ?= 1200

# TOP_NETLIST already names the top flow's synthesized input, so the top's layout netlist has a
# name of its own here.
ENGINE_NETLIST ?= $(NETSIM_ROOT)/build/pcl_engine/results/asap7/pcl_engine/base/6_final.v
TOP_ROUTED_NETLIST ?= $(NETSIM_ROOT)/build/pcl_top/final/pcl_top.v
# benches and the chain trace, relative to the root; a patched copy can stand in
NETSIM_TB ?= tb

# cell models
# The kit models RVT cells only. The netlists also hold L and SL cells, whose function is the
# same, so run-time copies of the models under those names are made in the build folder.
NETSIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_KIT_FILES := $(sort $(wildcard $(NETSIM_KIT)/asap7sc7p5t_*.v)) $(NETSIM_KIT)/empty.v
NETSIM_CELLS := $(NETSIM_DIR)/cells
NETSIM_VTS := L SL

$(NETSIM_CELLS)/stamp: $(NETSIM_KIT_FILES)
	@mkdir -p $(@D) && rm -f $(@D)/*.v
	@for vt in $(NETSIM_VTS); do \
	  for file in $^; do \
	    sed "/^\s*module /s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/" $$file \
	      > $(@D)/$$(basename $$file .v)_$$vt.v || exit 1; \
	  done; \
	done
	@touch $@

NETSIM_LIBS = $(addprefix -v ,$(NETSIM_KIT_FILES) $(sort $(wildcard $(NETSIM_CELLS)/*.v)))
NETSIM_MODELS = $(sort $(wildcard $(NETSIM_ROOT)/rtl/models/*.sv))

# Cells start unknown and run without their specify blocks. Every run is bounded in time.
NETSIM_RUN = timeout $(NETSIM_TIMEOUT) poppy sim -nospecify --threads $(NETSIM_THREADS) \
             --build-threads $(NETSIM_THREADS) --timescale 1ns/1ps

# result line helpers
NETSIM_START = start=$$(date +%s.%N)
NETSIM_SECONDS = $$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}')

# $(call netsim_need,LABEL,FILES) fails the recipe when an input is missing.
define netsim_need
for file in $(2); do \
  if [ ! -s "$$file" ]; then echo "$(1): FAIL, no netlist $$file"; exit 1; fi; \
done
endef

# $(call netsim_verdict,LABEL,LOG,PASS_WORD,FAIL_WORD) reads the simulator's exit status from
# $$status and its log, and prints the result line.
define netsim_verdict
if [ $$status -eq 124 ]; then \
  echo "$(1): FAIL, no result within $(NETSIM_TIMEOUT) s ($(2))"; exit 1; \
fi; \
result=$$(grep -m1 '^$(3)' $(2)); \
if [ $$status -ne 0 ] || [ -z "$$result" ] || grep -q '$(4)' $(2); then \
  reason=$$(grep -m1 -i '$(4)\|error\|fatal' $(2) | sed 's/^[A-Z]*: [^ ]*:[0-9]*: //'); \
  printf "%s\n" "$(1): FAIL, $${reason:-exit status $$status, no result} ($(2))"; exit 1; \
fi
endef

# scan shift
# $(call netsim_scan,LEVEL,BENCH,NETLISTS,TRACE_OPTIONS)
define netsim_scan
@dir=$(NETSIM_DIR)/$(1); mkdir -p $$dir; rm -f $$dir/chains.f; $(NETSIM_START); \
$(call netsim_need,scan $(1),$(3)); \
if ! $(PYTHON) $(NETSIM_ROOT)/$(NETSIM_TB)/scan_chains.py --top $(1) $(4) --json $$dir/chains.json \
     --plusargs $$dir/chains.f $(3) > $$dir/trace.log 2>&1; then \
  reason=$$(grep -m1 '^scan_chains:' $$dir/trace.log || tail -n 1 $$dir/trace.log); \
  printf "%s\n" "scan $(1): FAIL, $$reason ($$dir/trace.log)"; \
  exit 1; \
fi; \
cd $(NETSIM_ROOT) && $(NETSIM_RUN) --top $(2) $(NETSIM_TB)/$(2).sv $(NETSIM_TB)/pcl_scan_shift.sv $(3) \
  $(NETSIM_MODELS) $(NETSIM_LIBS) -f $$dir/chains.f > $$dir/scan.log 2>&1; status=$$?; \
$(call netsim_verdict,scan $(1),$$dir/scan.log,SCAN PASS,SCAN FAIL); \
lengths=$$(sed -n 's/^chain [0-9]*: \([0-9]*\) flops.*/\1/p' $$dir/scan.log | tr '\n' ' '); \
summary=$$(echo $$result | sed 's/^SCAN PASS: //'); \
off=$$(sed -n 's/^\([0-9]*\) flops off the chains$$/\1/p' $$dir/trace.log); \
spares=$$(sed -n 's/^\([0-9]*\) spare flops.*/\1/p' $$dir/trace.log); \
echo "scan $(1): pass, $$summary, lengths $${lengths% }, $${off:-?} flops off the chains, $${spares:-?} spare flops apart, in $(NETSIM_SECONDS) s"
endef

# chain 4k + i runs through chain i of engine k, and chains 16 and 17 through no engine
NETSIM_TOP_THROUGH := $(foreach chain,0 1 2 3,--through $(chain)=u_engine0) \
                      $(foreach chain,4 5 6 7,--through $(chain)=u_engine1) \
                      $(foreach chain,8 9 10 11,--through $(chain)=u_engine2) \
                      $(foreach chain,12 13 14 15,--through $(chain)=u_engine3) \
                      --through 16= --through 17=

# The stages of the two reset synchronisers are the only flops of the top off the chains.
NETSIM_TOP_OFF_CHAIN := $(foreach sync,u_core_reset u_ring_reset,$(foreach stage,capture q,\
                          --off-chain $(sync).u_sync.$(stage)))

# placed netlists
# The top flow writes its netlist only when it finishes, so the placed top's netlist is written
# here from the placement database. The placed engine stands in its four places.
TOP_PLACED_NETLIST := $(NETSIM_DIR)/pcl_top_placed.v
ENGINE_PLACED_NETLIST := $(NETSIM_ROOT)/build/pcl_engine/placed/pcl_engine.v

$(TOP_PLACED_NETLIST): $(TOP_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog -remove_cells TAPCELL_ASAP7_75t_R %s\n' $< $@ > $(@D)/write_placed.tcl
	@laypnr -no_init -threads 1 -exit $(@D)/write_placed.tcl > $(@D)/write_placed.log 2>&1 \
	  || { tail -20 $(@D)/write_placed.log; exit 1; }

.PHONY: netsim netsim-scan-engine netsim-scan-top netsim-scan-placed netsim-scan-length \
        netsim-xcheck netsim-test-mode

netsim-scan-engine: $(NETSIM_CELLS)/stamp
	$(call netsim_scan,pcl_engine,pcl_engine_scan_tb,$(ENGINE_NETLIST),--chains 4)

netsim-scan-top: $(NETSIM_CELLS)/stamp
	$(call netsim_scan,pcl_top,pcl_top_scan_tb,$(TOP_ROUTED_NETLIST) $(ENGINE_NETLIST),\
	  --chains 18 --clock 17=ring_clk $(NETSIM_TOP_THROUGH) $(NETSIM_TOP_OFF_CHAIN))

netsim-scan-placed: $(TOP_PLACED_NETLIST)
	@$(MAKE) --no-print-directory netsim-scan-engine ENGINE_NETLIST=$(ENGINE_PLACED_NETLIST)
	@$(MAKE) --no-print-directory netsim-scan-top ENGINE_NETLIST=$(ENGINE_PLACED_NETLIST) \
	  TOP_ROUTED_NETLIST=$(TOP_PLACED_NETLIST)

# chain length
# The trace alone, with the top's chains held to the specification's longest chain.
SCAN_MAX_LENGTH ?= 800

netsim-scan-length:
	@dir=$(NETSIM_DIR)/pcl_top_length; mkdir -p $$dir; $(NETSIM_START); \
	$(call netsim_need,scan length pcl_top,$(TOP_ROUTED_NETLIST) $(ENGINE_NETLIST)); \
	$(PYTHON) $(NETSIM_ROOT)/$(NETSIM_TB)/scan_chains.py --top pcl_top --chains 18 --clock 17=ring_clk \
	  $(NETSIM_TOP_THROUGH) $(NETSIM_TOP_OFF_CHAIN) --max-length $(SCAN_MAX_LENGTH) \
	  --json $$dir/chains.json $(TOP_ROUTED_NETLIST) $(ENGINE_NETLIST) > $$dir/trace.log 2>&1; \
	status=$$?; \
	longest=$$(sed -n 's/^longest \(chain [0-9]*\): \([0-9]*\) flops (\(.*\)), limit.*/\1 with \2 flops (\3)/p' \
	  $$dir/trace.log); \
	over=$$(grep -c 'over the limit' $$dir/trace.log); \
	if [ $$over -ne 0 ]; then \
	  printf "%s\n" "scan length pcl_top: FAIL, longest $$longest, over the limit of $(SCAN_MAX_LENGTH) ($$over of 18 chains over it, $$dir/trace.log)"; \
	  exit 1; \
	fi; \
	if [ $$status -ne 0 ] || [ -z "$$longest" ]; then \
	  reason=$$(grep -m1 '^scan_chains:' $$dir/trace.log || tail -n 1 $$dir/trace.log); \
	  printf "%s\n" "scan length pcl_top: FAIL, $${reason:-exit status $$status} ($$dir/trace.log)"; \
	  exit 1; \
	fi; \
	echo "scan length pcl_top: pass, longest $$longest, limit $(SCAN_MAX_LENGTH), in $(NETSIM_SECONDS) s"

# four-state reset check
# The RTL check's bench, run on the top netlist with the engine netlist in its four places.
netsim-xcheck: $(NETSIM_CELLS)/stamp
	@dir=$(NETSIM_DIR)/xcheck; mkdir -p $$dir; $(NETSIM_START); \
	$(call netsim_need,xcheck netlists,$(TOP_ROUTED_NETLIST) $(ENGINE_NETLIST)); \
	cd $(NETSIM_ROOT) && $(NETSIM_RUN) --top pcl_xcheck_tb $(NETSIM_TB)/pcl_xcheck_tb.sv $(TOP_ROUTED_NETLIST) \
	  $(ENGINE_NETLIST) $(NETSIM_MODELS) $(NETSIM_LIBS) > $$dir/xcheck.log 2>&1; status=$$?; \
	$(call netsim_verdict,xcheck netlists,$$dir/xcheck.log,XCHECK PASS,XCHECK FAIL); \
	echo "xcheck netlists: pass, $$(echo $$result | sed 's/^XCHECK PASS: //') in $(NETSIM_SECONDS) s"

# test mode entry and exit
# The top netlist with the engine netlist in its four places. TEST_MODE_PLUSARGS takes the
# bench's options, such as +break_rule.
TEST_MODE_PLUSARGS ?=

netsim-test-mode: $(NETSIM_CELLS)/stamp
	@dir=$(NETSIM_DIR)/test_mode; mkdir -p $$dir; $(NETSIM_START); \
	$(call netsim_need,test mode netlists,$(TOP_ROUTED_NETLIST) $(ENGINE_NETLIST)); \
	cd $(NETSIM_ROOT) && $(NETSIM_RUN) --top pcl_test_mode_tb $(NETSIM_TB)/pcl_test_mode_tb.sv \
	  $(TOP_ROUTED_NETLIST) $(ENGINE_NETLIST) $(NETSIM_MODELS) $(NETSIM_LIBS) $(TEST_MODE_PLUSARGS) \
	  > $$dir/test_mode.log 2>&1; status=$$?; \
	$(call netsim_verdict,test mode netlists,$$dir/test_mode.log,TEST MODE PASS,TEST MODE FAIL\|^error:); \
	echo "test mode netlists: pass, $$(echo $$result | sed 's/^TEST MODE PASS: //'), in $(NETSIM_SECONDS) s"

netsim: netsim-scan-engine netsim-scan-top netsim-scan-length netsim-xcheck netsim-test-mode
