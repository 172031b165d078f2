SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 300
BENCH_PERIOD_NS ?= 1.0

# The bench can be built from a copy of rtl/ and tb/ into a folder of its own, as the compare
# mutants do.
BENCH_SRC ?= $(SIM_ROOT)
BENCH_DIR ?= $(SIM_ROOT)/build/bench

# the kit's models of the clock gate and the reset bypass cells, read as libraries so that only
# the cells in use are built
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(addprefix -v $(SIM_KIT)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
               asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
SIM_RTL = $(shell cd $(SIM_ROOT) && python3 -c \
            'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
          $(patsubst $(SIM_ROOT)/%,%,$(wildcard $(SIM_ROOT)/rtl/models/*.sv))
BENCH_FILES := tb/pcl_tb_pkg.sv tb/pcl_tb_model.sv tb/pcl_tb.sv

# one entry a run, plusargs joined by commas as the sign-off names them
BENCH_RUNS ?= test=workload test=full_load test=commits test=buckets,verilator+rand+reset+2 \
              test=ring test=ring_reset,seed=3 test=core_reset,seed=5 \
              test=resets,seed=1,verilator+rand+reset+2 test=resets,seed=2,verilator+rand+reset+2 \
              test=reserved,seed=4 test=two_nodes,seed=6 test=no_node,seed=7
comma := ,

SIM_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                -j $(SIM_THREADS)

$(BENCH_DIR)/pcl_tb: $(addprefix $(BENCH_SRC)/,$(BENCH_FILES) $(SIM_RTL))
	mkdir -p $(@D)
	cd $(SIM_ROOT) && $(SIM_VERILATOR) -Mdir $(@D)/obj --top-module pcl_tb -o $@ \
	  $^ $(SIM_CELLS) > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

.PHONY: bench bench-build bench-one xcheck ring-pair ring-age compare-mutants

bench-build: $(BENCH_DIR)/pcl_tb

# Every run starts from the project root, where the bench finds tests/cases. A run passes when
# it exits cleanly and its last line, the simulator's notes aside, is BENCH PASS.
bench: $(BENCH_DIR)/pcl_tb
	@cd $(SIM_ROOT) && failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout $(SIM_TIMEOUT) $< +$$(echo $$run | sed 's/$(comma)/ +/g') +period_ns=$(BENCH_PERIOD_NS) \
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

bench-one: $(BENCH_DIR)/pcl_tb
	cd $(SIM_ROOT) && $(BENCH_DIR)/pcl_tb +test=$(TEST) +seed=$(or $(SEED),1) \
	  +period_ns=$(BENCH_PERIOD_NS)

xcheck:
	cd $(SIM_ROOT) && poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --top pcl_xcheck_tb tb/pcl_xcheck_tb.sv $(SIM_RTL) $(SIM_CELLS)

# two pcl_top on one ring, each with its own straps
RING_PAIR_DIR := $(SIM_ROOT)/build/ring_pair

$(RING_PAIR_DIR)/pcl_ring_pair_tb: $(addprefix $(SIM_ROOT)/,tb/pcl_ring_pair_tb.sv $(SIM_RTL))
	mkdir -p $(@D)
	cd $(SIM_ROOT) && $(SIM_VERILATOR) -Mdir $(@D)/obj --top-module pcl_ring_pair_tb -o $@ \
	  $^ $(SIM_CELLS) > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

ring-pair: $(RING_PAIR_DIR)/pcl_ring_pair_tb
	@cd $(SIM_ROOT) && log=$(RING_PAIR_DIR)/run.log; \
	timeout $(SIM_TIMEOUT) $< > $$log 2>&1; status=$$?; \
	result=$$(grep -m1 '^RING PAIR PASS' $$log); \
	if [ $$status -ne 0 ] || [ -z "$$result" ] || grep -q 'RING PAIR FAIL' $$log; then \
	  grep 'RING PAIR FAIL' $$log | head -n 10; \
	  echo "ring pair: FAIL, exit status $$status ($$log)"; exit 1; \
	fi; \
	echo "ring pair: $$result"

# age of the ring-domain copies across ring and core resets; RING_AGE_RTL builds the bench on
# another copy of rtl/
RING_AGE_RTL ?= $(SIM_ROOT)/rtl
RING_AGE_DIR ?= $(SIM_ROOT)/build/ring_age
RING_AGE_RUNS ?= test=ring_reset,seed=1 test=ring_reset,seed=2 test=ring_reset,seed=3 \
                 test=core_reset,seed=1 test=core_reset,seed=2

$(RING_AGE_DIR)/pcl_ring_age_tb: $(SIM_ROOT)/tb/pcl_ring_age_tb.sv \
                                 $(patsubst rtl/%,$(RING_AGE_RTL)/%,$(SIM_RTL))
	mkdir -p $(@D)
	cd $(SIM_ROOT) && $(SIM_VERILATOR) -Mdir $(@D)/obj --top-module pcl_ring_age_tb -o $@ \
	  $^ $(SIM_CELLS) > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

ring-age: $(RING_AGE_DIR)/pcl_ring_age_tb
	@cd $(SIM_ROOT) && failed=0; \
	for run in $(RING_AGE_RUNS); do \
	  log=$(RING_AGE_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout $(SIM_TIMEOUT) $< +$$(echo $$run | sed 's/$(comma)/ +/g') +period_ns=$(BENCH_PERIOD_NS) \
	    > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  figures=$$(grep '^FIGURE ' $$log | cut -d' ' -f2- | paste -sd' ' -); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL" $$log; then \
	    printf '%-24s pass %6.2f s  %s\n' $$run $$seconds "$$figures"; \
	  else \
	    printf '%-24s FAIL %6.2f s  %s (%s)\n' $$run $$seconds "$$figures" $$log; failed=1; \
	  fi; \
	done; exit $$failed

# mutants of the node address compare, each caught by the runs two_nodes and no_node
compare-mutants:
	bash $(SIM_ROOT)/tests/compare_mutants.sh
