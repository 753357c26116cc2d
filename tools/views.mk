# Hand-off views of the final layouts, written by laypnr, which alone reads the final database.
# The base's views are in build/views, and those of B1's first stage (the swap-late flag, on which
# B2 is made) in build/views/b1_swap.
LAYOUT_HOME ?= build/flow
VIEWS_DESIGN ?= dtu_enc
VIEWS_RESULTS ?= $(LAYOUT_HOME)/results/ihp-sg13g2/$(VIEWS_DESIGN)/eco
VIEWS_DIR ?= build/views
VIEWS_ROOT ?= build/views
VIEWS_THREADS ?= 4
VIEWS_PNR = /usr/local/bin/laypnr
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MEMORIES ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).lib)

VIEWS_SDC = $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN),.sdc _shift.sdc)
# the modes' constraints that the hand-off's are written from: the block's, or a speed grade's
VIEWS_FUNC_SDC ?= constraints/func.sdc
VIEWS_SHIFT_SDC ?= constraints/shift.sdc
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN),.gds .lef .v .spef) $(VIEWS_SDC) $(VIEWS_LIBERTY)

.PHONY: views views-revision views-check

views:
	$(MAKE) views-revision
	$(MAKE) views-revision VIEWS_RESULTS=$(LAYOUT_HOME)/results/ihp-sg13g2/$(VIEWS_DESIGN)/b1_swap VIEWS_DIR=$(VIEWS_ROOT)/b1_swap

views-revision: views-check
	ls -l $(VIEWS_FILES)

# The abstract is held to the final DEF's outline and keep-out.
views-check: $(VIEWS_FILES) $(VIEWS_RESULTS)/6_final.def
	CHECK_DESIGN=$(VIEWS_DESIGN) CHECK_NETLIST=$(VIEWS_DIR)/$(VIEWS_DESIGN).v CHECK_LEF=$(VIEWS_DIR)/$(VIEWS_DESIGN).lef \
		CHECK_LIBERTY="$(VIEWS_LIBERTY)" CHECK_SDC="$(VIEWS_SDC)" CHECK_DEF=$(VIEWS_RESULTS)/6_final.def \
		openroad -no_init -threads $(VIEWS_THREADS) -exit scripts/check_views.tcl > $(VIEWS_DIR)/check.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)|^lef size|^views check|rror' $(VIEWS_DIR)/check.log; exit $$status

# layout, netlist and parasitics
$(VIEWS_DIR)/$(VIEWS_DESIGN).gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_DESIGN).v: $(VIEWS_RESULTS)/6_final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_DESIGN).spef: $(VIEWS_RESULTS)/6_final.spef
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The constraints of each mode are written by the timer on the final layout, one session a mode, so
# that they stand alone, with numbers and named pins where the sign-off constraints ask the timer.
VIEWS_WRITE_SDC = mkdir -p $(VIEWS_DIR) && HANDOFF_ODB=$(VIEWS_RESULTS)/6_final.odb HANDOFF_SPEF=$(VIEWS_RESULTS)/6_final.spef \
	HANDOFF_CONSTRAINTS=$< HANDOFF_SDC=$@ $(VIEWS_PNR) -threads $(VIEWS_THREADS) -exit scripts/write_handoff_sdc.tcl \
	> $(basename $@).log 2>&1 || { rm -f $@; tail -n 20 $(basename $@).log; exit 1; }

$(VIEWS_DIR)/$(VIEWS_DESIGN).sdc: $(VIEWS_FUNC_SDC) $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef \
		scripts/write_handoff_sdc.tcl
	$(VIEWS_WRITE_SDC)

$(VIEWS_DIR)/$(VIEWS_DESIGN)_shift.sdc: $(VIEWS_SHIFT_SDC) $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef \
		scripts/write_handoff_sdc.tcl
	$(VIEWS_WRITE_SDC)

# abstract
$(VIEWS_DIR)/$(VIEWS_DESIGN).lef: $(VIEWS_RESULTS)/6_final.odb scripts/write_abstract.tcl scripts/rectangles.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$< VIEWS_LEF=$@ $(VIEWS_PNR) -threads $(VIEWS_THREADS) -exit scripts/write_abstract.tcl \
		> $(VIEWS_DIR)/$(VIEWS_DESIGN)_lef.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/$(VIEWS_DESIGN)_lef.log; exit 1; }

# The timing models are written from the functional hand-off constraints without the ports' driving
# cells, since the model would count the clock port's driver into every arc.
$(VIEWS_DIR)/model/$(VIEWS_DESIGN)_model.sdc: $(VIEWS_DIR)/$(VIEWS_DESIGN).sdc
	mkdir -p $(VIEWS_DIR)/model
	awk '/^[[:space:]]*set_driving_cell/ { dropped++; next } { print } END { exit dropped == 0 }' $< > $@ \
		|| { rm -f $@; echo "no set_driving_cell line in $<"; exit 1; }

# One session a corner, since with several corners loaded every model gets the slow corner's
# clock to output. The memories' fast view is characterized at -55 C, against -40 C for the cells.
$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.lib: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/model/$(VIEWS_DESIGN)_model.sdc \
		scripts/write_timing_view.tcl
	VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_RESULTS)/6_final.spef VIEWS_SDC=$(VIEWS_DIR)/model/$(VIEWS_DESIGN)_model.sdc \
		VIEWS_LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$*.lib \
		$(foreach memory,$(VIEWS_MEMORIES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_$(subst m40C,m55C,$*).lib)" \
		VIEWS_LIBRARY=$(VIEWS_DESIGN)_$* VIEWS_CELL=$(VIEWS_DESIGN) VIEWS_MODEL=$@ $(VIEWS_PNR) -threads $(VIEWS_THREADS) -exit scripts/write_timing_view.tcl \
		> $(VIEWS_DIR)/$(VIEWS_DESIGN)_$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/$(VIEWS_DESIGN)_$*.log; exit 1; }
