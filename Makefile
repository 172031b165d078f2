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
include tools/handoff.mk

# reference model and generated test cases
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

cases:
	$(PYTHON) -m model.cases

# sign-off by level; each run gets its own folder, since a run empties it
SIGNOFF_LEVELS := pcl_engine pcl_top

lock:
	signoff lock

signoff-bench:
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run -j $(FLOW_THREADS) signoff/$$level.toml --only lock,design,bench,mutants,coverage --out build/signoff/$$level.bench \
	    || exit 1; \
	done

early: pcl_engine-early pcl_top-early

ci:
	bash .ci/run

# Both levels from the sources to GDS, then the sign-off command on each, one at a time, and the
# project's own checks on what they read. The engine's insertion is checked before the top is
# built on it. Each step runs even where an earlier one failed, and the target fails if any did.
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory pcl_engine-views || failed=1; \
	$(MAKE) --no-print-directory checks-engine-insertion || failed=1; \
	$(MAKE) --no-print-directory pcl_top-finish pcl_top-lef || failed=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run -j $(FLOW_THREADS) signoff/$$level.toml --out build/signoff/$$level || failed=1; \
	done; \
	$(MAKE) --no-print-directory -k checks ring-pair ring-age compare-mutants hold-mutants netsim \
	  instance-clock-report || failed=1; \
	exit $$failed

# mutants of the copy hold in the ring node, each caught by the runs hold and hold_resets
.PHONY: hold-mutants
hold-mutants:
	bash tests/hold_mutants.sh
