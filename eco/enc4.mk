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
