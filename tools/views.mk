# Hand-off views of the final layouts, written by laypnr, which alone reads the final database.
# The base's views are in build/views, revision B1's in build/views/b1, and those of B1's first
# stage alone (the swap-late flag without the tail fill) in build/views/b1_swap.
LAYOUT_HOME ?= build/flow
VIEWS_RESULTS ?= $(LAYOUT_HOME)/results/ihp-sg13g2/dtu_enc/eco
VIEWS_DIR ?= build/views
VIEWS_ROOT ?= build/views
VIEWS_THREADS ?= 4
VIEWS_PNR = /usr/local/bin/laypnr
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MEMORIES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dtu_enc_$(corner).lib)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/dtu_enc,.gds .lef .v .spef .sdc _shift.sdc) $(VIEWS_LIBERTY)

.PHONY: views views-revision views-check

views:
	$(MAKE) views-revision
	$(MAKE) views-revision VIEWS_RESULTS=$(LAYOUT_HOME)/results/ihp-sg13g2/dtu_enc/b1_swap VIEWS_DIR=$(VIEWS_ROOT)/b1_swap
	$(MAKE) views-revision VIEWS_RESULTS=$(LAYOUT_HOME)/results/ihp-sg13g2/dtu_enc/b1_fill VIEWS_DIR=$(VIEWS_ROOT)/b1

views-revision: views-check
	ls -l $(VIEWS_FILES)

# The abstract is held to the final DEF's outline and keep-out.
views-check: $(VIEWS_FILES) $(VIEWS_RESULTS)/6_final.def
	CHECK_NETLIST=$(VIEWS_DIR)/dtu_enc.v CHECK_LEF=$(VIEWS_DIR)/dtu_enc.lef CHECK_LIBERTY="$(VIEWS_LIBERTY)" \
		CHECK_DEF=$(VIEWS_RESULTS)/6_final.def \
		openroad -no_init -threads $(VIEWS_THREADS) -exit scripts/check_views.tcl > $(VIEWS_DIR)/check.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)|^lef size|^views check|rror' $(VIEWS_DIR)/check.log; exit $$status

# layout, netlist, parasitics and the constraints of both modes as sign-off reads them
$(VIEWS_DIR)/dtu_enc.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dtu_enc.v: $(VIEWS_RESULTS)/6_final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dtu_enc.spef: $(VIEWS_RESULTS)/6_final.spef
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dtu_enc.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dtu_enc_shift.sdc: constraints/shift.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# abstract
$(VIEWS_DIR)/dtu_enc.lef: $(VIEWS_RESULTS)/6_final.odb scripts/write_abstract.tcl scripts/rectangles.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$< VIEWS_LEF=$@ $(VIEWS_PNR) -threads $(VIEWS_THREADS) -exit scripts/write_abstract.tcl \
		> $(VIEWS_DIR)/dtu_enc_lef.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/dtu_enc_lef.log; exit 1; }

# The timing models are written from the functional constraints without the ports' driving cells,
# since the model would count the clock port's driver into every arc.
$(VIEWS_DIR)/dtu_enc_model.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_DIR)
	awk '/^[[:space:]]*set_driving_cell/ { dropped++; next } { print } END { exit dropped == 0 }' $< > $@ \
		|| { rm -f $@; echo "no set_driving_cell line in $<"; exit 1; }

# One session a corner, since with several corners loaded every model gets the slow corner's
# clock to output. The memories' fast view is characterized at -55 C, against -40 C for the cells.
$(VIEWS_DIR)/dtu_enc_%.lib: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/dtu_enc_model.sdc \
		scripts/write_timing_view.tcl
	VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_RESULTS)/6_final.spef VIEWS_SDC=$(VIEWS_DIR)/dtu_enc_model.sdc \
		VIEWS_LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$*.lib \
		$(foreach memory,$(VIEWS_MEMORIES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_$(subst m40C,m55C,$*).lib)" \
		VIEWS_LIBRARY=dtu_enc_$* VIEWS_MODEL=$@ $(VIEWS_PNR) -threads $(VIEWS_THREADS) -exit scripts/write_timing_view.tcl \
		> $(VIEWS_DIR)/dtu_enc_$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/dtu_enc_$*.log; exit 1; }
