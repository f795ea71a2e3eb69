# Shortcut engine build

THREADS ?= 8
FLOW_THREADS ?= $(THREADS)
SIGNOFF_CONFIG := signoff/shortcut_engine.toml
SIGNOFF_OUT := build/signoff

include tools/flow.mk
include model/model.mk

.PHONY: all ci lock cases cases-check bench function early check-held-counts clean

all: place

# Lock, design and bench as the sign-off command judges them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

lock:
	signoff lock

# Bench cases from the reference model
cases:
	python3 model/write_cases.py --out tests/cases

cases-check:
	python3 model/write_cases.py --check

# Every bench run with the simulator, outside the sign-off command
bench:
	THREADS=$(THREADS) tb/run.sh

# Constraints and taps of the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def --out $(SIGNOFF_OUT)/early

# Held counts kept for the ECO, and the check shown failing on a damaged netlist
check-held-counts: synth
	python3 scripts/check_held_counts.py --test $(NETLIST)

# Continuous integration
ci: cases-check function place check-held-counts check-floorplan check-floorplan-test early route-check \
  equivalence equivalence-test

clean:
	rm -rf build/*
