# the reset-order fix, as revision B2 of dtu_enc on B1's first stage and as revision A2 of dtu_enc4 on A0,
# with one stage script for both
RESET_ORDER_PATCH := eco/reset_order_fix.patch
RESET_ORDER_SCRIPT := flow/eco_reset_order.tcl
RESET_ORDER_STEM := 6_0_reset_order

# An equivalence run that must not end in a proof, to show that the fix is in the netlist. Only exit 1 or 2
# of the check (a difference, or no proof) passes; any other end means that the check did not run.
# Arguments: name, log of the run, and the copy where it is not the one without the fix.
equiv_unproved = code=$$(sed -n 's/^equivalence check exit \([0-9]*\)$$/\1/p' $(2) | tail -n 1); \
	case "$$code" in \
	0) echo "$(1): FAIL, the netlist is proved equal to $(or $(3),the copy without the fix)"; exit 1 ;; \
	1|2) echo "$(1): PASS, the netlist is not proved equal to $(or $(3),the copy without the fix) (exit $$code)" ;; \
	*) tail -n 20 $(2); echo "$(1): FAIL, the check ended without a verdict, log $(2)"; exit 1 ;; \
	esac

# revision B2 of dtu_enc: the copy with the swap-late flag and the fix
B1_PATCHES_b2 := $(B1_PATCHES_swap) $(RESET_ORDER_PATCH)

.PHONY: b2-tree b2-bench b2-synth b2-design b2-mutants b2-check-sources

b2-tree:
	$(call b1_copy,b2)

b2-bench: b2-tree
	$(call b1_bench,b2)

b2-synth: b2-tree
	$(call b1_synth,b2)

b2-design: b2-tree
	signoff run signoff/dtu_enc_b2.toml --only design --out $(B1_SIGNOFF_OUT)/b2-design

b2-mutants: b2-tree
	signoff run signoff/dtu_enc_b2.toml --only bench,mutants --out $(B1_SIGNOFF_OUT)/b2-mutants

b2-check-sources: b2-tree
	signoff run signoff/dtu_enc_b2.toml --only lock,design,bench --out $(B1_SIGNOFF_OUT)/b2-sources

# The B2 stage on B1 stage 1's final layout, as flow variant b2. Its start is first proved to be the
# recorded one. The stage respaces the tree nets listed in B2_SPACED_NETS, the first word of each line,
# which the crosstalk report of the start writes with the couplings taken twice, so that every tree net
# keeps a margin of two on its extracted coupling; that file is the stage's prerequisite.
B2_VARIANT = b2
B2_RESULTS = $(call stage_results,$(B2_VARIANT))
B2_REPORT = $(LAYOUT_HOME)/reports/ihp-sg13g2/$(LAYOUT_DESIGN)/$(B2_VARIANT)/$(RESET_ORDER_STEM).rpt
B1_SWAP_REPORT = $(LAYOUT_HOME)/reports/ihp-sg13g2/$(LAYOUT_DESIGN)/$(B1_SWAP_VARIANT)/6_0_swap_late.rpt
B2_SPACED_NETS ?= $(LAYOUT_HOME)/b2_spaced_nets.txt
B2_XOR_DIR = $(LAYOUT_HOME)/b2_xor

.PHONY: b2-stage layout-b2 b2-xor

SPACING_COUPLING := 2

$(B2_SPACED_NETS): $(B1_SWAP_RESULTS)/6_final.odb
	$(MAKE) crosstalk-report CROSSTALK_DIR=$(B1_SWAP_RESULTS)/ CROSSTALK_OUT=$@ CROSSTALK_COUPLING=$(SPACING_COUPLING)

b2-stage: export RESET_ORDER_SPACED_NETS = $(abspath $(B2_SPACED_NETS))
b2-stage: $(B2_SPACED_NETS)
	$(call b1_stage,$(B2_VARIANT),$(RESET_ORDER_SCRIPT),$(RESET_ORDER_STEM),$(B1_SWAP_RESULTS))
	python3 scripts/gds_dates.py $(B2_RESULTS)/6_final.gds

layout-b2: b2-start
	$(MAKE) b2-stage

# front-end layers of B2's GDS against those of B1 stage 1
b2-xor:
	mkdir -p $(B2_XOR_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/xor_layers.py --threads $(B1_XOR_THREADS) \
		$(B1_SWAP_RESULTS)/6_final.gds $(B2_RESULTS)/6_final.gds | tee $(B2_XOR_DIR)/xor.txt

# the stage's netlist against the B2 copy, and against B1 stage 1's copy, which must not prove
B2_UNPATCHED_LOG = $(B1_EQ_HOME)/b2_unpatched.log
B2_DFT_ARGS = DFT_HOME=build/dft_b2 DFT_RESULTS=$(B2_RESULTS) DFT_TESTS=$(B1_COPY_HOME)/b2/tests \
	DFT_DESIGN=$(B1_COPY_HOME)/b2/design.json

.PHONY: b2-equiv b2-equiv-unpatched b2-views b2-checks

b2-equiv:
	$(call b1_equiv,b2,b2,$(B2_RESULTS))

b2-equiv-unpatched:
	test -d $(B1_COPY_HOME)/swap/synth/stages -a -f $(B1_COPY_HOME)/swap/design.json || \
		{ echo "b2-equiv-unpatched: no synthesized copy in $(B1_COPY_HOME)/swap"; exit 1; }
	$(MAKE) dft-netlist DFT_STAGE=final DFT_RESULTS=$(B2_RESULTS) DFT_HOME=$(B1_EQ_NETLISTS)/b2 DFT_THREADS=$(B1_EQ_THREADS)
	mkdir -p $(B1_EQ_HOME)
	$(MAKE) equiv SYNTH_DIR=$(B1_COPY_HOME)/swap/synth EQ_THREADS=$(B1_EQ_THREADS) \
		SYNTH_SOURCES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
		$(B1_COPY_HOME)/swap/design.json)" EQ_NETLIST=$(B1_EQ_NETLISTS)/b2/final.v EQ_DIR=$(B1_EQ_HOME)/b2_unpatched \
		> $(B2_UNPATCHED_LOG) 2>&1 || true
	$(call equiv_unproved,b2-equiv-unpatched,$(B2_UNPATCHED_LOG))

b2-views:
	$(MAKE) views-revision VIEWS_RESULTS=$(B2_RESULTS) VIEWS_DIR=$(VIEWS_ROOT)/b2

# B2's own checks, every one run. The floorplan check reads the base's design description, with the
# late tie that B1 stage 1 freed. The layout holds the spares of both stages on the base, so the scan
# check counts them against both stage reports.
b2-checks:
	status=0; \
	CHECK_FREED='*.u_late_tie.u_cell' $(MAKE) layout-check LAYOUT_CHECK_DEF=$(B2_RESULTS)/6_final.def || status=1; \
	$(MAKE) scan-check-final FINAL_DEF=$(B2_RESULTS)/6_final.def SCAN_CHECK_STAGE_REPORT="$(B1_SWAP_REPORT) $(B2_REPORT)" \
		|| status=1; \
	$(MAKE) scan-sim DFT_STAGE=final $(B2_DFT_ARGS) || status=1; \
	$(MAKE) four-state DFT_STAGE=final $(B2_DFT_ARGS) || status=1; \
	$(MAKE) clock-report DFT_CLOCK_STAGE=final $(B2_DFT_ARGS) || status=1; \
	$(MAKE) scan-enable-timing CHECKS_RESULTS=$(B2_RESULTS) || status=1; \
	exit $$status

# revision A2 of dtu_enc4: A0's sources with the fix as well, in a home of its own
ENC4_A2_HOME ?= build/enc4_a2
ENC4_A2_PATCHES := $(ENC4_PATCHES) $(RESET_ORDER_PATCH)
ENC4_A2_ARGS = ENC4_HOME=$(ENC4_A2_HOME) ENC4_STAGE=$(ENC4_A2_HOME).stage ENC4_PATCHES="$(ENC4_A2_PATCHES)"

.PHONY: enc4-a2-tree enc4-a2-bench enc4-a2-synth enc4-a2-check-sources enc4-a2-mutants

enc4-a2-tree:
	$(MAKE) enc4-tree $(ENC4_A2_ARGS)

enc4-a2-bench:
	$(MAKE) enc4-bench $(ENC4_A2_ARGS)

enc4-a2-synth:
	$(MAKE) enc4-synth $(ENC4_A2_ARGS)

enc4-a2-check-sources: enc4-a2-tree
	signoff run signoff/dtu_enc4_a2.toml --only lock,design,bench --out $(ENC4_SIGNOFF_OUT)/a2-sources

enc4-a2-mutants: enc4-a2-tree
	signoff run signoff/dtu_enc4_a2.toml --only bench,mutants --out $(ENC4_SIGNOFF_OUT)/a2-mutants

# The A2 stage on A0's final layout, as flow variant a2 beside it, after the start check against the
# mask record. ENC4_A2_SPACED_NETS is the list of nets to respace, as for B2.
ENC4_A2_VARIANT = a2
ENC4_A2_RESULTS = $(ENC4_RESULTS)/$(ENC4_A2_VARIANT)
ENC4_A2_REPORT = $(ENC4_LAYOUT_HOME)/reports/ihp-sg13g2/$(ENC4_TOP)/$(ENC4_A2_VARIANT)/$(RESET_ORDER_STEM).rpt
ENC4_A2_SPACED_NETS ?= $(ENC4_LAYOUT_HOME)/a2_spaced_nets.txt
ENC4_A2_XOR_DIR = $(ENC4_LAYOUT_HOME)/a2_xor

.PHONY: enc4-a2-stage enc4-layout-a2 enc4-a2-xor

$(ENC4_A2_SPACED_NETS): $(ENC4_RESULTS)/eco/6_final.odb
	$(MAKE) crosstalk-report $(ENC4_LAYOUT_ARGS) CROSSTALK_DIR=$(ENC4_RESULTS)/eco/ CROSSTALK_OUT=$@ \
		CROSSTALK_COUPLING=$(SPACING_COUPLING)

enc4-a2-stage: export RESET_ORDER_SPACED_NETS = $(abspath $(ENC4_A2_SPACED_NETS))
enc4-a2-stage: $(ENC4_A2_SPACED_NETS)
	$(call b1_stage,$(ENC4_A2_VARIANT),$(RESET_ORDER_SCRIPT),$(RESET_ORDER_STEM),$(LAYOUT_ECO_RESULTS))
	python3 scripts/gds_dates.py $(call stage_results,$(ENC4_A2_VARIANT))/6_final.gds

enc4-layout-a2: a2-start
	$(MAKE) enc4-a2-stage $(ENC4_LAYOUT_ARGS)

# front-end layers of A2's GDS against A0's
enc4-a2-xor:
	mkdir -p $(ENC4_A2_XOR_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/xor_layers.py --threads $(B1_XOR_THREADS) \
		$(ENC4_RESULTS)/eco/6_final.gds $(ENC4_A2_RESULTS)/6_final.gds | tee $(ENC4_A2_XOR_DIR)/xor.txt

# the stage's netlist against the A2 copy, and against A0's copy, which must not prove
ENC4_A2_DFT_HOME ?= build/dft4_a2
ENC4_A2_EQ_DIR ?= build/eq4_a2
ENC4_A2_VIEWS ?= build/views4_a2
ENC4_A2_THREADS ?= 4
ENC4_A2_UNPATCHED_LOG = $(ENC4_A2_EQ_DIR)_unpatched.log
ENC4_A2_DFT_ARGS = DFT_HOME=$(ENC4_A2_DFT_HOME) DFT_TOP=$(ENC4_TOP) DFT_TESTS=$(ENC4_A2_HOME)/tests \
	DFT_DESIGN=$(ENC4_A2_HOME)/design.json DFT_RESULTS=$(ENC4_A2_RESULTS) DFT_THREADS=$(ENC4_A2_THREADS)

# equivalence of the A2 stage's netlist with a synthesized copy: copy home, result folder
enc4_a2_equiv = $(MAKE) -C $(1) -f tools/tools.mk equiv SYNTH_DIR=synth SYNTH_TOP=$(ENC4_TOP) EQ_THREADS=$(ENC4_A2_THREADS) \
	SYNTH_SOURCES="$$(python3 eco/design_paths.py list $(1)/design.json files)" \
	EQ_NETLIST=$(abspath $(ENC4_A2_DFT_HOME))/final.v EQ_DIR=$(abspath $(2))

.PHONY: enc4-a2-equiv enc4-a2-equiv-unpatched enc4-a2-views enc4-a2-checks

enc4-a2-equiv:
	$(MAKE) dft-netlist DFT_STAGE=final $(ENC4_A2_DFT_ARGS)
	$(call enc4_a2_equiv,$(ENC4_A2_HOME),$(ENC4_A2_EQ_DIR))

enc4-a2-equiv-unpatched:
	test -d $(ENC4_HOME)/synth/stages -a -f $(ENC4_HOME)/design.json || \
		{ echo "enc4-a2-equiv-unpatched: no synthesized copy in $(ENC4_HOME)"; exit 1; }
	$(MAKE) dft-netlist DFT_STAGE=final $(ENC4_A2_DFT_ARGS)
	mkdir -p $(dir $(ENC4_A2_UNPATCHED_LOG))
	$(call enc4_a2_equiv,$(ENC4_HOME),$(ENC4_A2_EQ_DIR)_unpatched) > $(ENC4_A2_UNPATCHED_LOG) 2>&1 || true
	$(call equiv_unproved,enc4-a2-equiv-unpatched,$(ENC4_A2_UNPATCHED_LOG))

enc4-a2-views:
	$(MAKE) views-revision VIEWS_DESIGN=$(ENC4_TOP) VIEWS_RESULTS=$(ENC4_A2_RESULTS) VIEWS_DIR=$(ENC4_A2_VIEWS)

# A2's own checks, every one run. The floorplan check reads A0's design description, whose kept cells
# the stage leaves in place.
enc4-a2-checks:
	status=0; \
	CHECK_DESIGN_JSON=$(ENC4_HOME)/design.json CHECK_UNUSED='*.u_late_tie.u_cell' \
		$(MAKE) layout-check $(ENC4_LAYOUT_ARGS) LAYOUT_CHECK_DEF=$(ENC4_A2_RESULTS)/6_final.def || status=1; \
	$(MAKE) scan-check-final FINAL_DEF=$(ENC4_A2_RESULTS)/6_final.def SCAN_CHECK_STAGE_REPORT=$(ENC4_A2_REPORT) || status=1; \
	$(MAKE) scan-sim DFT_STAGE=final $(ENC4_A2_DFT_ARGS) || status=1; \
	$(MAKE) four-state DFT_STAGE=final $(ENC4_A2_DFT_ARGS) || status=1; \
	CLOCK_REPORT_EARLY_MEMORIES=1 $(MAKE) clock-report DFT_CLOCK_STAGE=final $(ENC4_A2_DFT_ARGS) || status=1; \
	$(MAKE) scan-enable-timing CHECKS_DESIGN=$(ENC4_TOP) CHECKS_RESULTS=$(ENC4_A2_RESULTS) || status=1; \
	exit $$status
