# Layout flow of shortcut_engine

FLOW_DESIGN := shortcut_engine
FLOW_BUILD := build/$(FLOW_DESIGN)
ECO_LAYOUT := build/$(FLOW_DESIGN)_eco
M1_LAYOUT := build/$(FLOW_DESIGN)_m1
FLOW_THREADS ?= 8
FLOW_KIT_SETTINGS := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
FLOW_KIT_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RTL_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Tools by step
SYNTHESIS := gatesyn
LAYOUT := laypnr
PICTURE := openroad
STREAM := klayout
SIMULATOR := poppy
EQUIVALENCE := eqcheck

STAGE := python3 tools/stage.py --build $(FLOW_BUILD) --variables FLOW_THREADS
FLOW_ENVIRONMENT := env FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS)
LIBRARY_SCRIPTS := flow/settings.tcl flow/libraries.tcl $(FLOW_KIT_SETTINGS)
NETLIST := $(FLOW_BUILD)/synth/$(FLOW_DESIGN).v

export FLOW_THREADS

.PHONY: synth floorplan place cts route final gds picture route-check check-floorplan check-floorplan-test flow-clean
.PHONY: known-outputs-rtl known-outputs-netlist known-outputs-test clock-report clock-report-test
.PHONY: equivalence equivalence-test

# Synthesis
synth:
	@$(STAGE) --name synth \
	  --inputs tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(RTL_SOURCES) \
	  --outputs $(NETLIST) \
	  -- $(SYNTHESIS) tools/synth.tcl $(FLOW_BUILD)/synth constraints/func.sdc $(RTL_SOURCES)
	@grep -E "FLOW-040" $(FLOW_BUILD)/logs/synth.log || true

# Floorplan, pins, scan swap and power grid
floorplan: synth
	@$(STAGE) --name floorplan \
	  --inputs $(NETLIST) $(LIBRARY_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl flow/grid.tcl \
	    constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/floorplan.def \
	  -- $(FLOW_ENVIRONMENT) FLOW_NETLIST=$(NETLIST) $(LAYOUT) -exit flow/floorplan.tcl
	@grep -E "^(Floorplan|Scan):" $(FLOW_BUILD)/logs/floorplan.log | grep -vE " (R0|MX) at " || true

# Global placement, scan stitching, repair and detailed placement
place: floorplan
	@$(STAGE) --name place \
	  --inputs $(FLOW_BUILD)/floorplan.odb $(LIBRARY_SCRIPTS) flow/place.tcl flow/eco_reserve.tcl flow/sram_flops.tcl flow/reset_tree.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/path_report.tcl flow/ordering_region.tcl \
	    flow/test_controls.tcl flow/ports.tcl constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place.def \
	  -- $(FLOW_ENVIRONMENT) $(LAYOUT) -exit flow/place.tcl
	@grep -E "^(Place|Scan|Paths|Ports):|^Design area|^wns|^tns" $(FLOW_BUILD)/logs/place.log || true

# Clock tree and timing repair
cts: place
	@$(STAGE) --name cts \
	  --inputs $(FLOW_BUILD)/place.odb $(LIBRARY_SCRIPTS) flow/cts.tcl flow/eco_reserve.tcl flow/port_budgets.tcl flow/sram_clock.tcl flow/clock_room.tcl flow/path_report.tcl flow/ordering_region.tcl \
	    flow/test_controls.tcl constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts.def \
	  -- $(FLOW_ENVIRONMENT) $(LAYOUT) -exit flow/cts.tcl
	@grep -E "^(Paths|Clock|Hold):|^Design area|^wns|^tns|^worst slack" $(FLOW_BUILD)/logs/cts.log || true

# Global and detailed routing
route: cts
	@$(STAGE) --name route \
	  --inputs $(FLOW_BUILD)/cts.odb $(LIBRARY_SCRIPTS) flow/route.tcl flow/eco_reserve.tcl flow/port_budgets.tcl flow/routing_capacity.tcl tools/hooks/route_repair.tcl \
	    flow/test_controls.tcl $(FLOW_KIT_RULES) constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.def \
	  -- $(FLOW_ENVIRONMENT) FLOW_ROUTE_REPAIR=tools/hooks/route_repair.tcl $(LAYOUT) -exit flow/route.tcl

# Extraction, final timing, netlist and DEF
# The ECO's routed database comes from its own step on the base layout, so the final step of the ECO's
# folder follows that step.
ifeq ($(FLOW_BUILD),$(ECO_LAYOUT))
FLOW_ROUTED := eco-route
else ifeq ($(FLOW_BUILD),$(M1_LAYOUT))
FLOW_ROUTED := m1-route
else
FLOW_ROUTED := route
endif

final: $(FLOW_ROUTED)
	@$(STAGE) --name final \
	  --inputs $(FLOW_BUILD)/route.odb $(LIBRARY_SCRIPTS) flow/final.tcl flow/port_budgets.tcl flow/path_report.tcl flow/ordering_region.tcl \
	    flow/test_controls.tcl flow/ports.tcl $(FLOW_KIT_RULES) constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/final/$(FLOW_DESIGN).v $(FLOW_BUILD)/final/$(FLOW_DESIGN).def \
	  -- $(FLOW_ENVIRONMENT) $(LAYOUT) -exit flow/final.tcl
	@grep -E "^(Paths|Hold|Ports|Clock):|^Design area|^wns|^tns|^worst slack" $(FLOW_BUILD)/logs/final.log || true

# Stream of the final layout with the cells' and SRAMs' layouts
GDS_STAGE = $(STAGE) --name gds \
  --inputs $(FLOW_BUILD)/final/$(FLOW_DESIGN).def flow/gds.py \
    $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
  --outputs $(FLOW_BUILD)/final/$(FLOW_DESIGN).gds \
  -- $(FLOW_ENVIRONMENT) $(STREAM) -zz -r flow/gds.py

gds: final
	@$(GDS_STAGE)
	@grep -E "^Stream check:" $(FLOW_BUILD)/logs/gds.log || true

# Router violations, unrouted nets and unlisted setup or hold misses of the final layout
route-check: final
	python3 scripts/check_route.py --reports $(FLOW_BUILD)/reports --pending signoff/pending --design $(FLOW_DESIGN)

# Final netlist against the RTL, in functional mode with the scan outputs left out
EQUIVALENCE_ARGUMENTS = --checker $(EQUIVALENCE) --synthesis $(SYNTHESIS) --build $(FLOW_BUILD) \
  --netlist $(FLOW_BUILD)/final/$(FLOW_DESIGN).v --remove-port scan_out --threads $(FLOW_THREADS)

equivalence: final
	python3 tools/equivalence.py $(EQUIVALENCE_ARGUMENTS) --stages $(FLOW_BUILD)/synth/stages --budget 900 $(RTL_SOURCES)

# Check that the equivalence check fails on a netlist with one inverted output
equivalence-test: final
	python3 tools/equivalence.py --test $(EQUIVALENCE_ARGUMENTS) --budget 600 $(RTL_SOURCES)

# Layout picture of the placement
picture: place
	@$(STAGE) --name picture \
	  --inputs $(FLOW_BUILD)/place.def $(LIBRARY_SCRIPTS) flow/picture.tcl \
	  --outputs $(FLOW_BUILD)/place.png \
	  -- $(FLOW_ENVIRONMENT) FLOW_STAGE=place QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/picture.tcl

# Floorplan and scan check of the placed design
check-floorplan: place
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/place.def --netlist $(NETLIST) --settings flow/settings.tcl

# Check that the floorplan check fails on a flipped macro
check-floorplan-test: place
	python3 scripts/check_floorplan.py --test --def $(FLOW_BUILD)/place.def --netlist $(NETLIST) \
	  --settings flow/settings.tcl --scratch $(FLOW_BUILD)/check_test

flow-clean:
	rm -rf $(FLOW_BUILD)

# Four-state runs in which no control output may be unknown after reset, on the RTL and the final netlist
# The check script writes the file list and puts it in place of {files}.
KNOWN_OUTPUTS_RUN := $(SIMULATOR) sim -f {files} -nospecify --top known_outputs_tb --seed 1 --threads 2

known-outputs-rtl:
	python3 scripts/known_outputs.py --out build/known_outputs/rtl -- $(KNOWN_OUTPUTS_RUN)

known-outputs-netlist: final
	python3 scripts/known_outputs.py --netlist $(FLOW_BUILD)/final/$(FLOW_DESIGN).v --out build/known_outputs/netlist \
	  -- $(KNOWN_OUTPUTS_RUN)

# Check that a register without reset behind ctrl_out_valid fails the run
known-outputs-test: final
	python3 scripts/known_outputs.py --test --netlist $(FLOW_BUILD)/final/$(FLOW_DESIGN).v \
	  --out build/known_outputs/netlist -- $(KNOWN_OUTPUTS_RUN)

# Clock insertion delay and skew of the routed design at the slow, fast and typical corners
clock-report: final
	python3 scripts/check_clock.py --def $(FLOW_BUILD)/final/$(FLOW_DESIGN).def \
	  --spef $(FLOW_BUILD)/final/$(FLOW_DESIGN).spef --out $(FLOW_BUILD)/clock \
	  -- $(FLOW_ENVIRONMENT) $(LAYOUT) -exit flow/clock_report.tcl

# Check that a tightened limit and a report cut short fail the clock check
clock-report-test: clock-report
	python3 scripts/check_clock.py --test --out $(FLOW_BUILD)/clock

# Small picture of the final layout for the README, cells coloured by unit
.PHONY: doc-picture
doc-picture: final
	$(FLOW_ENVIRONMENT) FLOW_PICTURE_WIDTH=800 FLOW_PICTURE=doc/layout.png $(STREAM) -zz -r flow/unit_picture.py
