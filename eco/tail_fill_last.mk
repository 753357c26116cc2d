# the tail fill as the last stage, after the reset-order fix: revision B3 of dtu_enc on B2 and
# revision A3 of dtu_enc4 on A2, held until the tail-fill amendment is approved
TAIL_FILL_PATCH := eco/tail_fill.patch
TAIL_FILL_SCRIPT := flow/eco_tail_fill.tcl
TAIL_FILL_STEM := 6_0_tail_fill

# An equivalence run against the copy of the revision below, which must not prove.
# Arguments: name, copy home, top, stage netlist, result folder, log.
define equiv_below
	test -d $(2)/synth/stages -a -f $(2)/design.json || { echo "$(1): no synthesized copy in $(2)"; exit 1; }
	mkdir -p $(dir $(6))
	$(MAKE) -C $(2) -f tools/tools.mk equiv SYNTH_DIR=synth SYNTH_TOP=$(3) EQ_THREADS=$(B1_EQ_THREADS) \
		SYNTH_SOURCES="$$(python3 eco/design_paths.py list $(2)/design.json files)" \
		EQ_NETLIST=$(abspath $(4)) EQ_DIR=$(abspath $(5)) > $(6) 2>&1 || true
	$(call equiv_unproved,$(1),$(6),the copy without the tail fill)
endef

# revision B3 of dtu_enc: the copy with the swap-late flag, the fix and the tail fill
B1_PATCHES_b3 := $(B1_PATCHES_b2) $(TAIL_FILL_PATCH)

.PHONY: b3-tree b3-bench b3-synth b3-design b3-mutants b3-check-sources

b3-tree:
	$(call b1_copy,b3)

b3-bench: b3-tree
	$(call b1_bench,b3)

b3-synth: b3-tree
	$(call b1_synth,b3)

b3-design: b3-tree
	signoff run signoff/dtu_enc_b3.toml --only design --out $(B1_SIGNOFF_OUT)/b3-design

b3-mutants: b3-tree
	signoff run signoff/dtu_enc_b3.toml --only bench,mutants --out $(B1_SIGNOFF_OUT)/b3-mutants

b3-check-sources: b3-tree
	signoff run signoff/dtu_enc_b3.toml --only lock,design,bench --out $(B1_SIGNOFF_OUT)/b3-sources

# The B3 stage on B2's final layout, as flow variant b3, after the start check against B2's record
B3_VARIANT = b3
B3_RESULTS = $(call stage_results,$(B3_VARIANT))
B3_REPORT = $(LAYOUT_HOME)/reports/ihp-sg13g2/$(LAYOUT_DESIGN)/$(B3_VARIANT)/$(TAIL_FILL_STEM).rpt
B2_RESULTS_START = $(call stage_results,$(B2_VARIANT))
B3_XOR_DIR = $(LAYOUT_HOME)/b3_xor
B3_SIGNOFF ?= build/signoff/b3

.PHONY: b3-stage layout-b3 b3-xor

b3-stage:
	$(call b1_stage,$(B3_VARIANT),$(TAIL_FILL_SCRIPT),$(TAIL_FILL_STEM),$(B2_RESULTS_START))

layout-b3: b3-start
	$(MAKE) b3-stage

# front-end layers of B3's GDS against B2's and against the base's
b3-xor:
	mkdir -p $(B3_XOR_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/xor_layers.py --threads $(B1_XOR_THREADS) \
		$(B2_RESULTS_START)/6_final.gds $(B3_RESULTS)/6_final.gds | tee $(B3_XOR_DIR)/b2.txt
	set -o pipefail; $(PYTHON_EXE) scripts/xor_layers.py --threads $(B1_XOR_THREADS) \
		$(LAYOUT_ECO_RESULTS)/6_final.gds $(B3_RESULTS)/6_final.gds | tee $(B3_XOR_DIR)/base.txt

B3_DFT_ARGS = DFT_HOME=build/dft_b3 DFT_RESULTS=$(B3_RESULTS) DFT_TESTS=$(B1_COPY_HOME)/b3/tests \
	DFT_DESIGN=$(B1_COPY_HOME)/b3/design.json

.PHONY: b3-equiv b3-equiv-b2 b3-views b3-fill-path b3-checks

b3-equiv:
	$(call b1_equiv,b3,b3,$(B3_RESULTS))

# the stage's netlist against B2's copy, which has no tail fill
b3-equiv-b2:
	$(MAKE) dft-netlist DFT_STAGE=final DFT_RESULTS=$(B3_RESULTS) DFT_HOME=$(B1_EQ_NETLISTS)/b3 DFT_THREADS=$(B1_EQ_THREADS)
	$(call equiv_below,b3-equiv-b2,$(B1_COPY_HOME)/b2,dtu_enc,$(B1_EQ_NETLISTS)/b3/final.v,$(B1_EQ_HOME)/b3_b2,$(B1_EQ_HOME)/b3_b2.log)

b3-views:
	$(MAKE) views-revision VIEWS_RESULTS=$(B3_RESULTS) VIEWS_DIR=$(VIEWS_ROOT)/b3

# the fill paths from sign-off's own timing of B3
b3-fill-path:
	python3 scripts/fill_path_signoff.py $(B3_SIGNOFF) --lanes 3 --report $(LAYOUT_HOME)/b3_fill_path.rpt

# B3's own checks, every one run. The layout holds the spares of all three stages on the base, so the
# scan check counts them against the three stage reports.
b3-checks:
	status=0; \
	CHECK_FREED='*.u_late_tie.u_cell *.u_enable_tie_*.u_cell' $(MAKE) layout-check LAYOUT_CHECK_DEF=$(B3_RESULTS)/6_final.def \
		|| status=1; \
	$(MAKE) scan-check-final FINAL_DEF=$(B3_RESULTS)/6_final.def \
		SCAN_CHECK_STAGE_REPORT="$(B1_SWAP_REPORT) $(B2_REPORT) $(B3_REPORT)" || status=1; \
	$(MAKE) b3-fill-path || status=1; \
	$(MAKE) scan-sim DFT_STAGE=final $(B3_DFT_ARGS) || status=1; \
	$(MAKE) four-state DFT_STAGE=final $(B3_DFT_ARGS) || status=1; \
	$(MAKE) clock-report DFT_CLOCK_STAGE=final $(B3_DFT_ARGS) || status=1; \
	$(MAKE) scan-enable-timing CHECKS_RESULTS=$(B3_RESULTS) || status=1; \
	exit $$status

# revision A3 of dtu_enc4: A2's sources with the tail fill as well, in a home of its own
ENC4_A3_HOME ?= build/enc4_a3
ENC4_A3_PATCHES := $(ENC4_A2_PATCHES) $(TAIL_FILL_PATCH)
ENC4_A3_ARGS = ENC4_HOME=$(ENC4_A3_HOME) ENC4_STAGE=$(ENC4_A3_HOME).stage ENC4_PATCHES="$(ENC4_A3_PATCHES)"

.PHONY: enc4-a3-tree enc4-a3-bench enc4-a3-synth enc4-a3-check-sources enc4-a3-mutants

enc4-a3-tree:
	$(MAKE) enc4-tree $(ENC4_A3_ARGS)

enc4-a3-bench:
	$(MAKE) enc4-bench $(ENC4_A3_ARGS)

enc4-a3-synth:
	$(MAKE) enc4-synth $(ENC4_A3_ARGS)

enc4-a3-check-sources: enc4-a3-tree
	signoff run signoff/dtu_enc4_a3.toml --only lock,design,bench --out $(ENC4_SIGNOFF_OUT)/a3-sources

enc4-a3-mutants: enc4-a3-tree
	signoff run signoff/dtu_enc4_a3.toml --only bench,mutants --out $(ENC4_SIGNOFF_OUT)/a3-mutants

# The A3 stage on A2's final layout, as flow variant a3, after the start check against A2's record
ENC4_A3_VARIANT = a3
ENC4_A3_RESULTS = $(ENC4_RESULTS)/$(ENC4_A3_VARIANT)
ENC4_A3_REPORT = $(ENC4_LAYOUT_HOME)/reports/ihp-sg13g2/$(ENC4_TOP)/$(ENC4_A3_VARIANT)/$(TAIL_FILL_STEM).rpt
ENC4_A3_XOR_DIR = $(ENC4_LAYOUT_HOME)/a3_xor
ENC4_A3_SIGNOFF ?= build/signoff/enc4_a3

.PHONY: enc4-a3-stage enc4-layout-a3 enc4-a3-xor

enc4-a3-stage:
	$(call b1_stage,$(ENC4_A3_VARIANT),$(TAIL_FILL_SCRIPT),$(TAIL_FILL_STEM),$(call stage_results,$(ENC4_A2_VARIANT)))

enc4-layout-a3: a3-start
	$(MAKE) enc4-a3-stage $(ENC4_LAYOUT_ARGS)

# front-end layers of A3's GDS against A2's and against A0's
enc4-a3-xor:
	mkdir -p $(ENC4_A3_XOR_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/xor_layers.py --threads $(B1_XOR_THREADS) \
		$(ENC4_A2_RESULTS)/6_final.gds $(ENC4_A3_RESULTS)/6_final.gds | tee $(ENC4_A3_XOR_DIR)/a2.txt
	set -o pipefail; $(PYTHON_EXE) scripts/xor_layers.py --threads $(B1_XOR_THREADS) \
		$(ENC4_RESULTS)/eco/6_final.gds $(ENC4_A3_RESULTS)/6_final.gds | tee $(ENC4_A3_XOR_DIR)/a0.txt

ENC4_A3_DFT_HOME ?= build/dft4_a3
ENC4_A3_EQ_DIR ?= build/eq4_a3
ENC4_A3_VIEWS ?= build/views4_a3
ENC4_A3_THREADS ?= 4
ENC4_A3_DFT_ARGS = DFT_HOME=$(ENC4_A3_DFT_HOME) DFT_TOP=$(ENC4_TOP) DFT_TESTS=$(ENC4_A3_HOME)/tests \
	DFT_DESIGN=$(ENC4_A3_HOME)/design.json DFT_RESULTS=$(ENC4_A3_RESULTS) DFT_THREADS=$(ENC4_A3_THREADS)

.PHONY: enc4-a3-equiv enc4-a3-equiv-a2 enc4-a3-views enc4-a3-fill-path enc4-a3-checks

enc4-a3-equiv:
	$(MAKE) dft-netlist DFT_STAGE=final $(ENC4_A3_DFT_ARGS)
	$(MAKE) -C $(ENC4_A3_HOME) -f tools/tools.mk equiv SYNTH_DIR=synth SYNTH_TOP=$(ENC4_TOP) EQ_THREADS=$(ENC4_A3_THREADS) \
		SYNTH_SOURCES="$$(python3 eco/design_paths.py list $(ENC4_A3_HOME)/design.json files)" \
		EQ_NETLIST=$(abspath $(ENC4_A3_DFT_HOME))/final.v EQ_DIR=$(abspath $(ENC4_A3_EQ_DIR))

# the stage's netlist against A2's copy, which has no tail fill
enc4-a3-equiv-a2:
	$(MAKE) dft-netlist DFT_STAGE=final $(ENC4_A3_DFT_ARGS)
	$(call equiv_below,enc4-a3-equiv-a2,$(ENC4_A2_HOME),$(ENC4_TOP),$(ENC4_A3_DFT_HOME)/final.v,$(ENC4_A3_EQ_DIR)_a2,$(ENC4_A3_EQ_DIR)_a2.log)

enc4-a3-views:
	$(MAKE) views-revision VIEWS_DESIGN=$(ENC4_TOP) VIEWS_RESULTS=$(ENC4_A3_RESULTS) VIEWS_DIR=$(ENC4_A3_VIEWS)

enc4-a3-fill-path:
	python3 scripts/fill_path_signoff.py $(ENC4_A3_SIGNOFF) --lanes 4 --report $(ENC4_LAYOUT_HOME)/a3_fill_path.rpt

# A3's own checks, every one run. The floorplan check reads A0's design description, with the fill
# enables' tie-high cells freed, and the scan check counts the spares of A2's and A3's stages.
enc4-a3-checks:
	status=0; \
	CHECK_DESIGN_JSON=$(ENC4_HOME)/design.json CHECK_UNUSED='*.u_late_tie.u_cell' CHECK_FREED='*.u_enable_tie_*.u_cell' \
		$(MAKE) layout-check $(ENC4_LAYOUT_ARGS) LAYOUT_CHECK_DEF=$(ENC4_A3_RESULTS)/6_final.def || status=1; \
	$(MAKE) scan-check-final FINAL_DEF=$(ENC4_A3_RESULTS)/6_final.def \
		SCAN_CHECK_STAGE_REPORT="$(ENC4_A2_REPORT) $(ENC4_A3_REPORT)" || status=1; \
	$(MAKE) enc4-a3-fill-path || status=1; \
	$(MAKE) scan-sim DFT_STAGE=final $(ENC4_A3_DFT_ARGS) || status=1; \
	$(MAKE) four-state DFT_STAGE=final $(ENC4_A3_DFT_ARGS) || status=1; \
	CLOCK_REPORT_EARLY_MEMORIES=1 $(MAKE) clock-report DFT_CLOCK_STAGE=final $(ENC4_A3_DFT_ARGS) || status=1; \
	$(MAKE) scan-enable-timing CHECKS_DESIGN=$(ENC4_TOP) CHECKS_RESULTS=$(ENC4_A3_RESULTS) || status=1; \
	exit $$status
