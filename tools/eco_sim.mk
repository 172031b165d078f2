# Release 1.1: the testbench, the ring pair and the four-state check on the patched sources.
# Every run starts from the project root, where the bench finds tests/cases.

ECO_SIM_THREADS ?= 4
ECO_RUN_TIMEOUT ?= 300
ECO_BENCH_SRC ?= $(ECO_BUILD)/src
ECO_BENCH_DIR ?= $(ECO_BUILD)/bench
ECO_BENCH_RUNS ?= $(BENCH_RUNS) test=two_nodes,seed=6 test=no_node,seed=7

# $(call eco_rtl,SOURCES) lists the RTL of design.json and the SRAM models in a patched copy
ECO_RTL_FILES := $(shell cd $(SIM_ROOT) && python3 -c \
                   'import json; print(" ".join(json.load(open("design.json"))["files"]))')
eco_rtl = $(addprefix $(1)/,$(ECO_RTL_FILES)) $(sort $(wildcard $(1)/rtl/models/*.sv))

ECO_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                -j $(ECO_SIM_THREADS)

.PHONY: eco-bench eco-bench-build eco-ring-pair eco-xcheck eco-compare-mutants

# testbench
$(ECO_BENCH_DIR)/pcl_tb: $(ECO_BUILD)/src/stamp \
                         $(wildcard $(ECO_BENCH_SRC)/tb/*.sv $(ECO_BENCH_SRC)/rtl/*.sv $(ECO_BENCH_SRC)/rtl/models/*.sv)
	mkdir -p $(@D)
	cd $(SIM_ROOT) && $(ECO_VERILATOR) -Mdir $(@D)/obj --top-module pcl_tb -o $@ \
	  $(addprefix $(ECO_BENCH_SRC)/,$(BENCH_FILES)) $(call eco_rtl,$(ECO_BENCH_SRC)) -v $(SIM_CELLS) \
	  > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

eco-bench-build: $(ECO_BENCH_DIR)/pcl_tb

# A run passes when it exits cleanly and its last line, the simulator's notes aside, is BENCH PASS.
eco-bench: $(ECO_BENCH_DIR)/pcl_tb
	@cd $(SIM_ROOT) && failed=0; total=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout $(ECO_RUN_TIMEOUT) $< +$$(echo $$run | sed 's/$(comma)/ +/g') +period_ns=$(BENCH_PERIOD_NS) \
	    > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL" $$log; then \
	    printf '%-45s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-45s FAIL %6.2f s  (%s)\n' $$run $$seconds $$log; failed=1; \
	  fi; \
	done; \
	printf 'all runs %.2f s\n' $$total; exit $$failed

# two nodes on one ring
ECO_PAIR_DIR := $(ECO_BUILD)/ring_pair

$(ECO_PAIR_DIR)/pcl_ring_pair_tb: $(ECO_BUILD)/src/stamp
	mkdir -p $(@D)
	cd $(SIM_ROOT) && $(ECO_VERILATOR) -Mdir $(@D)/obj --top-module pcl_ring_pair_tb -o $@ \
	  $(ECO_BUILD)/src/tb/pcl_ring_pair_tb.sv $(call eco_rtl,$(ECO_BUILD)/src) -v $(SIM_CELLS) \
	  > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

eco-ring-pair: $(ECO_PAIR_DIR)/pcl_ring_pair_tb
	@cd $(SIM_ROOT) && log=$(ECO_PAIR_DIR)/run.log; \
	timeout $(ECO_RUN_TIMEOUT) $< > $$log 2>&1; status=$$?; \
	result=$$(grep -m1 '^RING PAIR PASS' $$log); \
	if [ $$status -ne 0 ] || [ -z "$$result" ] || grep -q 'RING PAIR FAIL' $$log; then \
	  grep 'RING PAIR FAIL' $$log | head -n 10; \
	  echo "ring pair: FAIL, exit status $$status ($$log)"; exit 1; \
	fi; \
	echo "ring pair: $$result"

# four-state check
ECO_XCHECK_DIR := $(ECO_BUILD)/xcheck

eco-xcheck: $(ECO_BUILD)/src/stamp
	@mkdir -p $(ECO_XCHECK_DIR)
	@cd $(SIM_ROOT) && log=$(ECO_XCHECK_DIR)/run.log; \
	timeout $(ECO_RUN_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(ECO_SIM_THREADS) \
	  --build-threads $(ECO_SIM_THREADS) --top pcl_xcheck_tb $(ECO_BUILD)/src/tb/pcl_xcheck_tb.sv \
	  $(call eco_rtl,$(ECO_BUILD)/src) -v $(SIM_CELLS) > $$log 2>&1; status=$$?; \
	result=$$(grep -m1 '^XCHECK PASS' $$log); \
	if [ $$status -ne 0 ] || [ -z "$$result" ] || grep -q 'XCHECK FAIL' $$log; then \
	  tail -n 20 $$log; echo "xcheck: FAIL, exit status $$status ($$log)"; exit 1; \
	fi; \
	echo "xcheck: $$result"

# mutants of the node address compare, each caught by the two runs of release 1.1
eco-compare-mutants: $(ECO_BUILD)/src/stamp
	bash $(SIM_ROOT)/tests/eco/compare_mutants.sh
