# Own timing reports

ifndef OPENROAD_RUN
include flow/common.mk
endif

TILE_REPORT_DB ?= build/dre_tile/final.odb
TILE_REPORT_SPEF ?= build/dre_tile/final.spef
TOP_REPORT_DB ?= build/dre/final.odb
TOP_REPORT_SPEF ?= build/dre/final.spef
REPORT_DIR ?= runs/reports
REPORT_WORK ?= build/reports

# the tile's abstract and views, as the top flow reads them
TOP_TILE_LEF ?= build/dre_tile/views/dre_tile.lef
TOP_TILE_LIB ?= build/dre_tile/views/dre_tile_ss.lib
TOP_TILE_FAST_LIB ?= $(dir $(TOP_TILE_LIB))dre_tile_ff.lib

# An empty SPEF variable times the database on placement estimates, which
# serves a top that has no extracted layout yet.
TILE_REPORT_ENV = REPORT_DB=$(TILE_REPORT_DB) REPORT_SPEF="$(TILE_REPORT_SPEF)" REPORT_SDC=sdc/dre_tile_func.sdc
TOP_REPORT_ENV = REPORT_DB=$(TOP_REPORT_DB) REPORT_SPEF="$(TOP_REPORT_SPEF)" REPORT_SDC=sdc/dre_func.sdc \
	REPORT_WORK=$(REPORT_WORK) TOP_BUILD=$(REPORT_WORK) TOP_THREADS=$(THREADS) \
	TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB) TOP_TILE_FAST_LIB=$(TOP_TILE_FAST_LIB)

.PHONY: reports-timing reports-timing-tile reports-timing-top
reports-timing: reports-timing-tile reports-timing-top

reports-timing-tile:
	@mkdir -p $(REPORT_DIR)/dre_tile $(REPORT_WORK)
	rm -f $(REPORT_DIR)/dre_tile/clock.txt $(REPORT_DIR)/dre_tile/rf.txt
	REPORT_LEVEL=tile REPORT_OUT=$(REPORT_DIR)/dre_tile/clock.txt $(TILE_REPORT_ENV) \
	  $(OPENROAD_RUN) -log $(REPORT_WORK)/dre_tile_clock.log flow/reports/clock_report.tcl
	REPORT_OUT=$(REPORT_DIR)/dre_tile/rf.txt $(TILE_REPORT_ENV) \
	  $(OPENROAD_RUN) -log $(REPORT_WORK)/dre_tile_rf.log flow/reports/rf_report.tcl

reports-timing-top:
	@mkdir -p $(REPORT_DIR)/dre $(REPORT_WORK)
	rm -f $(REPORT_DIR)/dre/clock.txt
	REPORT_LEVEL=top REPORT_OUT=$(REPORT_DIR)/dre/clock.txt $(TOP_REPORT_ENV) \
	  $(OPENROAD_RUN) -log $(REPORT_WORK)/dre_clock.log flow/reports/clock_report.tcl
