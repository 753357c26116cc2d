# The spare-flop trial on C0's final layout: one spare flop on each clock taken, its region gate
# enabled from a tie-high made of spares, as a flow variant in a folder of its own. It is no revision,
# and its layout is never handed off.
C0_TRIAL_START ?= $(C0_FINAL)
C0_TRIAL_HOME ?= build/c0_trial
C0_TRIAL_VARIANT = c0_trial
C0_TRIAL_STEM = 6_0_spare_trial
C0_TRIAL_RESULTS = $(C0_TRIAL_HOME)/results/ihp-sg13g2/$(ENC4_TOP)/$(C0_TRIAL_VARIANT)
C0_TRIAL_REPORT = $(C0_TRIAL_HOME)/reports/ihp-sg13g2/$(ENC4_TOP)/$(C0_TRIAL_VARIANT)/$(C0_TRIAL_STEM).rpt
C0_TRIAL_ARGS = LAYOUT_HOME=$(C0_TRIAL_HOME) LAYOUT_DESIGN=$(ENC4_TOP) \
	LAYOUT_NETLIST=$(C0_SOURCE_HOME)/synth/$(ENC4_TOP).v LAYOUT_FLOW_ARGS="LAYOUT_REVISION=c0"
C0_TRIAL_XOR_THREADS ?= 4

.PHONY: c0-trial c0-trial-stage c0-trial-xor

c0-trial:
	$(MAKE) c0-trial-stage $(C0_TRIAL_ARGS)

c0-trial-stage:
	$(call b1_stage,$(C0_TRIAL_VARIANT),flow/eco_spare_trial.tcl,$(C0_TRIAL_STEM),$(C0_TRIAL_START))

# front-end layers of the trial's GDS against C0's
c0-trial-xor:
	mkdir -p $(C0_TRIAL_HOME)/xor
	set -o pipefail; $(PYTHON_EXE) scripts/xor_layers.py --threads $(C0_TRIAL_XOR_THREADS) \
		$(C0_TRIAL_START)/6_final.gds $(C0_TRIAL_RESULTS)/6_final.gds | tee $(C0_TRIAL_HOME)/xor/c0.txt

# The trial's own checks: sign-off's timing, electrical, frozen, constrained and clock checks on a configuration made
# from C0's with the trial's layout and a frozen table on C0, then the scan-shift and four-state simulations and the
# trial's netlist against C0's copy.
C0_TRIAL_CHECKS = $(C0_TRIAL_HOME)/checks
C0_TRIAL_DFT_ARGS = DFT_HOME=$(C0_TRIAL_CHECKS)/dft DFT_TOP=$(ENC4_TOP) DFT_TESTS=$(C0_SOURCE_HOME)/tests \
	DFT_DESIGN=$(C0_SOURCE_HOME)/design.json DFT_RESULTS=$(C0_TRIAL_RESULTS) DFT_THREADS=$(C0_THREADS)

.PHONY: c0-trial-checks

c0-trial-checks:
	mkdir -p $(C0_TRIAL_CHECKS)
	sed -e 's|^def = .*|def = "$(C0_TRIAL_RESULTS)/6_final.def"|' -e 's|^gds = .*|gds = "$(C0_TRIAL_RESULTS)/6_final.gds"|' \
		signoff/dtu_enc4_c0.toml > $(C0_TRIAL_CHECKS)/trial.toml
	printf '\n[frozen]\nstart = "%s"\nkeep = ["placement", "base_layers", "pins", "outline"]\n' \
		$(C0_TRIAL_START)/6_final.def >> $(C0_TRIAL_CHECKS)/trial.toml
	status=0; \
	signoff run $(C0_TRIAL_CHECKS)/trial.toml --only slack,electrical,frozen,constrained,clocks \
		-D home=$(C0_SOURCE_HOME) --out $(C0_TRIAL_CHECKS)/signoff > $(C0_TRIAL_CHECKS)/signoff.log 2>&1; \
	grep -E '^(PASS|FAIL|SIGNOFF)' $(C0_TRIAL_CHECKS)/signoff.log; \
	grep -q '^SIGNOFF PARTIAL' $(C0_TRIAL_CHECKS)/signoff.log && ! grep -q '^FAIL' $(C0_TRIAL_CHECKS)/signoff.log || status=1; \
	$(MAKE) scan-sim DFT_STAGE=final $(C0_TRIAL_DFT_ARGS) || status=1; \
	$(MAKE) four-state DFT_STAGE=final $(C0_TRIAL_DFT_ARGS) || status=1; \
	$(MAKE) c0-equiv C0_EQ_NETLIST=$(C0_TRIAL_CHECKS)/dft/final.v C0_EQ_DIR=$(C0_TRIAL_CHECKS)/eq || status=1; \
	exit $$status
