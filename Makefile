# Shortcut engine build

THREADS ?= 8
FLOW_THREADS ?= $(THREADS)
SIGNOFF_CONFIG := signoff/shortcut_engine.toml
SIGNOFF_OUT := build/signoff

include tools/flow.mk
include tools/handoff.mk
include model/model.mk
include eco/eco.mk
include tools/eco.mk
include m1/m1.mk
include tools/m1.mk

.PHONY: all ci lock cases cases-check bench function early check-held-counts clean signoff
.PHONY: loop-report loop-report-test
.PHONY: own-checks own-checks-test scan-shift scan-shift-test check-floorplan-routed check-floorplan-routed-test
.PHONY: check-spares check-spares-test guide-figures guide-figures-test base-layout base-layout-test
.PHONY: gds-layers gds-layers-test route-check-test eco-patch-test

all: place

# Lock, design, bench, coverage, mutants and the planted faults of tests/faults as the sign-off command
# judges them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/function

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

# Scan shift through every chain of the final netlist, and the check shown failing on damaged netlists
scan-shift: final
	python3 scripts/scan_shift.py --netlist $(FLOW_BUILD)/final/$(FLOW_DESIGN).v --build build/scan_shift --threads $(THREADS)

scan-shift-test: final
	python3 scripts/scan_shift.py --test --netlist $(FLOW_BUILD)/final/$(FLOW_DESIGN).v --build build/scan_shift --threads $(THREADS)

# Floorplan, routing layer and scan check of the routed design, and its failure on a damaged copy
check-floorplan-routed: final
	python3 scripts/check_floorplan.py --routed --def $(FLOW_BUILD)/final/$(FLOW_DESIGN).def --netlist $(NETLIST) \
	  --settings flow/settings.tcl

check-floorplan-routed-test: final
	python3 scripts/check_floorplan.py --test --routed --def $(FLOW_BUILD)/final/$(FLOW_DESIGN).def --netlist $(NETLIST) \
	  --settings flow/settings.tcl --scratch $(FLOW_BUILD)/check_test_routed

# Spare cells of the final layout against the regions and groups that the base's placement chose, and the
# check shown failing on a copy without one group and on a copy with one input off its tie
# A revision that uses spares gives its list of changed spare pins in SPARE_USED. The test then also
# fails a copy with one listed pin on another net, and takes a list of base connections where none is given.
SPARE_PLAN ?= build/$(FLOW_DESIGN)/reports/spare_cells.tsv
SPARE_USED ?=
SPARE_USED_TEST ?= $(or $(SPARE_USED),tests/cases/spares_used_base.tsv)

check-spares: final
	python3 scripts/check_spares.py --def $(FLOW_BUILD)/final/$(FLOW_DESIGN).def --plan $(SPARE_PLAN) \
	  --settings flow/settings.tcl $(if $(SPARE_USED),--used $(SPARE_USED))

check-spares-test: final
	python3 scripts/check_spares.py --test --def $(FLOW_BUILD)/final/$(FLOW_DESIGN).def --plan $(SPARE_PLAN) \
	  --settings flow/settings.tcl --used $(SPARE_USED_TEST) --scratch $(FLOW_BUILD)/check_spares

# Base revision's final DEF and GDS against release 1.3's checksums, since the ECO and metal revisions are
# made on that layout, and the check shown failing on a DEF with one component moved, a GDS with one coordinate
# shifted and a missing GDS. The GDS is hashed with its dates cleared, because every stream carries the
# time at which it was written.
BASE_LAYOUT_SUMS ?= runs/base-layout-1.3.sha256
BASE_LAYOUT_DEF ?= build/$(FLOW_DESIGN)/final/$(FLOW_DESIGN).def
BASE_LAYOUT_GDS ?= build/$(FLOW_DESIGN)/final/$(FLOW_DESIGN).gds
BASE_CHECKSUMS = python3 scripts/base_layout.py --sums $(BASE_LAYOUT_SUMS) --def $(BASE_LAYOUT_DEF) --gds $(BASE_LAYOUT_GDS)

base-layout: gds
	$(BASE_CHECKSUMS) --check

base-layout-test: gds
	$(BASE_CHECKSUMS) --test --scratch build/base_layout

# Layers that differ between the base's GDS and the metal revision's, which are the masks to be made,
# failing on any layer below Metal1 or outside the wiring, and the check shown passing on the base
# against itself, failing on a copy with one cell moved and passing on a copy with one wire moved
GDS_LAYERS_BASE ?= build/$(FLOW_DESIGN)/final/$(FLOW_DESIGN).gds
GDS_LAYERS_REVISION ?= build/$(FLOW_DESIGN)_m1/final/$(FLOW_DESIGN).gds

gds-layers:
	python3 scripts/compare_gds_layers.py --base $(GDS_LAYERS_BASE) --revision $(GDS_LAYERS_REVISION)

gds-layers-test: gds
	python3 scripts/compare_gds_layers.py --test --base $(GDS_LAYERS_BASE) --scratch build/gds_layers

# Ordering loop reserve with sign-off's slow-corner parasitics, after its parasitics check (alone with
# --only parasitics, or in a whole run), and the check shown failing on a reserve that no layout
# keeps and on parasitics with nets removed
LOOP_RESERVE ?= 0.6
LOOP_SIGNOFF ?= $(SIGNOFF_OUT)/$(FLOW_DESIGN)
LOOP_SPEF ?= $(LOOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
LOOP_BASE_DEF ?=
LOOP_RUN = FLOW_BUILD=$(FLOW_BUILD) LOOP_BASE_DEF=$(LOOP_BASE_DEF) LOOP_DEF=$(FLOW_BUILD)/final/$(FLOW_DESIGN).def \
  LOOP_OUT=$(FLOW_BUILD)/loop openroad -no_splash -threads $(THREADS) -exit scripts/loop_report.tcl

loop-report: final
	LOOP_SPEF=$(LOOP_SPEF) LOOP_RESERVE=$(LOOP_RESERVE) $(LOOP_RUN)

# The test counts only a failure for the fault it plants: one for a missing file or a crash is no pass.
loop-report-test: final
	@mkdir -p $(FLOW_BUILD)/loop
	@if LOOP_SPEF=$(LOOP_SPEF) LOOP_RESERVE=10 $(LOOP_RUN) >$(FLOW_BUILD)/loop/test.log 2>&1; then \
	  cat $(FLOW_BUILD)/loop/test.log; echo "loop-report-test: a 10 ns reserve passed"; exit 1; fi
	@cat $(FLOW_BUILD)/loop/test.log
	@if ! grep -q '^Loop: FAIL, the reserve is not kept' $(FLOW_BUILD)/loop/test.log; then \
	  echo "loop-report-test: the report failed for another reason than the reserve"; exit 1; fi
	@echo "loop-report-test: a 10 ns reserve fails on the reserve, as it must"
	@echo "loop-report-test: removing every thousandth net from a copy of the parasitics"
	@awk '/^\*D_NET/ { count++; removed = count % 1000 == 0 } !removed { print } /^\*END/ { removed = 0 }' \
	  $(LOOP_SPEF) > $(FLOW_BUILD)/loop/nets_removed.spef
	@removed=$$(( $$(grep -c '^\*D_NET' $(LOOP_SPEF)) - $$(grep -c '^\*D_NET' $(FLOW_BUILD)/loop/nets_removed.spef) )); \
	if [ $$removed -eq 0 ]; then echo "loop-report-test: no net was removed"; exit 1; fi; \
	if LOOP_SPEF=$(FLOW_BUILD)/loop/nets_removed.spef LOOP_RESERVE=$(LOOP_RESERVE) $(LOOP_RUN) \
	  >$(FLOW_BUILD)/loop/test_nets_removed.log 2>&1; then \
	  cat $(FLOW_BUILD)/loop/test_nets_removed.log; echo "loop-report-test: parasitics without $$removed nets passed"; exit 1; fi; \
	cat $(FLOW_BUILD)/loop/test_nets_removed.log; \
	if ! grep -q "^Loop: FAIL, $$removed of [0-9]* nets with wires and loads lack parasitics" \
	  $(FLOW_BUILD)/loop/test_nets_removed.log; then \
	  echo "loop-report-test: the report failed for another reason than the $$removed removed nets"; exit 1; fi; \
	echo "loop-report-test: parasitics without $$removed nets fail on those nets, as they must"
	@rm -f $(FLOW_BUILD)/loop/nets_removed.spef

# Figures of the integration guide from each revision's views, final DEF, clock report and sign-off report
# Run it after make handoff, the clock report of both layouts and both whole sign-off runs. The ECO's
# run compares its layout and models with the base's, and both read the base's spare cell plan.
GUIDE_FIGURES = python3 scripts/guide_figures.py --spares $(SPARE_PLAN)
GUIDE_BASE = --handoff $(FLOW_BUILD)/handoff --def $(FLOW_BUILD)/final/$(FLOW_DESIGN).def --clock $(FLOW_BUILD)/clock \
  --signoff $(SIGNOFF_OUT)/$(FLOW_DESIGN)/report.json

guide-figures:
	$(GUIDE_FIGURES) $(GUIDE_BASE) --out build/guide_figures_base.txt
	$(GUIDE_FIGURES) --handoff $(ECO_LAYOUT)/handoff --def $(ECO_LAYOUT)/final/$(FLOW_DESIGN).def \
	  --clock $(ECO_LAYOUT)/clock --signoff $(SIGNOFF_OUT)/$(FLOW_DESIGN)_eco/report.json \
	  --base-handoff $(FLOW_BUILD)/handoff --base-def $(FLOW_BUILD)/final/$(FLOW_DESIGN).def \
	  --base-signoff $(SIGNOFF_OUT)/$(FLOW_DESIGN)/report.json --out build/guide_figures_eco.txt

# A slow model without clk_core's timing groups and an abstract without one pin must each stop it
guide-figures-test:
	$(GUIDE_FIGURES) --test $(GUIDE_BASE) --scratch build/guide_figures_test

# The project's own checks of the final layout, beside the sign-off command
own-checks: scan-shift known-outputs-rtl known-outputs-netlist clock-report check-floorplan-routed check-spares loop-report

own-checks-test: scan-shift-test known-outputs-test clock-report-test check-floorplan-routed-test check-spares-test \
  loop-report-test

# Check that the route check fails on negative hold in either mode
route-check-test:
	python3 scripts/check_route.py --test --design $(FLOW_DESIGN) --scratch $(FLOW_BUILD)/route_check_test

# Check that the ECO patch's compare check fails on a wrong compare
eco-patch-test:
	python3 scripts/eco_patch.py --liberty $(ECO_LIBERTY) --self-test

# Continuous integration
ci: cases-check eco-cases-check m1-cases-check eco-patch-test function place check-held-counts check-floorplan \
  check-floorplan-test early route-check route-check-test \
  equivalence equivalence-test

# Every result of the three revisions from the RTL to GDS, their whole sign-off runs and the own checks
# The base's layout comes first, and the ECO and metal revisions are made on it. The own checks run
# even when sign-off fails, and the target fails if any does. Give SIGNOFF_FLAGS=--record to renew
# runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
signoff: gds eco-gds m1-synth m1-gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(FLOW_DESIGN) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(FLOW_DESIGN)_eco || status=1; \
	signoff run $(M1_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(FLOW_DESIGN)_m1 || status=1; \
	$(MAKE) -k equivalence equivalence-test own-checks own-checks-test base-layout base-layout-test \
	  gds-layers gds-layers-test || status=1; \
	$(MAKE) -k eco-equivalence eco-equivalence-test || status=1; \
	$(MAKE) -k own-checks own-checks-test FLOW_BUILD=$(ECO_LAYOUT) RTL_SOURCES="$(ECO_RTL)" \
	  LOOP_SIGNOFF=$(SIGNOFF_OUT)/$(FLOW_DESIGN)_eco LOOP_BASE_DEF=$(FLOW_BUILD)/final/$(FLOW_DESIGN).def || status=1; \
	$(MAKE) -k m1-equivalence m1-equivalence-test m1-taps-check || status=1; \
	$(MAKE) -k own-checks own-checks-test FLOW_BUILD=$(M1_LAYOUT) RTL_SOURCES="$(M1_RTL)" \
	  SPARE_USED=$(M1_LAYOUT)/reports/spares_used.tsv LOOP_SIGNOFF=$(SIGNOFF_OUT)/$(FLOW_DESIGN)_m1 || status=1; \
	exit $$status

clean:
	rm -rf build/*
