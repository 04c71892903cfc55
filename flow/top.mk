# Top level: synthesis, floorplan, power grid and placement of dre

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

# OpenROAD runs on four pinned cores
TOP_THREADS ?= 4
TOP_CPUS ?= 4-7
TOP_OPENROAD = QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit

export TOP_BUILD TOP_SDC TOP_THREADS TOP_PERIOD_PS TOP_TILE_LEF TOP_TILE_LIB TOP_RTL

# stage stamps: checksums of scripts, constraints, RTL and the stage before
$(TOP_STAMPS)/synth: FORCE
	@STAMP_VARS="period $(TOP_PERIOD_PS)" $(STAMP) $@ $(TOP_FLOW)/synth.tcl $(TOP_RTL)
$(TOP_STAMPS)/floorplan: $(TOP_BUILD)/1_synth.v $(TOP_TILE_LEF) FORCE
	@$(STAMP) $@ $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pins.tcl \
	  $(TOP_TILE_LEF) $(TOP_TILE_LIB) $<
$(TOP_STAMPS)/pdn: $(TOP_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/pdn.tcl $<
$(TOP_STAMPS)/place: $(TOP_BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/place.tcl $(TOP_SDC) $<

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

.PHONY: top-synth top-floorplan top-pdn top-place clean-top
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/pdn.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb

clean-top:
	rm -rf $(TOP_BUILD)
