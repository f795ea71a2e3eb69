# Hand-off views of shortcut_engine

# Each revision's views go to its build folder's handoff/, from the final layout of that revision.
# The base revision's layout is the flow's own. The ECO and metal revisions' come from their own stages,
# with the same file names under build/shortcut_engine_eco/final/ and build/shortcut_engine_m1/final/.
HANDOFF_THREADS ?= $(FLOW_THREADS)
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF := $(FLOW_BUILD)/handoff
FINAL := $(FLOW_BUILD)/final/$(FLOW_DESIGN)
VIEW_STAGE := python3 tools/stage.py --build $(FLOW_BUILD)
VIEW_ENVIRONMENT := env FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(HANDOFF_THREADS)
VIEW_LIBRARIES := flow/settings.tcl flow/libraries.tcl flow/corner_views.tcl
PORT_HELPER := /opt/signoff/sdc.tcl

.PHONY: handoff handoff-base handoff-eco handoff-m1 handoff-views handoff-check handoff-test

handoff: handoff-base handoff-eco handoff-m1

handoff-base:
	$(MAKE) gds handoff-views FLOW_BUILD=build/$(FLOW_DESIGN)

handoff-eco:
	$(MAKE) handoff-views FLOW_BUILD=build/$(FLOW_DESIGN)_eco

handoff-m1:
	$(MAKE) handoff-views FLOW_BUILD=build/$(FLOW_DESIGN)_m1

# Views of the revision in FLOW_BUILD, then their check
handoff-views:
	@$(GDS_STAGE)
	@$(VIEW_STAGE) --name handoff-abstract \
	  --inputs $(FINAL).def $(VIEW_LIBRARIES) flow/abstract.tcl \
	  --outputs $(HANDOFF)/$(FLOW_DESIGN).lef \
	  -- $(VIEW_ENVIRONMENT) $(LAYOUT) -exit flow/abstract.tcl
	@grep -E "^Abstract:" $(FLOW_BUILD)/logs/handoff-abstract.log || true
	@for corner in $(HANDOFF_CORNERS); do \
	  parasitics=$(FINAL).$$corner.spef; \
	  if [ $$corner = typical ]; then parasitics=$(FINAL).spef; fi; \
	  $(VIEW_STAGE) --name handoff-model-$$corner \
	    --inputs $(FINAL).def $$parasitics $(VIEW_LIBRARIES) flow/timing_model.tcl constraints/func.sdc $(PORT_HELPER) \
	    --outputs $(HANDOFF)/$(FLOW_DESIGN)_$$corner.lib \
	    -- $(VIEW_ENVIRONMENT) FLOW_CORNER=$$corner $(LAYOUT) -exit flow/timing_model.tcl || exit 1; \
	  $(VIEW_STAGE) --name handoff-parasitics-$$corner --inputs $$parasitics \
	    --outputs $(HANDOFF)/$(FLOW_DESIGN).$$corner.spef \
	    -- cp $$parasitics $(HANDOFF)/$(FLOW_DESIGN).$$corner.spef || exit 1; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  $(VIEW_STAGE) --name handoff-constraints-$$mode \
	    --inputs $(FINAL).def $(FINAL).slow.spef $(VIEW_LIBRARIES) flow/mode_constraints.tcl constraints/$$mode.sdc \
	      $(PORT_HELPER) \
	    --outputs $(HANDOFF)/$(FLOW_DESIGN).$$mode.sdc \
	    -- $(VIEW_ENVIRONMENT) FLOW_MODE=$$mode $(LAYOUT) -exit flow/mode_constraints.tcl || exit 1; \
	done
	@$(VIEW_STAGE) --name handoff-netlist --inputs $(FINAL).v --outputs $(HANDOFF)/$(FLOW_DESIGN).v \
	  -- cp $(FINAL).v $(HANDOFF)/$(FLOW_DESIGN).v
	@$(VIEW_STAGE) --name handoff-gds --inputs $(FINAL).gds --outputs $(HANDOFF)/$(FLOW_DESIGN).gds \
	  -- cp $(FINAL).gds $(HANDOFF)/$(FLOW_DESIGN).gds
	python3 scripts/check_handoff.py $(HANDOFF_CHECK_ARGUMENTS)

# Abstract read back, pins against the netlist, models, parasitics and constraints
HANDOFF_CHECK_ARGUMENTS = --handoff $(HANDOFF) --design $(FLOW_DESIGN) --def $(FINAL).def \
  --settings flow/settings.tcl --constraints constraints \
  --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --out $(FLOW_BUILD)/handoff_check \
  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
  -- $(LAYOUT) -exit flow/read_abstract.tcl

handoff-check:
	python3 scripts/check_handoff.py $(HANDOFF_CHECK_ARGUMENTS)

# Check that a dropped pin and a slow model given as the fast one fail the hand-off check
handoff-test:
	python3 scripts/check_handoff.py --test $(HANDOFF_CHECK_ARGUMENTS)
