# Release 1.5: the ring pair, the four-state check and the compare mutants on the patched sources.
# Every run starts from the project root, where the bench finds tests/cases.

ECO_SIM_DIR := $(ECO_BUILD)/sim

# the RTL of design.json and the SRAM models in the patched copy
eco_rtl = $(addprefix $(ECO_BUILD)/src/,$(SIM_RTL))

.PHONY: eco-ring-pair eco-xcheck eco-compare-mutants

# two pcl_top on one ring
$(ECO_SIM_DIR)/ring_pair/pcl_ring_pair_tb: $(ECO_BUILD)/src/stamp
	mkdir -p $(@D)
	cd $(SIM_ROOT) && $(SIM_VERILATOR) -Mdir $(@D)/obj --top-module pcl_ring_pair_tb -o $@ \
	  $(ECO_BUILD)/src/tb/pcl_ring_pair_tb.sv $(eco_rtl) $(SIM_CELLS) \
	  > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

eco-ring-pair: $(ECO_SIM_DIR)/ring_pair/pcl_ring_pair_tb
	@cd $(SIM_ROOT) && log=$(ECO_SIM_DIR)/ring_pair/run.log; \
	timeout $(SIM_TIMEOUT) $< > $$log 2>&1; status=$$?; \
	result=$$(grep -m1 '^RING PAIR PASS' $$log); \
	if [ $$status -ne 0 ] || [ -z "$$result" ] || grep -q 'RING PAIR FAIL' $$log; then \
	  grep 'RING PAIR FAIL' $$log | head -n 10; \
	  echo "eco ring pair: FAIL, exit status $$status ($$log)"; exit 1; \
	fi; \
	echo "eco ring pair: $$result"

# four-state check of the patched RTL
eco-xcheck: $(ECO_BUILD)/src/stamp
	@mkdir -p $(ECO_SIM_DIR)/xcheck
	@cd $(SIM_ROOT) && log=$(ECO_SIM_DIR)/xcheck/run.log; \
	timeout $(SIM_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) --top pcl_xcheck_tb $(ECO_BUILD)/src/tb/pcl_xcheck_tb.sv \
	  $(eco_rtl) $(SIM_CELLS) > $$log 2>&1; status=$$?; \
	result=$$(grep -m1 '^XCHECK PASS' $$log); \
	if [ $$status -ne 0 ] || [ -z "$$result" ] || grep -q 'XCHECK FAIL' $$log; then \
	  tail -n 20 $$log; echo "eco xcheck: FAIL, exit status $$status ($$log)"; exit 1; \
	fi; \
	echo "eco xcheck: $$result"

# mutants of the node address compare, on the patched copy
eco-compare-mutants: $(ECO_BUILD)/src/stamp
	MUTANT_SOURCES=$(ECO_BUILD)/src MUTANT_WORK=$(ECO_BUILD)/compare_mutants bash $(SIM_ROOT)/tests/compare_mutants.sh
