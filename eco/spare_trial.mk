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
