# Place and route run laypnr on OpenROAD-flow-scripts, from the synthesized netlist.
LAYOUT_HOME ?= build/flow
LAYOUT_DESIGN ?= dtu_enc
LAYOUT_NETLIST ?= build/synth/$(LAYOUT_DESIGN).v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_CORES ?= 4
LAYOUT_FLOW_ARGS ?=
LAYOUT_RESULTS = $(LAYOUT_HOME)/results/ihp-sg13g2/$(LAYOUT_DESIGN)/base
LAYOUT_PNR = /usr/local/bin/laypnr

# The netlist is copied in by hand and make is told (-o) not to rebuild it, so the flow
# never runs its own synthesis. A new netlist removes the stages built from the old one,
# and the congestion reports, which the router writes only where it finds overflow.
LAYOUT_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_NAME=$(LAYOUT_DESIGN) \
	WORK_HOME=$(abspath $(LAYOUT_HOME)) OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) $(LAYOUT_FLOW_ARGS) \
	-o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc

.PHONY: layout-netlist layout-floorplan layout-place layout-cts layout-grt layout-route layout-final \
	layout-def layout-check layout-picture layout-final-picture layout-fill-path

# A new netlist, constraint or layout script takes the flow back to its first stage.
LAYOUT_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(wildcard flow/*.tcl) flow/config.mk
# The ECO stages work on the final layout and leave the flow's own stages as they are.
LAYOUT_INPUTS := $(filter-out flow/eco%.tcl,$(LAYOUT_INPUTS))

layout-netlist: $(LAYOUT_RESULTS)/1_2_yosys.v

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_INPUTS)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/1_synth.*
	rm -f $(LAYOUT_HOME)/reports/ihp-sg13g2/$(LAYOUT_DESIGN)/base/congestion*.rpt
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	cp $(LAYOUT_NETLIST) $@

layout-floorplan: layout-netlist
	$(LAYOUT_MAKE) floorplan

layout-place: layout-netlist
	$(LAYOUT_MAKE) place

layout-cts: layout-netlist
	$(LAYOUT_MAKE) cts

layout-grt: layout-netlist
	$(LAYOUT_MAKE) grt

layout-route: layout-netlist
	$(LAYOUT_MAKE) route

# final database, DEF, netlist and the GDS streamed from that DEF
# The flow deletes routing obstructions from its final DEF, but the keep-out's must stay in the
# hand-off, so the DEF is written again from the final database; the GDS has no obstructions.
layout-final: layout-netlist
	$(LAYOUT_MAKE) finish
	LAYOUT_ODB=$(LAYOUT_RESULTS)/6_final.odb LAYOUT_DEF=$(LAYOUT_RESULTS)/6_final.def $(LAYOUT_PNR) -exit flow/write_def.tcl

# The open tools read the placed design as DEF, since they can't read laypnr's database.
$(LAYOUT_HOME)/placed.def: $(LAYOUT_RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYOUT_PNR) -exit flow/write_def.tcl

layout-def: $(LAYOUT_HOME)/placed.def

layout-picture: $(LAYOUT_HOME)/placed.def
	LAYOUT_DEF=$< LAYOUT_PICTURE=$(LAYOUT_HOME)/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit scripts/layout_picture.tcl

# The floorplan check reads the placed DEF and the flow's settings as make resolves them.
LAYOUT_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER

LAYOUT_CHECK_DEF ?= $(LAYOUT_HOME)/placed.def

layout-check: $(LAYOUT_CHECK_DEF)
	$(LAYOUT_MAKE) --no-print-directory $(addprefix print-,$(LAYOUT_SETTINGS)) > $(LAYOUT_HOME)/settings.txt
	CHECK_DEF=$< CHECK_SETTINGS=$(LAYOUT_HOME)/settings.txt openroad -exit scripts/check_floorplan.tcl

layout-final-picture: layout-final
	LAYOUT_DEF=$(LAYOUT_RESULTS)/6_final.def LAYOUT_PICTURE=$(LAYOUT_HOME)/final.png QT_QPA_PLATFORM=offscreen \
		openroad -exit scripts/layout_picture.tcl

# ECO on the final layout: a buffer at each memory input whose slew is over its limit,
# placed and routed incrementally, then the flow's report and GDS steps for that variant.
LAYOUT_ECO_RESULTS = $(LAYOUT_HOME)/results/ihp-sg13g2/$(LAYOUT_DESIGN)/eco
LAYOUT_ECO_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=eco

.PHONY: layout-eco

layout-eco: layout-final
	ECO_SOURCE_DIR=$(abspath $(LAYOUT_RESULTS)) $(LAYOUT_ECO_MAKE) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco run
	$(LAYOUT_ECO_MAKE) do-6_report do-gds
	python3 scripts/gds_dates.py $(LAYOUT_ECO_RESULTS)/6_final.gds
	cp $(LAYOUT_ECO_RESULTS)/6_1_fill.sdc $(LAYOUT_ECO_RESULTS)/6_final.sdc
	LAYOUT_ODB=$(LAYOUT_ECO_RESULTS)/6_final.odb LAYOUT_DEF=$(LAYOUT_ECO_RESULTS)/6_final.def $(LAYOUT_PNR) -exit flow/write_def.tcl

# the picture of the layout after the ECO stage, the one that is handed off
.PHONY: layout-eco-picture

layout-eco-picture: $(LAYOUT_HOME)/eco.png

$(LAYOUT_HOME)/eco.png: $(LAYOUT_ECO_RESULTS)/6_final.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit scripts/layout_picture.tcl

# The respin's fill enables are moved in memory only, and the fill paths timed on the final
# layout for setup at the slow corner and for hold at the fast one.
layout-fill-path: $(LAYOUT_ECO_RESULTS)/6_final.def $(LAYOUT_ECO_RESULTS)/6_final.spef
	status=0; for corner in slow fast; do \
		FILL_DEF=$< FILL_SPEF=$(LAYOUT_ECO_RESULTS)/6_final.spef FILL_SDC=$(LAYOUT_SDC) FILL_CORNER=$$corner \
			FILL_REPORT=$(LAYOUT_HOME)/fill_path_$$corner.rpt openroad -exit scripts/fill_path_slack.tcl \
			> $(LAYOUT_HOME)/fill_path_$$corner.log 2>&1 || status=1; \
		grep -E '^fill path: (lane [0-9]+: worst|fill paths|.*FAIL)' $(LAYOUT_HOME)/fill_path_$$corner.log \
			|| echo "fill path: $$corner FAIL, no verdict"; \
	done; exit $$status
