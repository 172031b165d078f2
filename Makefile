PYTHON ?= python3

.PHONY: all ci test-model lock early signoff-bench cases help signoff

all: ci

include tools/sim.mk
include tools/flow.mk
include tools/flow_top.mk
include tools/netsim.mk
include tools/checks.mk
include flow/pictures.mk
include model/model.mk
include tools/eco.mk
include tools/handoff.mk
include tools/eco_sim.mk
include checks/eco_checks.mk
include eco/eco_bench.mk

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
	  signoff run -j $(FLOW_THREADS) signoff/$$level.toml --only lock,design,bench,mutants,coverage --out build/signoff/$$level.bench \
	    || exit 1; \
	done

early: pcl_engine-early pcl_top-early

ci:
	bash .ci/run

# Both levels from the sources to GDS, and the 1.5 metal-only change on the routed 1.4 top, then
# the sign-off command on each, one at a time, and the project's own checks on what they read. The
# engine's insertion is checked before the top is built on it. Each step runs even where an earlier
# one failed, and the target fails if any did.
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory pcl_engine-views || failed=1; \
	$(MAKE) --no-print-directory checks-engine-insertion || failed=1; \
	$(MAKE) --no-print-directory pcl_top-finish pcl_top-lef || failed=1; \
	$(MAKE) --no-print-directory eco-sources pcl_top_eco-synth pcl_top_eco-finish pcl_top_eco-lef || failed=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run -j $(FLOW_THREADS) signoff/$$level.toml --out build/signoff/$$level || failed=1; \
	done; \
	$(MAKE) --no-print-directory -k checks ring-pair compare-mutants netsim instance-clock-report || failed=1; \
	$(MAKE) --no-print-directory -k checks-eco netsim-eco eco-ring-pair eco-xcheck eco-compare-mutants \
	  eco-hold-mutants || failed=1; \
	exit $$failed

# Release 1.5
# The count hold is a metal-only change of the routed 1.4 top. Its RTL and bench changes are
# patches on a copy of the 1.4 sources, which stay as they are. The copy is synchronised by
# content, so that a file the patches leave alone keeps its date and the stages after it keep
# their sums.
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_BUILD)/sums/sources.sum: flow-always
	$(call sum_of,$(ECO_PATCHES) $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.py tests/*.sh),)

$(ECO_SRC)/stamp: $(ECO_BUILD)/sums/sources.sum
	rm -rf $(ECO_BUILD)/patched && mkdir -p $(ECO_BUILD)/patched
	cp -r rtl tb tests $(ECO_BUILD)/patched/
	rm -rf $(ECO_BUILD)/patched/tests/cases
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_BUILD)/patched < $$patch || exit 1; \
	done
	mkdir -p $(ECO_SRC)
	rsync -rc --delete --exclude stamp $(ECO_BUILD)/patched/ $(ECO_SRC)/
	rm -rf $(ECO_BUILD)/patched
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/stamp
