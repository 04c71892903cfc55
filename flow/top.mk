# Top level of dre: synthesis to the final layout

TOP_BUILD ?= build/dre
TOP_FLOW := flow/top
TOP_SDC ?= sdc/dre_flow.sdc
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_PERIOD_PS ?= 941

# The tile is read as a black box, so every RTL file is parsed but only the
# top's own units are elaborated. The simulation models under rtl/sim stay out.
TOP_RTL ?= rtl/dre_pkg.sv $(filter-out rtl/dre_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# the tile's abstract and its SS timing view from tile-views
TOP_TILE_LEF ?= $(TILE_BUILD)/views/dre_tile.lef
TOP_TILE_LIB ?= $(TILE_BUILD)/views/dre_tile_ss.lib

# its FF view for hold after placement, and its layout for the stream
TOP_TILE_FAST_LIB ?= $(dir $(TOP_TILE_LIB))dre_tile_ff.lib
TOP_TILE_GDS ?= $(TILE_BUILD)/final.gds

# OpenROAD runs on eight pinned cores, a fixed count so that runs repeat
TOP_THREADS ?= 8
TOP_CPUS ?= 0-7
TOP_OPENROAD = QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_MIRROR = taskset -c $(TOP_CPUS) $(MIRROR_RUN)

export TOP_BUILD TOP_SDC TOP_THREADS TOP_PERIOD_PS TOP_TILE_LEF TOP_TILE_LIB TOP_TILE_FAST_LIB TOP_TILE_GDS TOP_RTL

# stage stamps: checksums of scripts, constraints, RTL and the stage before
$(TOP_STAMPS)/synth: FORCE
	@STAMP_VARS="period $(TOP_PERIOD_PS)" $(STAMP) $@ $(TOP_FLOW)/synth.tcl $(TOP_RTL)
$(TOP_STAMPS)/floorplan: $(TOP_BUILD)/1_synth.v $(TOP_TILE_LEF) FORCE
	@$(STAMP) $@ $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pins.tcl \
	  $(TOP_TILE_LEF) $(TOP_TILE_LIB) $<
$(TOP_STAMPS)/pdn: $(TOP_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/pdn.tcl $<
$(TOP_STAMPS)/place: $(TOP_BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan.tcl flow/mirror.tcl $(TOP_SDC) $<
$(TOP_STAMPS)/cts: $(TOP_BUILD)/place.odb FORCE
	@$(STAMP) $@ $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/cts.tcl flow/mirror.tcl $(TOP_FLOW)/cts_repair.tcl $(TOP_FLOW)/route_layers.tcl $(TOP_SDC) \
	  $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $<
$(TOP_STAMPS)/route: $(TOP_BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(TOP_FLOW)/corners.tcl flow/steps.tcl $(TOP_FLOW)/route.tcl $(TOP_FLOW)/route_layers.tcl $(TOP_SDC) $<
$(TOP_STAMPS)/eco: $(TOP_BUILD)/route.odb FORCE
	@$(STAMP) $@ $(TOP_FLOW)/corners.tcl flow/steps.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_retry.tcl $(TOP_FLOW)/route_layers.tcl $(TOP_SDC) $< $(TOP_BUILD)/route.spef
$(TOP_STAMPS)/final: $(TOP_BUILD)/eco.odb FORCE
	@STAMP_VARS="tile_gds $(wildcard $(TOP_TILE_GDS))" $(STAMP) $@ $(TOP_FLOW)/corners.tcl flow/steps.tcl flow/gds_rewrite.py $(TOP_FLOW)/hold_swap.tcl $(TOP_FLOW)/finish.tcl \
	  $(TOP_SDC) $(wildcard $(TOP_TILE_GDS)) $<

# stages
$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_LOGS) $(TOP_BUILD)/reports
	$(YOSYS) -q -l $(TOP_LOGS)/1_synth.log -c $(TOP_FLOW)/synth.tcl

$(TOP_BUILD)/floorplan.odb: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_LOGS) $(TOP_BUILD)/reports
	$(TOP_OPENROAD) -log $(TOP_LOGS)/2_floorplan.log $(TOP_FLOW)/floorplan.tcl

$(TOP_BUILD)/pdn.odb: $(TOP_STAMPS)/pdn
	$(TOP_OPENROAD) -log $(TOP_LOGS)/3_pdn.log $(TOP_FLOW)/pdn.tcl

$(TOP_BUILD)/place.odb: $(TOP_STAMPS)/place
	$(TOP_OPENROAD) -log $(TOP_LOGS)/4_place.log $(TOP_FLOW)/place.tcl
	MIRROR_DB=$@ MIRROR_DEF=$(TOP_BUILD)/place.def $(TOP_MIRROR) -log $(TOP_LOGS)/4_place_mirror.log flow/mirror.tcl || { rm -f $@; exit 1; }

$(TOP_BUILD)/cts.odb: $(TOP_STAMPS)/cts
	$(TOP_OPENROAD) -log $(TOP_LOGS)/5_cts.log $(TOP_FLOW)/cts.tcl
	$(TOP_OPENROAD) -log $(TOP_LOGS)/5_cts_repair.log $(TOP_FLOW)/cts_repair.tcl
	MIRROR_DB=$@ $(TOP_MIRROR) -log $(TOP_LOGS)/5_cts_mirror.log flow/mirror.tcl || { rm -f $@; exit 1; }

$(TOP_BUILD)/route.odb: $(TOP_STAMPS)/route
	$(TOP_OPENROAD) -log $(TOP_LOGS)/6_route.log $(TOP_FLOW)/route.tcl

$(TOP_BUILD)/eco.odb: $(TOP_STAMPS)/eco
	$(TOP_OPENROAD) -log $(TOP_LOGS)/7_eco.log $(TOP_FLOW)/eco.tcl || \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/7_eco_retry.log $(TOP_FLOW)/eco_retry.tcl

$(TOP_BUILD)/final.odb: $(TOP_STAMPS)/final
	rm -f $(TOP_BUILD)/hold_swaps.txt
	$(TOP_OPENROAD) -log $(TOP_LOGS)/8_final.log $(TOP_FLOW)/finish.tcl
	$(TOP_OPENROAD) -log $(TOP_LOGS)/8_hold_swap.log $(TOP_FLOW)/hold_swap.tcl
	if [ -s $(TOP_BUILD)/hold_swaps.txt ]; then \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/8_final_swapped.log $(TOP_FLOW)/finish.tcl; \
	else rm -f $(TOP_BUILD)/hold_swaps.txt; fi

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-eco top-final clean-top
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/pdn.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb

clean-top:
	rm -rf $(TOP_BUILD)
