# the four-lane derivative dtu_enc4: the committed tree with the swap-late patch, four lanes and every
# module renamed, so that both blocks compile into one library
ENC4_HOME := build/enc4
ENC4_STAGE := build/enc4_stage
ENC4_SOURCE ?= HEAD
ENC4_TOP := dtu_enc4
ENC4_PATCHES := eco/swap_late.patch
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
	python3 eco/design_paths.py rebase $(ENC4_STAGE)/design.json $(ENC4_HOME)
	rsync -rlpc --delete --exclude /synth/ --exclude /sim/ $(ENC4_STAGE)/ $(ENC4_HOME)/
	rm -rf $(ENC4_STAGE)

enc4-bench: enc4-tree
	$(MAKE) -C $(ENC4_HOME) -f tools/sim.mk bench SIM_DIR=sim \
		RTL_FILES="$$(python3 eco/design_paths.py list $(ENC4_HOME)/design.json files)" \
		BENCH_RUNS="$$(python3 eco/design_paths.py list $(ENC4_HOME)/design.json runs)"

enc4-synth: enc4-tree
	$(MAKE) -C $(ENC4_HOME) -f tools/tools.mk synth SYNTH_DIR=synth SYNTH_TOP=$(ENC4_TOP) \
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
