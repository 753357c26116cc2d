# Revision C0 of dtu_enc4, the power-recovery mask set: A0's sources with the reset-order fix and the
# power patch as well, in a home of its own. C1's copy adds the tail fill after them.
POWER_PATCH := eco/power.patch
ENC4_C0_HOME ?= build/enc4_c0
ENC4_C0_PATCHES := $(ENC4_PATCHES) $(RESET_ORDER_PATCH) $(POWER_PATCH)
ENC4_C0_ARGS = ENC4_HOME=$(ENC4_C0_HOME) ENC4_STAGE=$(ENC4_C0_HOME).stage ENC4_PATCHES="$(ENC4_C0_PATCHES)"
ENC4_C1_HOME ?= build/enc4_c1
ENC4_C1_PATCHES := $(ENC4_C0_PATCHES) eco/tail_fill.patch
ENC4_C1_ARGS = ENC4_HOME=$(ENC4_C1_HOME) ENC4_STAGE=$(ENC4_C1_HOME).stage ENC4_PATCHES="$(ENC4_C1_PATCHES)"

.PHONY: c0-tree c0-bench c0-synth c0-check-sources c0-mutants c1-tree c1-bench c1-synth c1-check-sources

c0-tree:
	$(MAKE) enc4-tree $(ENC4_C0_ARGS)

c0-bench:
	$(MAKE) enc4-bench $(ENC4_C0_ARGS)

c0-synth:
	$(MAKE) enc4-synth $(ENC4_C0_ARGS)

c0-check-sources: c0-tree
	signoff run signoff/dtu_enc4_c0.toml --only lock,design,bench --out $(ENC4_SIGNOFF_OUT)/c0-sources

c0-mutants: c0-tree
	signoff run signoff/dtu_enc4_c0.toml --only bench,mutants --out $(ENC4_SIGNOFF_OUT)/c0-mutants

c1-tree:
	$(MAKE) enc4-tree $(ENC4_C1_ARGS)

c1-bench:
	$(MAKE) enc4-bench $(ENC4_C1_ARGS)

c1-synth:
	$(MAKE) enc4-synth $(ENC4_C1_ARGS)

c1-check-sources: c1-tree
	signoff run signoff/dtu_enc4_c1.toml --only lock,design,bench --out $(ENC4_SIGNOFF_OUT)/c1-sources
