# Revision C0's layout: A0's flow and scripts on C0's own netlist, with the settings that flow/config.mk
# gives under LAYOUT_REVISION=c0. C0_SOURCE_HOME names the synthesized copy that is laid out.
C0_LAYOUT_HOME ?= build/flow_c0
C0_SOURCE_HOME ?= $(ENC4_C0_HOME)
C0_RESULTS = $(C0_LAYOUT_HOME)/results/ihp-sg13g2/$(ENC4_TOP)
C0_FINAL = $(C0_RESULTS)/eco
C0_LAYOUT_ARGS = LAYOUT_HOME=$(C0_LAYOUT_HOME) LAYOUT_DESIGN=$(ENC4_TOP) \
	LAYOUT_NETLIST=$(C0_SOURCE_HOME)/synth/$(ENC4_TOP).v LAYOUT_FLOW_ARGS="LAYOUT_REVISION=c0"
C0_DFT_HOME ?= build/dft4_c0
C0_VIEWS ?= build/views4_c0
C0_CHECKS_DIR ?= $(C0_LAYOUT_HOME)/checks
C0_THREADS ?= 4
C0_DFT_ARGS = DFT_HOME=$(C0_DFT_HOME) DFT_TOP=$(ENC4_TOP) DFT_TESTS=$(C0_SOURCE_HOME)/tests \
	DFT_DESIGN=$(C0_SOURCE_HOME)/design.json DFT_RESULTS=$(C0_FINAL) DFT_THREADS=$(C0_THREADS)

.PHONY: c0-place c0-layout c0-picture c0-views c0-floorplan-check c0-spare-reach c0-tree-report \
	c0-crosstalk c0-checks

c0-place:
	$(MAKE) layout-place layout-def $(C0_LAYOUT_ARGS)

c0-layout:
	$(MAKE) layout-final layout-final-picture layout-eco $(C0_LAYOUT_ARGS)
	python3 scripts/gds_dates.py $(C0_FINAL)/6_final.gds

c0-picture:
	$(MAKE) layout-eco-picture $(C0_LAYOUT_ARGS)

c0-views:
	$(MAKE) views-revision VIEWS_DESIGN=$(ENC4_TOP) VIEWS_RESULTS=$(C0_FINAL) VIEWS_DIR=$(C0_VIEWS)

c0-floorplan-check:
	CHECK_DESIGN_JSON=$(C0_SOURCE_HOME)/design.json CHECK_UNUSED='*.u_late_tie.u_cell' \
		$(MAKE) layout-check $(C0_LAYOUT_ARGS) LAYOUT_CHECK_DEF=$(C0_FINAL)/6_final.def

# every AHB register within 150 um of a spare flop on ahb_clk
C0_SPARE_REACH_DEF ?= $(C0_FINAL)/6_final.def

c0-spare-reach:
	mkdir -p $(C0_CHECKS_DIR)
	SPARE_REACH_DEF=$(C0_SPARE_REACH_DEF) SPARE_REACH_LEFS="$(KIT_LEFS)" \
		openroad -no_init -exit scripts/check_spare_reach.tcl > $(C0_CHECKS_DIR)/spare_reach.log 2>&1; \
		status=$$?; grep '^spare reach:' $(C0_CHECKS_DIR)/spare_reach.log || tail -n 5 $(C0_CHECKS_DIR)/spare_reach.log; \
		[ $$status -eq 0 ] && grep -q '^spare reach: PASS' $(C0_CHECKS_DIR)/spare_reach.log

c0-tree-report:
	$(MAKE) reset-tree-report CHECKS_DEF=$(C0_FINAL)/6_final.def CHECKS_SPEF=$(C0_FINAL)/6_final.spef \
		CHECKS_DIR=$(C0_CHECKS_DIR)

c0-crosstalk:
	$(MAKE) crosstalk-report $(C0_LAYOUT_ARGS) CROSSTALK_DIR=$(C0_FINAL)/ CROSSTALK_OUT=$(C0_CHECKS_DIR)/crosstalk.txt
	if [ -s $(C0_CHECKS_DIR)/crosstalk.txt ]; then \
		echo "c0-crosstalk: FAIL, $$(wc -l < $(C0_CHECKS_DIR)/crosstalk.txt) reset or scan_en nets flagged"; exit 1; fi

# Every check runs, so one failure does not hide the next.
c0-checks:
	status=0; \
	$(MAKE) c0-floorplan-check || status=1; \
	$(MAKE) scan-check-final FINAL_DEF=$(C0_FINAL)/6_final.def || status=1; \
	$(MAKE) c0-spare-reach || status=1; \
	$(MAKE) scan-sim DFT_STAGE=final $(C0_DFT_ARGS) || status=1; \
	$(MAKE) four-state DFT_STAGE=final $(C0_DFT_ARGS) || status=1; \
	CLOCK_REPORT_EARLY_MEMORIES=1 $(MAKE) clock-report DFT_CLOCK_STAGE=final $(C0_DFT_ARGS) || status=1; \
	$(MAKE) scan-enable-timing CHECKS_DESIGN=$(ENC4_TOP) CHECKS_RESULTS=$(C0_FINAL) CHECKS_DIR=$(C0_CHECKS_DIR) || status=1; \
	$(MAKE) c0-tree-report || status=1; \
	$(MAKE) c0-crosstalk || status=1; \
	exit $$status

# C0's final netlist, scan stitched as laid out, against C0's own copy
.PHONY: c0-equiv-final

c0-equiv-final:
	$(MAKE) dft-netlist DFT_STAGE=final $(C0_DFT_ARGS)
	$(MAKE) c0-equiv C0_EQ_NETLIST=$(C0_DFT_HOME)/final.v

# C0's abstract against A0's: the same pins on the same sides in the same order
.PHONY: c0-abstract-check

c0-abstract-check:
	python3 scripts/compare_abstracts.py build/views4/$(ENC4_TOP).lef $(C0_VIEWS)/$(ENC4_TOP).lef
