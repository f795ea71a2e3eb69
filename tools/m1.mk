# Layout of the metal revision on the routed base

M1_NETLIST := $(M1_LAYOUT)/synth/$(FLOW_DESIGN).v
M1_STAGE := python3 tools/stage.py --build $(M1_LAYOUT) --variables FLOW_THREADS
M1_ENVIRONMENT := env FLOW_BUILD=$(M1_LAYOUT) FLOW_BASE=$(BASE_LAYOUT) FLOW_THREADS=$(FLOW_THREADS) \
  M1_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
M1_BASE := $(BASE_LAYOUT)/route.odb $(BASE_LAYOUT)/route.def

.PHONY: m1-synth m1-critical m1-taps m1-taps-check m1-route m1-final m1-gds m1-register-names m1-equivalence \
  m1-equivalence-test

# Synthesis of the patched RTL with the base's script and settings
m1-synth: m1-sources
	@$(M1_STAGE) --name synth \
	  --inputs tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(M1_RTL) \
	  --outputs $(M1_NETLIST) \
	  -- $(SYNTHESIS) tools/synth.tcl $(M1_LAYOUT)/synth constraints/func.sdc $(M1_RTL)

# Nets on the base's paths with little setup slack, which the taps avoid
M1_CRITICAL := $(M1_LAYOUT)/update/critical_nets.txt

m1-critical: $(BASE_RESULTS)
	@$(MAKE) --no-print-directory final
	@mkdir -p $(M1_LAYOUT)/update
	env FLOW_BUILD=$(BASE_LAYOUT) FLOW_THREADS=$(FLOW_THREADS) M1_CRITICAL=$(M1_CRITICAL) $(LAYOUT) -exit flow/m1_critical.tcl \
	  > $(M1_LAYOUT)/update/critical.log 2>&1 || { tail -20 $(M1_LAYOUT)/update/critical.log; exit 1; }
	@grep "^Critical:" $(M1_LAYOUT)/update/critical.log

# Taps of the change from the base's final netlist and DEF, and their check against the committed list
M1_TAPS = python3 scripts/m1_taps.py --netlist $(BASE_LAYOUT)/final/$(FLOW_DESIGN).v \
  --def $(BASE_LAYOUT)/final/$(FLOW_DESIGN).def --critical $(M1_CRITICAL)

m1-taps: m1-critical
	$(M1_TAPS) --out flow/m1_taps.tcl

m1-taps-check: m1-critical
	$(M1_TAPS) --out $(M1_LAYOUT)/update/taps.tcl
	diff flow/m1_taps.tcl $(M1_LAYOUT)/update/taps.tcl && echo "m1-taps-check: the committed taps are the base's"

# Spare connections and the changed nets' wires on the routed base
m1-route: $(BASE_RESULTS)
	@$(M1_STAGE) --name route \
	  --inputs $(M1_BASE) flow/settings.tcl flow/libraries.tcl flow/m1.tcl flow/m1_taps.tcl flow/m1_route.tcl \
	    flow/m1_read.tcl scripts/m1_wires.py tools/m1_route.sh \
	  --outputs $(M1_LAYOUT)/route.odb $(M1_LAYOUT)/route.def \
	  -- $(M1_ENVIRONMENT) tools/m1_route.sh
	@grep -E "^(M1|Wires):" $(M1_LAYOUT)/logs/route.log | tail -6 || true

# Final reports, netlist, DEF, parasitics and stream by the base's own steps
m1-final:
	@$(MAKE) --no-print-directory final FLOW_BUILD=$(M1_LAYOUT)

m1-gds:
	@$(MAKE) --no-print-directory gds FLOW_BUILD=$(M1_LAYOUT)

# Final netlist against the patched RTL, and the same check on a netlist with one inverted output
# The new flip-flops are spares, whose names the checker's copy replaces with the RTL registers' names
M1_NAMES := $(M1_LAYOUT)/reports/register_names.tsv
M1_EQUIVALENCE_ARGUMENTS = --checker $(EQUIVALENCE) --synthesis $(SYNTHESIS) --build $(M1_LAYOUT) \
  --netlist $(M1_LAYOUT)/final/$(FLOW_DESIGN).v --remove-port scan_out --threads $(FLOW_THREADS) --names $(M1_NAMES)

m1-register-names: m1-final
	python3 scripts/m1_register_names.py --used $(M1_LAYOUT)/reports/spares_used.tsv \
	  --netlist $(M1_LAYOUT)/final/$(FLOW_DESIGN).v --out $(M1_NAMES)

m1-equivalence: m1-register-names
	python3 tools/equivalence.py $(M1_EQUIVALENCE_ARGUMENTS) --stages $(M1_LAYOUT)/synth/stages --budget 3600 $(M1_RTL)

m1-equivalence-test: m1-register-names
	python3 tools/equivalence.py --test $(M1_EQUIVALENCE_ARGUMENTS) --budget 600 $(M1_RTL)
