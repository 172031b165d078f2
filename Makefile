PYTHON ?= python3

.PHONY: all ci test-model lock early signoff-bench cases help signoff

all: ci

include tools/sim.mk
include tools/flow.mk
include tools/flow_top.mk
include tools/handoff.mk
include tools/netsim.mk
include tools/checks.mk
include flow/pictures.mk
include model/model.mk
include tools/eco.mk
include tools/eco_sim.mk

# reference model and generated test cases
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

cases:
	$(PYTHON) -m model.cases

# sign-off by level; each run gets its own folder, since a run empties it
SIGNOFF_LEVELS := pcl_engine pcl_top pcl_top_eco

lock:
	signoff lock

signoff-bench: eco-sources
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage --out build/signoff/$$level.bench \
	    || exit 1; \
	done

early: pcl_engine-early pcl_top-early

ci:
	bash .ci/run

# Every level from the sources to GDS, the 1.1 ECO on the routed 1.0 top included, then the
# sign-off command on each, one at a time, and the project's own checks on what they read. Each
# step runs even where an earlier one failed, and the target fails if any did.
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory pcl_engine-views pcl_top-finish || failed=1; \
	$(MAKE) --no-print-directory eco-sources pcl_top_eco-synth pcl_top_eco-finish || failed=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || failed=1; \
	done; \
	$(MAKE) --no-print-directory -k netsim checks instance-clock-report || failed=1; \
	$(MAKE) --no-print-directory -k netsim-eco checks-eco eco-ring-pair eco-compare-mutants || failed=1; \
	exit $$failed

# Release 1.1
# The strap change is a patch on a copy of the 1.0 sources, which stay as they are. The copy is
# synchronised by content, so that a file the patch leaves alone keeps its date and the stages
# after it keep their sums.
ECO_WORK := $(ECO_BUILD)
ECO_SRC := $(ECO_WORK)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_WORK)/sums/sources.sum: flow-always
	$(call sum_of,$(ECO_PATCHES) $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.py),)

$(ECO_SRC)/stamp: $(ECO_WORK)/sums/sources.sum
	rm -rf $(ECO_WORK)/patched && mkdir -p $(ECO_WORK)/patched
	cp -r rtl tb $(ECO_WORK)/patched/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_WORK)/patched < $$patch || exit 1; \
	done
	mkdir -p $(ECO_SRC)
	rsync -rc --delete --exclude stamp $(ECO_WORK)/patched/ $(ECO_SRC)/
	rm -rf $(ECO_WORK)/patched
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/stamp

# own checks of the ECO database
# The same checks as for 1.0, on the ECO's sign-off results and with the patched benches.
ECO_CHECKS := CHECKS_BUILD=$(ECO_BUILD)/checks CHECKS_TOP_OUT=build/signoff/pcl_top_eco \
	CHECKS_SDC="$(FLOW_ROOT)/constraints/pcl_top.sdc $(FLOW_ROOT)/constraints/pcl_top_eco.sdc" \
	CHECKS_REPORT_COPY=$(FLOW_ROOT)/runs/instance_clock_report_1.1.txt
ECO_NETSIM := NETSIM_DIR=$(ECO_BUILD)/netsim NETSIM_TB=build/pcl_top_eco/src/tb \
	TOP_ROUTED_NETLIST=$(ECO_BUILD)/final/pcl_top.v

.PHONY: checks-eco netsim-eco
checks-eco: $(ECO_SRC)/stamp
	$(MAKE) --no-print-directory -k checks instance-clock-report $(ECO_CHECKS)

netsim-eco: $(ECO_SRC)/stamp
	$(MAKE) --no-print-directory -k netsim-scan-top netsim-xcheck $(ECO_NETSIM)
