# Every run starts from the project root, where the bench finds tests/cases.

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
SIM_THREADS ?= 8
BENCH_DIR := $(SIM_ROOT)/build/bench
BENCH_PERIOD_NS ?= 1.0

# the kit's clock gate model, read as a library so that only the cells in use are built
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RTL = $(shell cd $(SIM_ROOT) && python3 -c \
            'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
          $(patsubst $(SIM_ROOT)/%,%,$(wildcard $(SIM_ROOT)/rtl/models/*.sv))
BENCH_FILES := tb/pcl_tb_pkg.sv tb/pcl_tb_model.sv tb/pcl_tb.sv

# one entry a run, plusargs joined by commas as the sign-off names them
BENCH_RUNS ?= test=workload test=full_load test=commits test=buckets,verilator+rand+reset+2 \
              test=ring test=ring_reset,seed=3 test=core_reset,seed=5 \
              test=resets,seed=1,verilator+rand+reset+2 test=resets,seed=2,verilator+rand+reset+2 \
              test=reserved,seed=4
comma := ,

$(BENCH_DIR)/pcl_tb: $(addprefix $(SIM_ROOT)/,$(BENCH_FILES)) $(addprefix $(SIM_ROOT)/,$(SIM_RTL))
	mkdir -p $(BENCH_DIR)
	cd $(SIM_ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -j $(SIM_THREADS) -Mdir $(BENCH_DIR)/obj --top-module pcl_tb \
	  -o $(BENCH_DIR)/pcl_tb $(BENCH_FILES) $(SIM_RTL) -v $(SIM_CELLS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench bench-one xcheck

bench: $(BENCH_DIR)/pcl_tb
	@cd $(SIM_ROOT) && failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/pcl_tb +$$(echo $$run | sed 's/$(comma)/ +/g') +period_ns=$(BENCH_PERIOD_NS) \
	    > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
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
	cd $(SIM_ROOT) && poppy sim --timescale 1ns/1ps --top pcl_xcheck_tb tb/pcl_xcheck_tb.sv \
	  $(SIM_RTL) -v $(SIM_CELLS)
