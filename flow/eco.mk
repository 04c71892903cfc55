# ECO level: the frozen sources with the ECO's patches applied

ECO ?= blocks
ECO_DIR := eco/$(ECO)
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch

# The copy takes the frozen files as they are checked out. Python caches and
# other leftovers in these folders stay out of it.
ECO_INPUTS := design.json $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/*.sv tb/*.svh tb/*.sh model/*.py tests/cases/*/*))

$(ECO_BUILD)/stamps/source: FORCE
	@$(STAMP) $@ flow/eco.mk $(ECO_PATCHES) $(ECO_INPUTS)

# copy, then patch the copy
$(ECO_SOURCE)/applied: $(ECO_BUILD)/stamps/source
	@echo "eco: copying $(words $(ECO_INPUTS)) files to $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp --parents $(ECO_INPUTS) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch -s -i $(CURDIR)/$$patch || exit 1; \
	done
	@touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied
	@echo "eco: $(ECO_SOURCE) holds the frozen sources with $(notdir $(ECO_PATCHES))"

# the counting module alone, through the wrap, on every call
.PHONY: eco-count-bench
eco-count-bench: $(ECO_SOURCE)/applied
	@ECO_SOURCE=$(ECO_SOURCE) bash $(ECO_DIR)/count_bench.sh
