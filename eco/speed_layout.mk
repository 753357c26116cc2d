# Revision D0's layout: C0's flow and scripts on D0's own netlist and constraints, with the settings that
# flow/config.mk gives under LAYOUT_REVISION=d0. Each target is C0's, run on D0's folders.
D0_LAYOUT_HOME ?= build/flow_d0
D0_RESULTS = $(D0_LAYOUT_HOME)/results/ihp-sg13g2/$(ENC4_TOP)
D0_FINAL = $(D0_RESULTS)/eco
D0_DFT_HOME ?= build/dft4_d0
D0_VIEWS ?= build/views4_d0
D0_CHECKS_DIR = $(D0_LAYOUT_HOME)/checks
D0_LAYOUT_ARGS = LAYOUT_HOME=$(D0_LAYOUT_HOME) LAYOUT_DESIGN=$(ENC4_TOP) LAYOUT_NETLIST=$(ENC4_D0_HOME)/synth/$(ENC4_TOP).v \
	LAYOUT_SDC=constraints/func_d0.sdc LAYOUT_FLOW_ARGS=LAYOUT_REVISION=d0
# each memory's least clock offset at the slow corner, as flow/config.mk builds it, judged by the clock report
D0_MEMORY_OFFSETS = RM_IHPSG13_2P_512x32_c2_bm_bist 0.6 RM_IHPSG13_1P_512x64_c2_bm_bist 0.45
D0_OVERRIDES = CLOCK_REPORT_MEMORY_OFFSETS='$(D0_MEMORY_OFFSETS)' C0_LAYOUT_HOME=$(D0_LAYOUT_HOME) C0_SOURCE_HOME=$(ENC4_D0_HOME) C0_DFT_HOME=$(D0_DFT_HOME) \
	C0_VIEWS=$(D0_VIEWS) C0_LAYOUT_ARGS='$(D0_LAYOUT_ARGS)' DFT_CLOCK_SDC=constraints/func_d0.sdc \
	CHECKS_FUNC_SDC=constraints/func_d0.sdc CHECKS_SHIFT_SDC=constraints/shift_d0.sdc \
	VIEWS_FUNC_SDC=constraints/func_d0.sdc VIEWS_SHIFT_SDC=constraints/shift_d0.sdc POWER_SDC=constraints/func_d0.sdc

.PHONY: d0-place d0-layout d0-picture d0-views d0-checks d0-equiv-final

d0-place:
	$(MAKE) c0-place $(D0_OVERRIDES)

d0-layout:
	$(MAKE) c0-layout $(D0_OVERRIDES)

d0-picture:
	$(MAKE) c0-picture $(D0_OVERRIDES)

d0-views:
	$(MAKE) c0-views $(D0_OVERRIDES)

d0-checks:
	$(MAKE) c0-checks $(D0_OVERRIDES)

# D0's final netlist against its own copy
d0-equiv-final:
	$(MAKE) c0-equiv-final $(D0_OVERRIDES) ENC4_C0_HOME=$(ENC4_D0_HOME) C0_EQ_DIR=build/eq4_d0

# D0's fill what-if: each lane's paths from the fill scrambler through the kept cells to the tone output
# register, with the fill enables moved to 1 in memory, on the final layout's extracted parasitics: setup at
# slow (at least 1 ns), hold at fast and at slow (at least 0). A hold miss here could not be mended in metal.
.PHONY: d0-fill-path

d0-fill-path:
	mkdir -p $(D0_CHECKS_DIR)
	status=0; for run in slow:setup fast:hold slow:hold; do corner=$${run%:*}; check=$${run#*:}; \
		FILL_DEF=$(D0_FINAL)/6_final.def FILL_SPEF=$(D0_FINAL)/6_final.spef FILL_SDC=constraints/func_d0.sdc \
		FILL_CORNER=$$corner FILL_CHECK=$$check FILL_REPORT=$(D0_CHECKS_DIR)/fill_path_$${corner}_$$check.rpt \
		openroad -exit scripts/fill_path_slack.tcl > $(D0_CHECKS_DIR)/fill_path_$${corner}_$$check.log 2>&1 || status=1; \
		grep -E '^fill path: (lane [0-9]+: worst|fill paths|.*FAIL)' $(D0_CHECKS_DIR)/fill_path_$${corner}_$$check.log \
			|| { echo "fill path: $$corner $$check FAIL, no verdict"; status=1; }; \
	done; exit $$status

# D0's abstract against A0's and C0's: the same pins on the same sides in the same order
.PHONY: d0-abstract-check

d0-abstract-check:
	status=0; \
	python3 scripts/compare_abstracts.py build/views4/$(ENC4_TOP).lef $(D0_VIEWS)/$(ENC4_TOP).lef || status=1; \
	python3 scripts/compare_abstracts.py $(C0_VIEWS)/$(ENC4_TOP).lef $(D0_VIEWS)/$(ENC4_TOP).lef || status=1; \
	exit $$status
