# Revision D1 of dtu_enc4: the tail-fill stage on D0's final layout, as flow variant d1 beside it, after the
# start check against D0's mask record. Each target is C1's, run on D0's and D1's folders. It is held until the
# tail-fill amendment is approved.
D1_VARIANT = d1
D1_RESULTS = $(D0_RESULTS)/$(D1_VARIANT)
D1_SIGNOFF ?= build/signoff/enc4_d1
D1_OVERRIDES = $(D0_OVERRIDES) C1_VARIANT=$(D1_VARIANT) ENC4_C0_HOME=$(ENC4_D0_HOME) ENC4_C1_HOME=$(ENC4_D1_HOME) \
	C1_DFT_HOME=build/dft4_d1 C1_EQ_DIR=build/eq4_d1 C1_VIEWS=build/views4_d1 C1_SIGNOFF=$(D1_SIGNOFF) \
	C1_CROSSTALK=$(D0_CHECKS_DIR)/d1_crosstalk.txt C1_FILL_PATH=d1-fill-path

.PHONY: layout-d1 d1-stage d1-xor d1-equiv d1-equiv-d0 d1-views d1-fill-path d1-checks

layout-d1: d1-start
	$(MAKE) d1-stage

d1-stage:
	$(MAKE) c1-stage $(D1_OVERRIDES) $(D0_LAYOUT_ARGS)

# front-end layers of D1's GDS against D0's
d1-xor:
	$(MAKE) c1-xor $(D1_OVERRIDES) C1_XOR_DIR=$(D0_LAYOUT_HOME)/d1_xor

d1-equiv:
	$(MAKE) c1-equiv $(D1_OVERRIDES)

# the stage's netlist against D0's copy, which has no tail fill: must not be proved equal
d1-equiv-d0:
	$(MAKE) c1-equiv-c0 $(D1_OVERRIDES)

d1-views:
	$(MAKE) c1-views $(D1_OVERRIDES)

# D1's fill paths through the kept cells, on its own layout with its enables live and on its sign-off's
# parasitics (after its sign-off run into D1_SIGNOFF): setup at slow (at least 1 ns), hold at fast and at slow
# (at least 0). The worst slack at the tone register's D pins, which bounded C1's fill paths from below, comes
# from other paths at 7.142 ns and falls under 1 ns, so it does not serve here.
D1_FILL_SPEF_slow = $(D1_SIGNOFF)/parasitics/slow_1p08V_125C.spef
D1_FILL_SPEF_fast = $(D1_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
D1_FILL_DEF ?= $(D1_RESULTS)/6_final.def

d1-fill-path:
	mkdir -p $(D0_CHECKS_DIR)
	status=0; for run in slow:setup fast:hold slow:hold; do corner=$${run%:*}; check=$${run#*:}; \
		case $$corner in slow) spef=$(D1_FILL_SPEF_slow);; fast) spef=$(D1_FILL_SPEF_fast);; esac; \
		FILL_DEF=$(D1_FILL_DEF) FILL_SPEF=$$spef FILL_SDC=constraints/func_d0.sdc FILL_LIVE=1 \
		FILL_CORNER=$$corner FILL_CHECK=$$check FILL_REPORT=$(D0_CHECKS_DIR)/d1_fill_path_$${corner}_$$check.rpt \
		openroad -exit scripts/fill_path_slack.tcl > $(D0_CHECKS_DIR)/d1_fill_path_$${corner}_$$check.log 2>&1 || status=1; \
		grep -E '^fill path: (stage|lane [0-9]+: worst|fill paths|.*FAIL)' $(D0_CHECKS_DIR)/d1_fill_path_$${corner}_$$check.log \
			|| { echo "fill path: $$corner $$check FAIL, no verdict"; status=1; }; \
	done; exit $$status

d1-checks:
	$(MAKE) c1-checks $(D1_OVERRIDES)
