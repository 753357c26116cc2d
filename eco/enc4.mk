# the four-lane derivative dtu_enc4: the committed tree with the swap-late patch, four lanes and every
# module renamed, so that both blocks compile into one library
ENC4_HOME := build/enc4
ENC4_STAGE := build/enc4_stage
ENC4_SOURCE ?= HEAD
ENC4_TOP := dtu_enc4
ENC4_PATCHES := eco/swap_late.patch
# a speed grade's core clock period, in the copy's description and on its bench runs; none keeps the RTL's
ENC4_PERIOD ?=
ENC4_SDC ?=
# a revision on other memories names them in its copy's description
ENC4_MACROS ?=
ENC4_LANE_FILES := rtl/dtu_enc.sv tb/dtu_model_pkg.sv tests/reset_state_tb.sv tests/scan_shift_tb.sv
ENC4_SIGNOFF_OUT := build/signoff

.PHONY: enc4-tree enc4-bench enc4-synth enc4-module-names enc4-design

# Built in a stage folder and synchronized by content, as the B1 copies are.
enc4-tree:
	rm -rf $(ENC4_STAGE)
	mkdir -p $(ENC4_STAGE) $(ENC4_HOME)
	set -o pipefail; git archive $(ENC4_SOURCE) | tar -x -C $(ENC4_STAGE)
	set -e; for patch_file in $(ENC4_PATCHES); do \
		echo "applying $$patch_file to $(ENC4_SOURCE)"; \
		patch -d $(ENC4_STAGE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch_file; \
	done
	python3 eco/derive.py $(ENC4_STAGE) --top $(ENC4_TOP) --prefix $(ENC4_TOP)_ --lanes 4 --lane-files $(ENC4_LANE_FILES)
	$(if $(ENC4_PERIOD),python3 eco/design_paths.py period $(ENC4_STAGE)/design.json core_clk $(ENC4_PERIOD) \
		$(if $(ENC4_SDC),--sdc $(ENC4_SDC)))
	$(if $(ENC4_MACROS),python3 eco/design_paths.py macros $(ENC4_STAGE)/design.json $(ENC4_MACROS))
	python3 eco/design_paths.py rebase $(ENC4_STAGE)/design.json $(ENC4_HOME)
	rsync -rlpc --delete --exclude /synth/ --exclude /sim/ $(ENC4_STAGE)/ $(ENC4_HOME)/
	rm -rf $(ENC4_STAGE)

enc4-bench: enc4-tree
	$(MAKE) -C $(ENC4_HOME) -f tools/sim.mk bench SIM_DIR=sim $(if $(ENC4_MACROS),SRAM_MODELS="$(ENC4_MACROS)") \
		RTL_FILES="$$(python3 eco/design_paths.py list $(ENC4_HOME)/design.json files)" \
		BENCH_RUNS="$$(python3 eco/design_paths.py list $(ENC4_HOME)/design.json runs)"

enc4-synth: enc4-tree
	$(MAKE) -C $(ENC4_HOME) -f tools/tools.mk synth SYNTH_DIR=synth SYNTH_TOP=$(ENC4_TOP) $(if $(ENC4_MACROS),MACRO_CELLS="$(ENC4_MACROS)") \
		SYNTH_SOURCES="$$(python3 eco/design_paths.py list $(ENC4_HOME)/design.json files)"

# no module name may be defined by both blocks
enc4-module-names: enc4-tree
	python3 scripts/module_clash.py design.json $(ENC4_HOME)/design.json

enc4-design: enc4-tree
	signoff run signoff/dtu_enc4.toml --only design --out $(ENC4_SIGNOFF_OUT)/enc4-design

# layout and the own checks, with the base's flow and scripts
ENC4_LAYOUT_HOME := build/flow4
ENC4_RESULTS := $(ENC4_LAYOUT_HOME)/results/ihp-sg13g2/$(ENC4_TOP)
ENC4_LAYOUT_ARGS = LAYOUT_HOME=$(ENC4_LAYOUT_HOME) LAYOUT_DESIGN=$(ENC4_TOP) LAYOUT_NETLIST=$(ENC4_HOME)/synth/$(ENC4_TOP).v
ENC4_DFT_ARGS = DFT_HOME=build/dft4 DFT_TOP=$(ENC4_TOP) DFT_TESTS=$(ENC4_HOME)/tests DFT_DESIGN=$(ENC4_HOME)/design.json

.PHONY: enc4-picture enc4-views enc4-place enc4-layout enc4-equiv-placed enc4-early enc4-checks enc4-check-sources enc4-floorplan-check enc4-scan-check

enc4-place:
	$(MAKE) layout-place layout-def $(ENC4_LAYOUT_ARGS)

enc4-layout:
	$(MAKE) layout-final layout-final-picture layout-eco $(ENC4_LAYOUT_ARGS)
	python3 scripts/gds_dates.py $(ENC4_RESULTS)/eco/6_final.gds

enc4-picture:
	$(MAKE) layout-eco-picture $(ENC4_LAYOUT_ARGS)

enc4-equiv-placed:
	$(MAKE) dft-netlist DFT_STAGE=place DFT_RESULTS=$(ENC4_RESULTS)/base $(ENC4_DFT_ARGS)
	$(MAKE) -C $(ENC4_HOME) -f tools/tools.mk equiv SYNTH_DIR=synth SYNTH_TOP=$(ENC4_TOP) \
		SYNTH_SOURCES="$$(python3 eco/design_paths.py list $(ENC4_HOME)/design.json files)" \
		EQ_NETLIST=$(CURDIR)/build/dft4/place.v EQ_DIR=$(CURDIR)/build/eq4/placed

enc4-early:
	signoff run signoff/dtu_enc4.toml --early $(ENC4_LAYOUT_HOME)/placed.def --out $(ENC4_SIGNOFF_OUT)/enc4-early

# Every check runs, so one failure does not hide the next. The swap-late flag in the RTL leaves
# each lane's late tie without a load, so synthesis drops it.
enc4-checks:
	status=0; \
	CHECK_DESIGN_JSON=$(ENC4_HOME)/design.json CHECK_UNUSED='*.u_late_tie.u_cell' $(MAKE) layout-check $(ENC4_LAYOUT_ARGS) \
		LAYOUT_CHECK_DEF=$(ENC4_RESULTS)/eco/6_final.def || status=1; \
	$(MAKE) scan-check-final FINAL_DEF=$(ENC4_RESULTS)/eco/6_final.def || status=1; \
	$(MAKE) layout-fill-path $(ENC4_LAYOUT_ARGS) || status=1; \
	$(MAKE) scan-sim DFT_STAGE=final DFT_RESULTS=$(ENC4_RESULTS)/eco $(ENC4_DFT_ARGS) || status=1; \
	$(MAKE) four-state DFT_STAGE=final DFT_RESULTS=$(ENC4_RESULTS)/eco $(ENC4_DFT_ARGS) || status=1; \
	CLOCK_REPORT_EARLY_MEMORIES=1 $(MAKE) clock-report DFT_CLOCK_STAGE=final DFT_RESULTS=$(ENC4_RESULTS)/eco $(ENC4_DFT_ARGS) || status=1; \
	exit $$status

enc4-check-sources: enc4-tree
	signoff run signoff/dtu_enc4.toml --only lock,design,bench --out $(ENC4_SIGNOFF_OUT)/enc4-sources

enc4-floorplan-check:
	CHECK_DESIGN_JSON=$(ENC4_HOME)/design.json CHECK_UNUSED='*.u_late_tie.u_cell' $(MAKE) layout-check $(ENC4_LAYOUT_ARGS)

enc4-scan-check:
	$(MAKE) scan-check $(ENC4_LAYOUT_ARGS)

enc4-views:
	$(MAKE) views-revision VIEWS_DESIGN=$(ENC4_TOP) LAYOUT_HOME=$(ENC4_LAYOUT_HOME) VIEWS_DIR=build/views4

# Revision A1: the derivative's copy with the tail fill patched in as well, in a home of its own, so that
# the masks' sources in ENC4_HOME stay as they are.
ENC4_A1_HOME ?= build/enc4_a1
ENC4_A1_PATCHES := $(ENC4_PATCHES) eco/tail_fill.patch
ENC4_A1_ARGS = ENC4_HOME=$(ENC4_A1_HOME) ENC4_STAGE=$(ENC4_A1_HOME).stage ENC4_PATCHES="$(ENC4_A1_PATCHES)"

.PHONY: enc4-a1-tree enc4-a1-bench enc4-a1-synth enc4-a1-check-sources

enc4-a1-tree:
	$(MAKE) enc4-tree $(ENC4_A1_ARGS)

enc4-a1-bench:
	$(MAKE) enc4-bench $(ENC4_A1_ARGS)

enc4-a1-synth:
	$(MAKE) enc4-synth $(ENC4_A1_ARGS)

enc4-a1-check-sources: enc4-a1-tree
	signoff run signoff/dtu_enc4_a1.toml --only lock,design,bench --out $(ENC4_SIGNOFF_OUT)/a1-sources

# The A1 stage: the tail fill on the derivative's final layout, as flow variant a1 beside it. Its first
# step proves that layout to be the masks' (design review D1): the mask comparison, then the start
# that the stage reads, written again from its database, against the record's DEF and GDS.
ENC4_A1_VARIANT = a1
ENC4_A1_RESULTS = $(ENC4_RESULTS)/$(ENC4_A1_VARIANT)
ENC4_A1_START_DEF = $(ENC4_LAYOUT_HOME)/a1_start.def
ENC4_A1_XOR_DIR = $(ENC4_LAYOUT_HOME)/a1_xor

.PHONY: enc4-a1-start enc4-a1-stage enc4-layout-a1 enc4-a1-xor

enc4-a1-start:
	$(MAKE) enc4-masks-compare
	LAYOUT_ODB=$(ENC4_RESULTS)/eco/6_final.odb LAYOUT_DEF=$(ENC4_A1_START_DEF) $(LAYOUT_PNR) -threads $(LAYOUT_CORES) -exit flow/write_def.tcl \
		> $(ENC4_A1_START_DEF).log 2>&1 || { tail -n 20 $(ENC4_A1_START_DEF).log; exit 1; }
	status=0; for pair in $(ENC4_A1_START_DEF):def $(ENC4_RESULTS)/eco/6_final.gds:gds; do \
		path=$${pair%:*}; kind=$${pair##*:}; sum=$$(sha256sum $$path | cut -d' ' -f1); \
		if grep -Eq "^sha256 $$sum layout .*/eco/6_final\.$$kind$$" $(MASKS_RECORD); then \
			echo "a1 start: $$path equals the recorded $$kind"; \
		else \
			echo "a1 start: FAIL, $$path ($${sum:0:16}) is not the recorded $$kind"; status=1; \
		fi; \
	done; exit $$status

enc4-a1-stage:
	$(call b1_stage,$(ENC4_A1_VARIANT),flow/eco_tail_fill.tcl,6_0_tail_fill,$(LAYOUT_ECO_RESULTS))
	python3 scripts/gds_dates.py $(call stage_results,$(ENC4_A1_VARIANT))/6_final.gds

enc4-layout-a1: enc4-a1-start
	$(MAKE) enc4-a1-stage $(ENC4_LAYOUT_ARGS)

# front-end layers of A1's GDS against A0's
enc4-a1-xor:
	mkdir -p $(ENC4_A1_XOR_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/xor_layers.py --threads $(B1_XOR_THREADS) \
		$(ENC4_RESULTS)/eco/6_final.gds $(ENC4_A1_RESULTS)/6_final.gds | tee $(ENC4_A1_XOR_DIR)/xor.txt

# the stage's netlist against the A1 RTL, as the placed netlist of A0 is checked
ENC4_A1_DFT_HOME ?= build/dft4_a1
ENC4_A1_EQ_DIR ?= build/eq4_a1
ENC4_A1_VIEWS ?= build/views4_a1
ENC4_A1_THREADS ?= 4
ENC4_A1_DFT_ARGS = DFT_HOME=$(ENC4_A1_DFT_HOME) DFT_TOP=$(ENC4_TOP) DFT_TESTS=$(ENC4_A1_HOME)/tests \
	DFT_DESIGN=$(ENC4_A1_HOME)/design.json DFT_RESULTS=$(ENC4_A1_RESULTS) DFT_THREADS=$(ENC4_A1_THREADS)

.PHONY: enc4-a1-equiv enc4-a1-views enc4-a1-fill-path enc4-a1-checks

enc4-a1-equiv:
	$(MAKE) dft-netlist DFT_STAGE=final $(ENC4_A1_DFT_ARGS)
	$(MAKE) -C $(ENC4_A1_HOME) -f tools/tools.mk equiv SYNTH_DIR=synth SYNTH_TOP=$(ENC4_TOP) EQ_THREADS=$(ENC4_A1_THREADS) \
		SYNTH_SOURCES="$$(python3 eco/design_paths.py list $(ENC4_A1_HOME)/design.json files)" \
		EQ_NETLIST=$(abspath $(ENC4_A1_DFT_HOME))/final.v EQ_DIR=$(abspath $(ENC4_A1_EQ_DIR))

enc4-a1-views:
	$(MAKE) views-revision VIEWS_DESIGN=$(ENC4_TOP) VIEWS_RESULTS=$(ENC4_A1_RESULTS) VIEWS_DIR=$(ENC4_A1_VIEWS)

# The fill paths are live in A1, so the what-if of A0 does not apply: the stage's own timing of them,
# after its last extraction, is the figure, and its report ends on PASS only where every lane meets
# its bars.
enc4-a1-fill-path:
	report=$(ENC4_LAYOUT_HOME)/reports/ihp-sg13g2/$(ENC4_TOP)/$(ENC4_A1_VARIANT)/6_0_tail_fill.rpt; \
		test -f $$report || { echo "a1 fill path: FAIL, no report $$report"; exit 1; }; \
		grep -E 'lane [0-9]+ fill paths|spares used' $$report | tail -n 5; \
		[ "$$(tail -n 1 $$report)" = PASS ] || { echo "a1 fill path: FAIL, the stage's report does not end on PASS"; exit 1; }

# A1's own checks, every one run. The floorplan check reads A0's design description, whose kept
# cells the stage leaves in place, with the fill enables' tie-high cells freed.
enc4-a1-checks:
	status=0; \
	CHECK_DESIGN_JSON=$(ENC4_HOME)/design.json CHECK_UNUSED='*.u_late_tie.u_cell' CHECK_FREED='*.u_enable_tie_*.u_cell' \
		$(MAKE) layout-check $(ENC4_LAYOUT_ARGS) LAYOUT_CHECK_DEF=$(ENC4_A1_RESULTS)/6_final.def || status=1; \
	$(MAKE) scan-check-final FINAL_DEF=$(ENC4_A1_RESULTS)/6_final.def \
		SCAN_CHECK_STAGE_REPORT=$(ENC4_LAYOUT_HOME)/reports/ihp-sg13g2/$(ENC4_TOP)/$(ENC4_A1_VARIANT)/6_0_tail_fill.rpt || status=1; \
	$(MAKE) enc4-a1-fill-path || status=1; \
	$(MAKE) scan-sim DFT_STAGE=final $(ENC4_A1_DFT_ARGS) || status=1; \
	$(MAKE) four-state DFT_STAGE=final $(ENC4_A1_DFT_ARGS) || status=1; \
	CLOCK_REPORT_EARLY_MEMORIES=1 $(MAKE) clock-report DFT_CLOCK_STAGE=final $(ENC4_A1_DFT_ARGS) || status=1; \
	$(MAKE) scan-enable-timing CHECKS_DESIGN=$(ENC4_TOP) CHECKS_RESULTS=$(ENC4_A1_RESULTS) || status=1; \
	exit $$status
