# ECO revision

ECO_DIR := eco
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_FROZEN := design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.sh tb/models/*) \
  $(wildcard model/*.py model/*.m model/*.mk) $(wildcard tests/cases/*)

# Patched RTL in design.json's order, for synthesis of the ECO revision
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: eco-sources eco-rtl-list

eco-sources: $(ECO_SRC)/.patched

eco-rtl-list: eco-sources
	@echo $(ECO_RTL)

# Copy the frozen files and apply every patch of eco/ to the copy
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_FROZEN) $(ECO_DIR)/eco.mk
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_FROZEN) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --quiet --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@
	@echo "eco: patched sources in $(ECO_SRC)"
