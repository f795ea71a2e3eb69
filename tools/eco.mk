# Layout of the ECO revision on the routed base

BASE_LAYOUT := build/$(FLOW_DESIGN)
ECO_NETLIST := $(ECO_LAYOUT)/synth/$(FLOW_DESIGN).v
ECO_STAGE := python3 tools/stage.py --build $(ECO_LAYOUT) --variables FLOW_THREADS
ECO_ENVIRONMENT := env FLOW_BUILD=$(ECO_LAYOUT) FLOW_BASE=$(BASE_LAYOUT) FLOW_THREADS=$(FLOW_THREADS)
BASE_RESULTS := $(BASE_LAYOUT)/route.odb $(BASE_LAYOUT)/final/$(FLOW_DESIGN).v \
  $(BASE_LAYOUT)/final/$(FLOW_DESIGN).slow.spef $(BASE_LAYOUT)/final/$(FLOW_DESIGN).fast.spef
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-synth eco-chains eco-patch eco-route eco-final eco-gds eco-equivalence eco-equivalence-test

# Base results, built only where missing
# The ECO reads the base's files and never its stage targets, so that a thread count given for the ECO
# does not lay the base out again.
$(BASE_RESULTS):
	$(MAKE) final FLOW_BUILD=$(BASE_LAYOUT)

# Synthesis of the patched RTL with the base's script and settings
eco-synth: eco-sources
	@$(ECO_STAGE) --name synth \
	  --inputs tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(ECO_RTL) \
	  --outputs $(ECO_NETLIST) \
	  -- $(SYNTHESIS) tools/synth.tcl $(ECO_LAYOUT)/synth constraints/func.sdc $(ECO_RTL)

# Scan chains of the base layout
eco-chains: $(BASE_RESULTS)
	@$(ECO_STAGE) --name chains \
	  --inputs $(BASE_LAYOUT)/route.odb flow/settings.tcl flow/libraries.tcl flow/eco_chains.tcl \
	  --outputs $(ECO_LAYOUT)/update/chains.txt \
	  -- $(ECO_ENVIRONMENT) $(LAYOUT) -exit flow/eco_chains.tcl
	@grep -E "^Scan:" $(ECO_LAYOUT)/logs/chains.log || true

# Netlist patch of the ECO's logic, found in the base's own netlist
eco-patch: $(BASE_RESULTS)
	@$(ECO_STAGE) --name patch \
	  --inputs scripts/eco_patch.py $(BASE_LAYOUT)/final/$(FLOW_DESIGN).v $(ECO_LIBERTY) \
	  --outputs $(ECO_LAYOUT)/update/patch.txt \
	  -- python3 scripts/eco_patch.py --liberty $(ECO_LIBERTY) --base $(BASE_LAYOUT)/final/$(FLOW_DESIGN).v \
	    --out $(ECO_LAYOUT)/update/patch.txt
	@grep -E "^eco_patch:" $(ECO_LAYOUT)/logs/patch.log | tail -n 3 || true

# The patch, placement, incremental routing, repair and fill on the routed base
# The patched synthesis (eco-synth) is not laid out; the equivalence check and sign-off read it.
eco-route: eco-synth eco-chains eco-patch $(BASE_RESULTS)
	@$(ECO_STAGE) --name route \
	  --inputs $(BASE_RESULTS) $(ECO_LAYOUT)/update/patch.txt $(ECO_LAYOUT)/update/chains.txt \
	    $(LIBRARY_SCRIPTS) flow/eco_settings.tcl flow/eco.tcl flow/eco_patch.tcl flow/test_controls.tcl \
	    flow/ordering_region.tcl tools/hooks/eco_repair.tcl $(FLOW_KIT_RULES) constraints/func.sdc \
	  --outputs $(ECO_LAYOUT)/route.odb $(ECO_LAYOUT)/route.def \
	  -- $(ECO_ENVIRONMENT) FLOW_ECO_REPAIR=tools/hooks/eco_repair.tcl $(LAYOUT) -exit flow/eco.tcl
	@grep -E "^(ECO|ECO patch|Paths):|^wns|^tns|^worst slack" $(ECO_LAYOUT)/logs/route.log || true

# Final reports, netlist, DEF, parasitics and stream of the ECO by the base's own steps
eco-final:
	@$(MAKE) --no-print-directory final FLOW_BUILD=$(ECO_LAYOUT)

eco-gds:
	@$(MAKE) --no-print-directory gds FLOW_BUILD=$(ECO_LAYOUT)

# ECO netlist against the patched RTL, and the same check on a netlist with one inverted output
ECO_EQUIVALENCE_ARGUMENTS = --checker $(EQUIVALENCE) --synthesis $(SYNTHESIS) --build $(ECO_LAYOUT) \
  --netlist $(ECO_LAYOUT)/final/$(FLOW_DESIGN).v --remove-port scan_out --threads $(FLOW_THREADS)

eco-equivalence: eco-final
	python3 tools/equivalence.py $(ECO_EQUIVALENCE_ARGUMENTS) --stages $(ECO_LAYOUT)/synth/stages --budget 900 $(ECO_RTL)

eco-equivalence-test: eco-final
	python3 tools/equivalence.py --test $(ECO_EQUIVALENCE_ARGUMENTS) --budget 600 $(ECO_RTL)
