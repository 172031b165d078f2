MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_SOURCE := $(MODEL_ROOT)/model/murphi
MODEL_BUILD := $(MODEL_ROOT)/build/model_murphi
MODEL_NAMES := commands pipeline
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS := -O2 -mcx16

# message of the counterexample that the unsafe variant must produce
MODEL_UNSAFE_ERROR := key looked up in a table other than the one committed ahead of it

.PHONY: model model-unsafe model-rumur
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

model-rumur:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-rumur
	mkdir -p $(@D)
	rumur --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log; \
	  status=$$?; \
	  grep -E '^	cover|^	[0-9]+ states' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: failed with status $$status, see $$log"; \
	    exit 1; \
	  fi; \
	  echo "model $$name: no error found"; \
	done

# The unsafe variant lets commits issue during the drain. It runs on one thread, so that the
# search is breadth first and the trace is the shortest one.
model-unsafe: | model-rumur
	mkdir -p $(MODEL_BUILD)/unsafe
	for name in $(MODEL_NAMES); do \
	  base=$(MODEL_BUILD)/unsafe/$$name; \
	  sed 's/^  HOLD_COMMITS_IN_DRAIN: true;/  HOLD_COMMITS_IN_DRAIN: false;/' \
	    $(MODEL_SOURCE)/$$name.m > $$base.m; \
	  grep -q 'HOLD_COMMITS_IN_DRAIN: false' $$base.m || exit 1; \
	  rumur --threads 1 --deadlock-detection stuck --output $$base.c $$base.m || exit 1; \
	  cc $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $$base.verifier > $$base.log; \
	  status=$$?; \
	  grep -E 'Assertion failed|^	[0-9]+ states' $$base.log; \
	  if [ $$status -ne 1 ] || ! grep -q '$(MODEL_UNSAFE_ERROR)' $$base.log; then \
	    echo "model $$name unsafe: expected counterexample not found, status $$status, see $$base.log"; \
	    exit 1; \
	  fi; \
	  echo "model $$name unsafe: counterexample found as expected, trace in $$base.log"; \
	done
