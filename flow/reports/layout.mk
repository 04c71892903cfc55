# Layout reports

TILE_REPORT_DB ?= build/dre_tile/final.odb
TOP_REPORT_DB ?= build/dre/final.odb
LAYOUT_REPORTS := runs/reports
REPORT_OPENROAD = DAMAGE= $(OPENROAD) -no_init -no_splash -threads 1 -exit

# settings of the top library script, on one thread
REPORT_TOP_ENV = TOP_THREADS=1 TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB)

# Run all five reports before the target fails, so that every report is
# written even when an earlier one is over a limit.
.PHONY: reports-layout
reports-layout: $(KIT_LIBS)
	@mkdir -p $(LAYOUT_REPORTS)/dre_tile $(LAYOUT_REPORTS)/dre $(TILE_LOGS) $(TOP_LOGS)
	status=0; \
	LEVEL=dre_tile REPORT_DB=$(TILE_REPORT_DB) REPORT_FILE=$(LAYOUT_REPORTS)/dre_tile/vt_mix.txt $(TILE_ENV) \
	  $(REPORT_OPENROAD) -log $(TILE_LOGS)/report_vt_mix.log flow/reports/vt_mix.tcl || status=1; \
	LEVEL=dre_tile REPORT_DB=$(TILE_REPORT_DB) REPORT_FILE=$(LAYOUT_REPORTS)/dre_tile/floorplan.txt $(TILE_ENV) \
	  $(REPORT_OPENROAD) -log $(TILE_LOGS)/report_floorplan.log flow/reports/floorplan_report.tcl || status=1; \
	LEVEL=dre REPORT_DB=$(TOP_REPORT_DB) TILE_DB=$(TILE_REPORT_DB) REPORT_FILE=$(LAYOUT_REPORTS)/dre/vt_mix.txt $(REPORT_TOP_ENV) \
	  $(REPORT_OPENROAD) -log $(TOP_LOGS)/report_vt_mix.log flow/reports/vt_mix.tcl || status=1; \
	LEVEL=dre REPORT_DB=$(TOP_REPORT_DB) REPORT_FILE=$(LAYOUT_REPORTS)/dre/floorplan.txt $(REPORT_TOP_ENV) \
	  $(REPORT_OPENROAD) -log $(TOP_LOGS)/report_floorplan.log flow/reports/floorplan_report.tcl || status=1; \
	REPORT_DB=$(TOP_REPORT_DB) REPORT_FILE=$(LAYOUT_REPORTS)/dre/hold_buffers.txt $(REPORT_TOP_ENV) \
	  $(REPORT_OPENROAD) -log $(TOP_LOGS)/report_hold_buffers.log flow/reports/hold_buffers.tcl || status=1; \
	exit $$status
