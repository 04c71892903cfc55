# Flat timing of the whole design

FLAT_BUILD ?= build/flat
FLAT_REPORT ?= runs/reports/flat_timing.txt

# The script takes the routed top when it exists and a netlist of the clock
# tree database before that, so no stage of either flow is run from here.
.PHONY: reports-flat
reports-flat:
	FLAT_BUILD=$(FLAT_BUILD) FLAT_REPORT=$(FLAT_REPORT) FLAT_THREADS=$(FLAT_THREADS) FLAT_CPUS=$(FLAT_CPUS) \
	  TILE_BUILD=$(TILE_BUILD) TOP_BUILD=$(TOP_BUILD) CORNERS="$(FLAT_CORNERS)" MODES="$(FLAT_MODES)" \
	  flow/reports/flat_timing.sh
