# Revision D0 of dtu_enc4, the speed grade: C0's function with core_clk at 140 MHz (7.142 ns), in a home of
# its own. Its sources are C0's patches (and a speed patch only if a loop can't close by placement); the copy's
# description and every bench run carry the grade's period. D1's copy adds the tail fill after them.
D0_PERIOD := 7.142
ENC4_D0_HOME ?= build/enc4_d0
ENC4_D0_PATCHES := $(ENC4_C0_PATCHES)
ENC4_D0_ARGS = ENC4_HOME=$(ENC4_D0_HOME) ENC4_STAGE=$(ENC4_D0_HOME).stage ENC4_PATCHES="$(ENC4_D0_PATCHES)" \
	ENC4_PERIOD=$(D0_PERIOD) ENC4_SDC=constraints/func_d0.sdc CORE_PERIOD_NS=$(D0_PERIOD) SYNTH_SDC=constraints/func_d0.sdc
ENC4_D1_HOME ?= build/enc4_d1
ENC4_D1_PATCHES := $(ENC4_D0_PATCHES) eco/tail_fill.patch
ENC4_D1_ARGS = ENC4_HOME=$(ENC4_D1_HOME) ENC4_STAGE=$(ENC4_D1_HOME).stage ENC4_PATCHES="$(ENC4_D1_PATCHES)" \
	ENC4_PERIOD=$(D0_PERIOD) ENC4_SDC=constraints/func_d0.sdc CORE_PERIOD_NS=$(D0_PERIOD) SYNTH_SDC=constraints/func_d0.sdc

# The grade's constraints are C0's with the core period and the one-period crossing bounds at 7.142 ns. They
# are generated and committed; the check fails when a committed copy differs from what its source gives.
D0_SDC_SOURCES := constraints/func.sdc constraints/shift.sdc
d0_sdc = python3 scripts/speed_sdc.py $(1) $(D0_PERIOD) --grade D0

.PHONY: d0-constraints d0-constraints-check d0-tree d0-bench d0-synth d0-check-sources d0-mutants \
	d1-tree d1-bench d1-synth d1-check-sources

d0-constraints:
	for source in $(D0_SDC_SOURCES); do $(call d0_sdc,$$source) > $${source%.sdc}_d0.sdc; done

d0-constraints-check:
	status=0; for source in $(D0_SDC_SOURCES); do \
		if $(call d0_sdc,$$source) | cmp -s - $${source%.sdc}_d0.sdc; then echo "$${source%.sdc}_d0.sdc: as generated"; \
		else echo "$${source%.sdc}_d0.sdc: FAIL, differs from what $$source gives"; status=1; fi; \
	done; exit $$status

d0-tree:
	$(MAKE) enc4-tree $(ENC4_D0_ARGS)

d0-bench:
	$(MAKE) enc4-bench $(ENC4_D0_ARGS)

d0-synth:
	$(MAKE) enc4-synth $(ENC4_D0_ARGS)

d0-check-sources: d0-tree
	signoff run signoff/dtu_enc4_d0.toml --only lock,design,bench --out $(ENC4_SIGNOFF_OUT)/d0-sources

d0-mutants: d0-tree
	signoff run signoff/dtu_enc4_d0.toml --only bench,mutants --out $(ENC4_SIGNOFF_OUT)/d0-mutants

d1-tree:
	$(MAKE) enc4-tree $(ENC4_D1_ARGS)

d1-bench:
	$(MAKE) enc4-bench $(ENC4_D1_ARGS)

d1-synth:
	$(MAKE) enc4-synth $(ENC4_D1_ARGS)

d1-check-sources: d1-tree
	signoff run signoff/dtu_enc4_d1.toml --only lock,design,bench --out $(ENC4_SIGNOFF_OUT)/d1-sources

# D0's copy against C0's: with no speed patch the two copies' RTL is the same text, and D0's synthesized
# netlist is proved equal to C0's copy with registers one to one (exit 0 alone passes)
.PHONY: d0-equiv-c0

d0-equiv-c0:
	diff -r $(ENC4_C0_HOME)/rtl $(ENC4_D0_HOME)/rtl && echo "d0-equiv-c0: D0's RTL is C0's, file for file"
	$(MAKE) c0-equiv C0_EQ_NETLIST=$(ENC4_D0_HOME)/synth/$(ENC4_TOP).v C0_EQ_DIR=build/eq4_d0_c0
