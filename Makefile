# Hureaulite-DRE build

include flow/common.mk

.DEFAULT_GOAL := help

.PHONY: help test
help:
	@echo "make test | signoff | release | tile-synth ... tile-views | top-synth ... top-final | views | reports-layout | reports-timing | reports-flat | checksums"

# every check of CI, the tile flow through global placement among them
test:
	THREADS=$(THREADS) bash tests/run_all.sh

# Tile flow

TILE_MODULES ?= dre_tile dre_window_rf dre_lane dre_step_mult dre_tile_seq dre_bank_port dre_out_pack dre_clock_gate
TILE_RTL ?= rtl/dre_pkg.sv $(addprefix rtl/,$(addsuffix .sv,$(TILE_MODULES)))
TILE_BUILD ?= build/dre_tile
TILE_FLOW := flow/tile
TILE_SDC := sdc/dre_tile_flow.sdc
KIT_LIB_DIR := $(TILE_BUILD)/lib
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_LOGS := $(TILE_BUILD)/logs

# views come from the final database; name place.odb for early ones
TILE_VIEWS_DB ?= $(TILE_BUILD)/final.odb

# settings that the tile's scripts read
TILE_ENV = BUILD_DIR=$(TILE_BUILD) FLOW_DIR=$(TILE_FLOW) FLOW_SDC=$(TILE_SDC) \
	KIT_LIB_DIR=$(KIT_LIB_DIR) TILE_RTL="$(TILE_RTL)"

# unpack the kit's Liberty files that the tools read
KIT_LIB_NAMES := $(foreach corner,SS TT FF,$(foreach flavor,LVT SLVT RVT,\
	$(foreach group,AO OA SIMPLE,asap7sc7p5t_$(group)_$(flavor)_$(corner)_nldm_211120.lib) \
	asap7sc7p5t_INVBUF_$(flavor)_$(corner)_nldm_220122.lib))
KIT_LIBS := $(addprefix $(KIT_LIB_DIR)/,$(KIT_LIB_NAMES))

$(KIT_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@.tmp && mv $@.tmp $@

# stage stamps: checksums of scripts, constraints, RTL and the stage before
$(TILE_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(TILE_FLOW)/synth.tcl $(TILE_RTL)
$(TILE_STAMPS)/floorplan: $(TILE_BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(TILE_FLOW)/libraries.tcl $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pins.tcl $(TILE_SDC) $<
$(TILE_STAMPS)/scan: $(TILE_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/libraries.tcl $(TILE_FLOW)/scan.tcl $(TILE_SDC) $<
$(TILE_STAMPS)/pdn: $(TILE_BUILD)/3_scan.odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/libraries.tcl $(TILE_FLOW)/pdn.tcl $(TILE_SDC) $<
$(TILE_STAMPS)/global: $(TILE_BUILD)/4_pdn.odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/libraries.tcl $(TILE_FLOW)/global.tcl $(TILE_FLOW)/stitch.tcl $(TILE_FLOW)/route_layers.tcl $(TILE_SDC) $<
$(TILE_STAMPS)/place: $(TILE_BUILD)/5_global.odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/libraries.tcl $(TILE_FLOW)/place.tcl flow/mirror.tcl $(TILE_FLOW)/route_layers.tcl $(TILE_FLOW)/picture.py $(TILE_SDC) $<
$(TILE_STAMPS)/cts: $(TILE_BUILD)/place.odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/corners.tcl $(TILE_FLOW)/cts.tcl flow/mirror.tcl $(TILE_FLOW)/route_layers.tcl $(TILE_SDC) $<
$(TILE_STAMPS)/route: $(TILE_BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/corners.tcl flow/steps.tcl $(TILE_FLOW)/route.tcl $(TILE_FLOW)/route_layers.tcl $(TILE_SDC) $<
$(TILE_STAMPS)/final: $(TILE_BUILD)/route.odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/corners.tcl flow/steps.tcl flow/gds_rewrite.py $(TILE_FLOW)/finish.tcl $(TILE_FLOW)/layout_picture.py $(TILE_SDC) $<
$(TILE_STAMPS)/views: $(TILE_VIEWS_DB) FORCE
	@$(STAMP) $@ $(TILE_FLOW)/libraries.tcl $(TILE_FLOW)/views.tcl sdc/dre_tile_views.sdc $< \
	  $(wildcard $(basename $(TILE_VIEWS_DB)).spef)
$(TILE_STAMPS)/ci: $(TILE_BUILD)/5_global.odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/libraries.tcl $(TILE_FLOW)/checks.tcl sdc/dre_tile_func.sdc sdc/dre_tile_shift.sdc $(TILE_SDC) $<

# stages
$(TILE_BUILD)/1_synth.v: $(TILE_STAMPS)/synth $(KIT_LIBS)
	@mkdir -p $(TILE_LOGS) $(TILE_BUILD)/reports
	$(TILE_ENV) $(YOSYS) -q -l $(TILE_LOGS)/1_synth.log -c $(TILE_FLOW)/synth.tcl

$(TILE_BUILD)/2_floorplan.odb: $(TILE_STAMPS)/floorplan
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE_LOGS)/2_floorplan.log $(TILE_FLOW)/floorplan.tcl

$(TILE_BUILD)/3_scan.odb: $(TILE_STAMPS)/scan
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE_LOGS)/3_scan.log $(TILE_FLOW)/scan.tcl

$(TILE_BUILD)/4_pdn.odb: $(TILE_STAMPS)/pdn
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE_LOGS)/4_pdn.log $(TILE_FLOW)/pdn.tcl

$(TILE_BUILD)/5_global.odb: $(TILE_STAMPS)/global
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE_LOGS)/5_global.log $(TILE_FLOW)/global.tcl

$(TILE_BUILD)/place.odb: $(TILE_STAMPS)/place
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE_LOGS)/6_place.log $(TILE_FLOW)/place.tcl
	MIRROR_DB=$@ MIRROR_DEF=$(TILE_BUILD)/place.def $(MIRROR_RUN) -log $(TILE_LOGS)/6_place_mirror.log flow/mirror.tcl || { rm -f $@; exit 1; }

$(TILE_BUILD)/cts.odb: $(TILE_STAMPS)/cts
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE_LOGS)/7_cts.log $(TILE_FLOW)/cts.tcl
	MIRROR_DB=$@ $(MIRROR_RUN) -log $(TILE_LOGS)/7_cts_mirror.log flow/mirror.tcl || { rm -f $@; exit 1; }

$(TILE_BUILD)/route.odb: $(TILE_STAMPS)/route
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE_LOGS)/8_route.log $(TILE_FLOW)/route.tcl

$(TILE_BUILD)/final.odb: $(TILE_STAMPS)/final
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE_LOGS)/9_final.log $(TILE_FLOW)/finish.tcl

$(TILE_BUILD)/views/dre_tile.lef: $(TILE_STAMPS)/views
	@mkdir -p $(TILE_BUILD)/views
	for corner in SS TT FF; do \
	  CORNER=$$corner VIEWS_DB=$(TILE_VIEWS_DB) $(TILE_ENV) $(OPENROAD_RUN) -log $(TILE_LOGS)/10_views_$$corner.log $(TILE_FLOW)/views.tcl || exit 1; \
	done

TILE_CHECK_SDC := $(TILE_SDC) sdc/dre_tile_func.sdc sdc/dre_tile_shift.sdc

$(TILE_BUILD)/reports/ci_checks.txt: $(TILE_STAMPS)/ci
	rm -f $@
	for sdc in $(TILE_CHECK_SDC); do \
	  CHECK_SDC=$$sdc $(TILE_ENV) $(OPENROAD_RUN) -log $(TILE_LOGS)/ci_checks_$$(basename $$sdc .sdc).log $(TILE_FLOW)/checks.tcl || exit 1; \
	done
	cat $(TILE_BUILD)/reports/ci_checks_*.txt > $@

.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-global tile-place tile-cts tile-route tile-final tile-views ci-tile clean-tile
tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-scan: $(TILE_BUILD)/3_scan.odb
tile-pdn: $(TILE_BUILD)/4_pdn.odb
tile-global: $(TILE_BUILD)/5_global.odb
tile-place: $(TILE_BUILD)/place.odb
tile-cts: $(TILE_BUILD)/cts.odb
tile-route: $(TILE_BUILD)/route.odb
tile-final: $(TILE_BUILD)/final.odb
tile-views: $(TILE_BUILD)/views/dre_tile.lef
ci-tile: $(TILE_BUILD)/reports/ci_checks.txt

clean-tile:
	rm -rf $(TILE_BUILD)

# Top flow

include flow/top.mk

# Own reports on the final databases

include flow/reports/layout.mk
include flow/reports/timing.mk
include flow/reports/flat.mk
include flow/views.mk

# checksums of every stage output at both levels, or against a second build
.PHONY: checksums
checksums:
	python3 flow/stage_checksums.py build $(OTHER_BUILD)

# Both levels to GDS, each judged by the sign-off command and the own checks
# as soon as it is built (flow/signoff.sh builds them)
.PHONY: signoff release
signoff:
	THREADS=$(THREADS) bash flow/signoff.sh

# the same with signoff run --release at each level, against the figures
# recorded in runs/signoff.csv
release:
	RELEASE=1 THREADS=$(THREADS) bash flow/signoff.sh
