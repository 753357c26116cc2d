# Revision C1 of dtu_enc4: the tail-fill stage on C0's final layout, as flow variant c1 beside it, after the
# start check against C0's mask record. It is held until the tail-fill amendment is approved.
C1_VARIANT = c1
C1_RESULTS = $(C0_RESULTS)/$(C1_VARIANT)
C1_REPORT = $(C0_LAYOUT_HOME)/reports/ihp-sg13g2/$(ENC4_TOP)/$(C1_VARIANT)/$(TAIL_FILL_STEM).rpt
C1_XOR_DIR = $(C0_LAYOUT_HOME)/c1_xor
C1_SIGNOFF ?= build/signoff/enc4_c1
C1_DFT_HOME ?= build/dft4_c1
C1_EQ_DIR ?= build/eq4_c1
C1_VIEWS ?= build/views4_c1
C1_DFT_ARGS = DFT_HOME=$(C1_DFT_HOME) DFT_TOP=$(ENC4_TOP) DFT_TESTS=$(ENC4_C1_HOME)/tests \
	DFT_DESIGN=$(ENC4_C1_HOME)/design.json DFT_RESULTS=$(C1_RESULTS) DFT_THREADS=$(C0_THREADS)

.PHONY: c1-stage layout-c1 c1-xor c1-equiv c1-equiv-c0 c1-views c1-fill-path c1-checks

c1-stage:
	$(call b1_stage,$(C1_VARIANT),$(TAIL_FILL_SCRIPT),$(TAIL_FILL_STEM),$(C0_FINAL))

layout-c1: c1-start
	$(MAKE) c1-stage $(C0_LAYOUT_ARGS)

# front-end layers of C1's GDS against C0's
c1-xor:
	mkdir -p $(C1_XOR_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/xor_layers.py --threads $(B1_XOR_THREADS) \
		$(C0_FINAL)/6_final.gds $(C1_RESULTS)/6_final.gds | tee $(C1_XOR_DIR)/c0.txt

c1-equiv:
	$(MAKE) dft-netlist DFT_STAGE=final $(C1_DFT_ARGS)
	$(MAKE) -C $(ENC4_C1_HOME) -f tools/tools.mk equiv SYNTH_DIR=synth SYNTH_TOP=$(ENC4_TOP) EQ_THREADS=$(C0_THREADS) \
		SYNTH_SOURCES="$$(python3 eco/design_paths.py list $(ENC4_C1_HOME)/design.json files)" \
		EQ_NETLIST=$(abspath $(C1_DFT_HOME))/final.v EQ_DIR=$(abspath $(C1_EQ_DIR))

# the stage's netlist against C0's copy, which has no tail fill: must not be proved equal
c1-equiv-c0:
	$(MAKE) dft-netlist DFT_STAGE=final $(C1_DFT_ARGS)
	$(call equiv_below,c1-equiv-c0,$(ENC4_C0_HOME),$(ENC4_TOP),$(C1_DFT_HOME)/final.v,$(C1_EQ_DIR)_c0,$(C1_EQ_DIR)_c0.log)

c1-views:
	$(MAKE) views-revision VIEWS_DESIGN=$(ENC4_TOP) VIEWS_RESULTS=$(C1_RESULTS) VIEWS_DIR=$(C1_VIEWS)

c1-fill-path:
	python3 scripts/fill_path_signoff.py $(C1_SIGNOFF) --lanes 4 --report $(C0_LAYOUT_HOME)/c1_fill_path.rpt

# C1's own checks, every one run. The floorplan check reads C0's design description with the fill enables'
# tie-high cells freed, the scan check counts the spares of C1's stage, and the router's crosstalk warnings
# may name no net of the reset or scan_en trees.
C1_CROSSTALK = $(C0_CHECKS_DIR)/c1_crosstalk.txt
# the check of the fill paths: C1's reads them from its sign-off's timing
C1_FILL_PATH ?= c1-fill-path

c1-checks:
	status=0; \
	CHECK_DESIGN_JSON=$(ENC4_C0_HOME)/design.json CHECK_UNUSED='*.u_late_tie.u_cell' CHECK_FREED='*.u_enable_tie_*.u_cell' \
		$(MAKE) layout-check $(C0_LAYOUT_ARGS) LAYOUT_CHECK_DEF=$(C1_RESULTS)/6_final.def || status=1; \
	$(MAKE) scan-check-final FINAL_DEF=$(C1_RESULTS)/6_final.def SCAN_CHECK_STAGE_REPORT="$(C1_REPORT)" || status=1; \
	$(MAKE) c0-spare-reach C0_SPARE_REACH_DEF=$(C1_RESULTS)/6_final.def || status=1; \
	$(MAKE) $(C1_FILL_PATH) || status=1; \
	$(MAKE) scan-sim DFT_STAGE=final $(C1_DFT_ARGS) || status=1; \
	$(MAKE) four-state DFT_STAGE=final $(C1_DFT_ARGS) || status=1; \
	CLOCK_REPORT_EARLY_MEMORIES=1 $(MAKE) clock-report DFT_CLOCK_STAGE=final $(C1_DFT_ARGS) || status=1; \
	$(MAKE) scan-enable-timing CHECKS_DESIGN=$(ENC4_TOP) CHECKS_RESULTS=$(C1_RESULTS) CHECKS_DIR=$(C0_CHECKS_DIR)/c1 \
		|| status=1; \
	$(MAKE) crosstalk-report $(C0_LAYOUT_ARGS) CROSSTALK_DIR=$(C1_RESULTS)/ CROSSTALK_OUT=$(C1_CROSSTALK) || status=1; \
	if [ -s $(C1_CROSSTALK) ]; then echo "c1-checks: FAIL, $$(wc -l < $(C1_CROSSTALK)) reset or scan_en nets flagged"; status=1; fi; \
	exit $$status
