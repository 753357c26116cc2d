# revision B1 as patched copies of the committed tree, the swap-late flag alone and both changes
B1_COPY_HOME := build/b1
B1_STAGE_HOME := build/b1/stage
B1_SOURCE ?= HEAD
B1_PATCHES_swap := eco/swap_late.patch
B1_PATCHES_fill := eco/swap_late.patch eco/tail_fill.patch
B1_SIGNOFF_OUT := build/signoff

.PHONY: b1-tree-swap b1-tree-fill b1-bench-swap b1-bench-fill b1-bench b1-synth-swap b1-synth-fill b1-synth \
	b1-design b1-mutants b1-mutants-swap b1-mutants-fill

# A copy is built in a stage folder and then synchronized by content, so that files the patches leave
# alone keep their times and the copy's simulation and synthesis are not redone for nothing.
define b1_copy
	rm -rf $(B1_STAGE_HOME)/$(1)
	mkdir -p $(B1_STAGE_HOME)/$(1) $(B1_COPY_HOME)/$(1)
	set -o pipefail; git archive $(B1_SOURCE) | tar -x -C $(B1_STAGE_HOME)/$(1)
	set -e; for patch_file in $(B1_PATCHES_$(1)); do \
		echo "applying $$patch_file to $(B1_SOURCE)"; \
		patch -d $(B1_STAGE_HOME)/$(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch_file; \
	done
	python3 eco/design_paths.py rebase $(B1_STAGE_HOME)/$(1)/design.json $(B1_COPY_HOME)/$(1)
	rsync -rlpc --delete --exclude /synth/ --exclude /sim/ $(B1_STAGE_HOME)/$(1)/ $(B1_COPY_HOME)/$(1)/
	rm -rf $(B1_STAGE_HOME)/$(1)
endef

# every run that the copy's design description lists, two-state as sign-off runs it and four-state
define b1_bench
	$(MAKE) -C $(B1_COPY_HOME)/$(1) -f tools/sim.mk bench SIM_DIR=sim \
		RTL_FILES="$$(python3 eco/design_paths.py list $(B1_COPY_HOME)/$(1)/design.json files)" \
		BENCH_RUNS="$$(python3 eco/design_paths.py list $(B1_COPY_HOME)/$(1)/design.json runs)"
endef

# the netlist that the B1 sign-off configurations read, in the copy's synth folder
define b1_synth
	$(MAKE) -C $(B1_COPY_HOME)/$(1) -f tools/tools.mk synth SYNTH_DIR=synth \
		SYNTH_SOURCES="$$(python3 eco/design_paths.py list $(B1_COPY_HOME)/$(1)/design.json files)"
endef

b1-tree-swap:
	$(call b1_copy,swap)

b1-tree-fill:
	$(call b1_copy,fill)

b1-bench-swap: b1-tree-swap
	$(call b1_bench,swap)

b1-bench-fill: b1-tree-fill
	$(call b1_bench,fill)

b1-bench: b1-bench-swap b1-bench-fill

b1-synth-swap: b1-tree-swap
	$(call b1_synth,swap)

b1-synth-fill: b1-tree-fill
	$(call b1_synth,fill)

b1-synth: b1-synth-swap b1-synth-fill

# the copies' design descriptions as the B1 sign-off reads them
b1-design: b1-tree-swap b1-tree-fill
	signoff run signoff/dtu_enc_b1_swap.toml --only design --out $(B1_SIGNOFF_OUT)/b1-design-swap
	signoff run signoff/dtu_enc_b1.toml --only design --out $(B1_SIGNOFF_OUT)/b1-design-fill

b1-mutants-swap: b1-tree-swap
	signoff run signoff/dtu_enc_b1_swap.toml --only bench,mutants --out $(B1_SIGNOFF_OUT)/b1-mutants-swap

b1-mutants-fill: b1-tree-fill
	signoff run signoff/dtu_enc_b1.toml --only bench,mutants --out $(B1_SIGNOFF_OUT)/b1-mutants-fill

b1-mutants: b1-mutants-swap b1-mutants-fill

# each stage's final netlist against its own patched copy, with the equivalence rule of the base
B1_EQ_HOME ?= build/eq
B1_EQ_NETLISTS ?= $(B1_EQ_HOME)/b1_netlists
B1_EQ_THREADS ?= 4
B1_EQ_COPY_b1_swap ?= swap
B1_EQ_COPY_b1_fill ?= fill

.PHONY: b1-equiv-swap b1-equiv-fill b1-equiv

# stage check: variant, copy, stage results
define b1_equiv
	test -d $(B1_COPY_HOME)/$(2)/synth/stages -a -f $(B1_COPY_HOME)/$(2)/design.json || \
		{ echo "$(1) equivalence: no synthesized copy in $(B1_COPY_HOME)/$(2)"; exit 1; }
	$(MAKE) dft-netlist DFT_STAGE=final DFT_RESULTS=$(3) DFT_HOME=$(B1_EQ_NETLISTS)/$(1) DFT_THREADS=$(B1_EQ_THREADS)
	$(MAKE) equiv SYNTH_DIR=$(B1_COPY_HOME)/$(2)/synth EQ_THREADS=$(B1_EQ_THREADS) \
		SYNTH_SOURCES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
		$(B1_COPY_HOME)/$(2)/design.json)" EQ_NETLIST=$(B1_EQ_NETLISTS)/$(1)/final.v EQ_DIR=$(B1_EQ_HOME)/$(1)
endef

b1-equiv-swap:
	$(call b1_equiv,b1_swap,$(B1_EQ_COPY_b1_swap),$(B1_SWAP_RESULTS))

b1-equiv-fill:
	$(call b1_equiv,b1_fill,$(B1_EQ_COPY_b1_fill),$(B1_FILL_RESULTS))

b1-equiv: b1-equiv-swap b1-equiv-fill
