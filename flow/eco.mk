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

# The patched copy's synthesis, by the top's own script: the reference for
# equivalence and the source of the cells that the layout ECO adds.
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_RTL = $(ECO_SOURCE)/rtl/dre_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/dre_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

$(ECO_BUILD)/stamps/synth: $(ECO_SOURCE)/applied FORCE
	@STAMP_VARS="period $(TOP_PERIOD_PS)" $(STAMP) $@ $(TOP_FLOW)/synth.tcl $(ECO_PATCHES) $(ECO_INPUTS)

$(ECO_SYNTH)/1_synth.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(ECO_SYNTH)/logs $(ECO_SYNTH)/reports
	TOP_BUILD=$(ECO_SYNTH) TOP_RTL="$(ECO_RTL)" $(YOSYS) -q -l $(ECO_SYNTH)/logs/1_synth.log -c $(TOP_FLOW)/synth.tcl

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/1_synth.v

# The functional patch: the changed registers' cones of the patched
# synthesis, against the released synthesis.
ECO_LAYOUT := $(ECO_BUILD)/dre
ECO_PATCH := $(ECO_BUILD)/patch.tcl
ECO_PLACE := $(ECO_DIR)/place.tcl
ECO_EXPECT = $(shell sed -n 's/^set eco_expect {\(.*\)}$$/\1/p' $(ECO_PLACE))

$(ECO_BUILD)/stamps/patch: $(ECO_SYNTH)/1_synth.v $(TOP_BUILD)/1_synth.v $(TOP_TILE_LEF) FORCE
	@$(STAMP) $@ flow/eco/cone_patch.py $(ECO_PLACE) $(filter-out FORCE,$^)

$(ECO_PATCH): $(ECO_BUILD)/stamps/patch
	python3 flow/eco/cone_patch.py $(TOP_BUILD)/1_synth.v $(ECO_SYNTH)/1_synth.v $(TOP_TILE_LEF) \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef --expect '$(ECO_EXPECT)' --out $@ --report $(ECO_BUILD)/patch.txt

# The layout ECO on the released top's final database, written to its own
# folder: final.odb, final.def, final.v, final.spef and final.gds.
$(ECO_BUILD)/stamps/layout: $(ECO_PATCH) $(TOP_BUILD)/final.odb FORCE
	@STAMP_VARS="tile_gds $(wildcard $(TOP_TILE_GDS))" $(STAMP) $@ flow/eco/apply.tcl flow/eco/route.tcl flow/eco/finish.tcl $(TOP_FLOW)/corners.tcl flow/steps.tcl \
	  flow/gds_rewrite.py $(TOP_FLOW)/route_layers.tcl $(ECO_PLACE) $(TOP_SDC) $(wildcard $(TOP_TILE_GDS)) $(filter-out FORCE,$^)

# Three sessions: the edits, placement, repair and global routing; detailed
# routing, again from the saved block after a stop on DRT-1231; the fill,
# final views, extraction and reports.
ECO_RUN = TOP_BUILD=$(ECO_LAYOUT) ECO_START=$(TOP_BUILD)/final.odb ECO_PATCH=$(ECO_PATCH) ECO_PLACE=$(ECO_PLACE) $(TOP_OPENROAD)

$(ECO_LAYOUT)/final.odb: $(ECO_BUILD)/stamps/layout
	@rm -rf $(ECO_LAYOUT)
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	$(ECO_RUN) -log $(ECO_LAYOUT)/logs/1_apply.log flow/eco/apply.tcl
	$(ECO_RUN) -log $(ECO_LAYOUT)/logs/2_route.log flow/eco/route.tcl || \
	  ECO_RETRY_LOG=$(ECO_LAYOUT)/logs/2_route.log $(ECO_RUN) -log $(ECO_LAYOUT)/logs/2_route_retry.log flow/eco/route.tcl
	$(ECO_RUN) -log $(ECO_LAYOUT)/logs/3_finish.log flow/eco/finish.tcl

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_PATCH)
eco-layout: $(ECO_LAYOUT)/final.odb

# The own layout reports of the ECO's database: the Vt mix, the floorplan
# and scan rules, and the hold buffers, as for the released top.
ECO_REPORTS := runs/reports/dre_blocks
.PHONY: eco-reports-layout
eco-reports-layout: $(KIT_LIBS)
	@mkdir -p $(ECO_REPORTS) $(ECO_LAYOUT)/logs
	status=0; \
	LEVEL=dre REPORT_DB=$(ECO_LAYOUT)/final.odb TILE_DB=$(TILE_REPORT_DB) REPORT_FILE=$(ECO_REPORTS)/vt_mix.txt $(REPORT_TOP_ENV) \
	  $(REPORT_OPENROAD) -log $(ECO_LAYOUT)/logs/report_vt_mix.log flow/reports/vt_mix.tcl || status=1; \
	LEVEL=dre REPORT_DB=$(ECO_LAYOUT)/final.odb REPORT_FILE=$(ECO_REPORTS)/floorplan.txt $(REPORT_TOP_ENV) \
	  $(REPORT_OPENROAD) -log $(ECO_LAYOUT)/logs/report_floorplan.log flow/reports/floorplan_report.tcl || status=1; \
	REPORT_DB=$(ECO_LAYOUT)/final.odb REPORT_FILE=$(ECO_REPORTS)/hold_buffers.txt $(REPORT_TOP_ENV) \
	  $(REPORT_OPENROAD) -log $(ECO_LAYOUT)/logs/report_hold_buffers.log flow/reports/hold_buffers.tcl || status=1; \
	exit $$status

# the clock report of the ECO's top: the released tree with the new registers
.PHONY: eco-reports-timing
eco-reports-timing:
	$(MAKE) --no-print-directory reports-timing-top TOP_REPORT_DB=$(ECO_LAYOUT)/final.odb \
	  TOP_REPORT_SPEF=$(ECO_LAYOUT)/final.spef REPORT_DIR=$(ECO_BUILD)/reports REPORT_WORK=$(ECO_BUILD)/report_work
	@mkdir -p $(ECO_REPORTS)
	cp $(ECO_BUILD)/reports/dre/clock.txt $(ECO_REPORTS)/clock.txt

# flat timing of the ECO's top with the released tile, compared with the
# ECO's own timing (its report, reports/eco.txt, has no clock figures of
# its own: the tree is the released one)
.PHONY: eco-reports-flat
eco-reports-flat:
	FLAT_BUILD=$(ECO_BUILD)/flat FLAT_REPORT=$(ECO_REPORTS)/flat_timing.txt FLAT_THREADS=$(FLAT_THREADS) FLAT_CPUS=$(FLAT_CPUS) \
	  TILE_BUILD=$(TILE_BUILD) TOP_BUILD=$(ECO_LAYOUT) TOP_FIGURES=$(ECO_LAYOUT)/reports/eco.txt \
	  CORNERS="$(FLAT_CORNERS)" MODES="$(FLAT_MODES)" flow/reports/flat_timing.sh

# hand-off views of the ECO level, and their check
.PHONY: eco-views eco-check-views
ECO_VIEWS_VARS = VIEWS_TOP_DB=$(ECO_LAYOUT)/final.odb VIEWS_TOP_OUT=$(ECO_LAYOUT)/views \
	VIEWS_TOP_STAMPS=$(ECO_BUILD)/stamps VIEWS_LOGS=$(ECO_LAYOUT)/logs VIEWS_REPORT=$(ECO_REPORTS)/views.txt
eco-views: $(ECO_LAYOUT)/final.odb
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARS)
eco-check-views:
	VIEWS_TOP_OUT=$(ECO_LAYOUT)/views VIEWS_REPORT=$(ECO_REPORTS)/views.txt CHECK_VIEWS_BUILD=build/tests/views_eco \
	  TOP_BUILD=$(ECO_LAYOUT) tests/check_views.sh
