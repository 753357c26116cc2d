# Revision E0 of dtu_enc4, on single-port memories: C0's function at 115 MHz with one 1P_1024x64 for both bit
# tables and one 1P_512x32 as the DFB in each lane, in a home of its own. Its sources are C0's patches and the
# memory patch, which changes RTL only; E1's copy adds the tail fill after them.
MEMORY_PATCH := eco/memories.patch
E0_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
ENC4_E0_HOME ?= build/enc4_e0
ENC4_E0_PATCHES := $(ENC4_C0_PATCHES) $(MEMORY_PATCH)
ENC4_E0_ARGS = ENC4_HOME=$(ENC4_E0_HOME) ENC4_STAGE=$(ENC4_E0_HOME).stage ENC4_PATCHES="$(ENC4_E0_PATCHES)" \
	ENC4_MACROS="$(E0_MACROS)"
ENC4_E1_HOME ?= build/enc4_e1
ENC4_E1_PATCHES := $(ENC4_E0_PATCHES) eco/tail_fill.patch
ENC4_E1_ARGS = ENC4_HOME=$(ENC4_E1_HOME) ENC4_STAGE=$(ENC4_E1_HOME).stage ENC4_PATCHES="$(ENC4_E1_PATCHES)" \
	ENC4_MACROS="$(E0_MACROS)"

.PHONY: e0-tree e0-bench e0-synth e0-check-sources e0-mutants e0-same-modules e1-tree e1-bench e1-synth \
	e1-check-sources

e0-tree:
	$(MAKE) enc4-tree $(ENC4_E0_ARGS)

e0-bench:
	$(MAKE) enc4-bench $(ENC4_E0_ARGS)

e0-synth:
	$(MAKE) enc4-synth $(ENC4_E0_ARGS)

e0-check-sources: e0-tree
	signoff run signoff/dtu_enc4_e0.toml --only lock,design,bench --out $(ENC4_SIGNOFF_OUT)/e0-sources

e0-mutants: e0-tree
	signoff run signoff/dtu_enc4_e0.toml --only bench,mutants --out $(ENC4_SIGNOFF_OUT)/e0-mutants

e1-tree:
	$(MAKE) enc4-tree $(ENC4_E1_ARGS)

e1-bench:
	$(MAKE) enc4-bench $(ENC4_E1_ARGS)

e1-synth:
	$(MAKE) enc4-synth $(ENC4_E1_ARGS)

e1-check-sources: e1-tree
	signoff run signoff/dtu_enc4_e1.toml --only lock,design,bench --out $(ENC4_SIGNOFF_OUT)/e1-sources

# Every module that the memory patch leaves is C0's file for file: the copies differ in the patch's files
# alone, and in each of those the modules are compared one by one against the patch's list.
E0_PATCH_MODULES := dfb_ram dfb_writer dtu_lane prefetch_queue table_port table_ram

e0-same-modules: e0-tree c0-tree
	python3 scripts/same_modules.py $(ENC4_C0_HOME)/rtl $(ENC4_E0_HOME)/rtl --prefix $(ENC4_TOP)_ \
		--changed $(E0_PATCH_MODULES)

# E0's layout: C0's flow and scripts on E0's own netlist, with the settings that flow/config.mk gives under
# LAYOUT_REVISION=e0. Each target is C0's, run on E0's folders.
E0_LAYOUT_HOME ?= build/flow_e0
E0_RESULTS = $(E0_LAYOUT_HOME)/results/ihp-sg13g2/$(ENC4_TOP)
E0_FINAL = $(E0_RESULTS)/eco
E0_DFT_HOME ?= build/dft4_e0
E0_VIEWS ?= build/views4_e0
E0_CHECKS_DIR = $(E0_LAYOUT_HOME)/checks
E0_LAYOUT_ARGS = LAYOUT_HOME=$(E0_LAYOUT_HOME) LAYOUT_DESIGN=$(ENC4_TOP) LAYOUT_NETLIST=$(ENC4_E0_HOME)/synth/$(ENC4_TOP).v \
	LAYOUT_FLOW_ARGS=LAYOUT_REVISION=e0
# each memory's least clock offset at the slow corner, judged by the clock report: the tables' as flow/config.mk
# builds it, the DFBs' no later than their registers
E0_MEMORY_OFFSETS = RM_IHPSG13_1P_512x32_c2_bm_bist 0 RM_IHPSG13_1P_1024x64_c2_bm_bist 0.3
E0_OVERRIDES = CLOCK_REPORT_MEMORY_OFFSETS='$(E0_MEMORY_OFFSETS)' C0_LAYOUT_HOME=$(E0_LAYOUT_HOME) C0_SOURCE_HOME=$(ENC4_E0_HOME) \
	C0_DFT_HOME=$(E0_DFT_HOME) C0_VIEWS=$(E0_VIEWS) C0_LAYOUT_ARGS='$(E0_LAYOUT_ARGS)' \
	DFT_MACROS='$(E0_MACROS)' VIEWS_MEMORIES='$(E0_MACROS)' MACRO_CELLS='$(E0_MACROS)'

.PHONY: e0-place e0-layout e0-picture e0-views e0-checks e0-equiv-final e0-floorplan-check

e0-place:
	$(MAKE) c0-place $(E0_OVERRIDES)

e0-layout:
	$(MAKE) c0-layout $(E0_OVERRIDES)

e0-picture:
	$(MAKE) c0-picture $(E0_OVERRIDES)

e0-views:
	$(MAKE) c0-views $(E0_OVERRIDES)

e0-checks:
	$(MAKE) c0-checks $(E0_OVERRIDES)

e0-floorplan-check:
	$(MAKE) c0-floorplan-check $(E0_OVERRIDES)

# E0's final netlist against its own copy
e0-equiv-final:
	$(MAKE) c0-equiv-final $(E0_OVERRIDES) ENC4_C0_HOME=$(ENC4_E0_HOME) C0_EQ_DIR=build/eq4_e0

# E0's fill what-if: each lane's paths from the fill scrambler through the kept cells to the tone output
# register, with the fill enables moved to 1 in memory, on the final layout's extracted parasitics: setup at
# slow (at least 1 ns), hold at fast and at slow (at least 0). A hold miss here could not be mended in metal.
.PHONY: e0-fill-path e0-abstract-check

e0-fill-path:
	mkdir -p $(E0_CHECKS_DIR)
	status=0; for run in slow:setup fast:hold slow:hold; do corner=$${run%:*}; check=$${run#*:}; \
		FILL_DEF=$(E0_FINAL)/6_final.def FILL_SPEF=$(E0_FINAL)/6_final.spef FILL_SDC=constraints/func.sdc \
		FILL_CORNER=$$corner FILL_CHECK=$$check FILL_REPORT=$(E0_CHECKS_DIR)/fill_path_$${corner}_$$check.rpt \
		openroad -exit scripts/fill_path_slack.tcl > $(E0_CHECKS_DIR)/fill_path_$${corner}_$$check.log 2>&1 || status=1; \
		grep -E '^fill path: (lane [0-9]+: worst|fill paths|.*FAIL)' $(E0_CHECKS_DIR)/fill_path_$${corner}_$$check.log \
			|| { echo "fill path: $$corner $$check FAIL, no verdict"; status=1; }; \
	done; exit $$status

# E0's abstract against C0's (and A0's): the same pins on the same sides in the same order
e0-abstract-check:
	status=0; \
	python3 scripts/compare_abstracts.py build/views4/$(ENC4_TOP).lef $(E0_VIEWS)/$(ENC4_TOP).lef || status=1; \
	python3 scripts/compare_abstracts.py $(C0_VIEWS)/$(ENC4_TOP).lef $(E0_VIEWS)/$(ENC4_TOP).lef || status=1; \
	exit $$status

# Revision E1: the tail-fill stage on E0's final layout, as flow variant e1 beside it, after the start check
# against E0's mask record. Each target is C1's, run on E0's and E1's folders. It is held until the tail-fill
# amendment is approved.
E1_VARIANT = e1
E1_RESULTS = $(E0_RESULTS)/$(E1_VARIANT)
E1_SIGNOFF ?= build/signoff/enc4_e1
E1_OVERRIDES = $(E0_OVERRIDES) C1_VARIANT=$(E1_VARIANT) ENC4_C0_HOME=$(ENC4_E0_HOME) ENC4_C1_HOME=$(ENC4_E1_HOME) \
	C1_DFT_HOME=build/dft4_e1 C1_EQ_DIR=build/eq4_e1 C1_VIEWS=build/views4_e1 C1_SIGNOFF=$(E1_SIGNOFF) \
	C1_CROSSTALK=$(E0_CHECKS_DIR)/e1_crosstalk.txt C1_FILL_PATH=e1-fill-path

.PHONY: layout-e1 e1-stage e1-xor e1-equiv e1-views e1-fill-path e1-checks

layout-e1: e1-start
	$(MAKE) e1-stage

e1-stage:
	$(MAKE) c1-stage $(E1_OVERRIDES) $(E0_LAYOUT_ARGS)

# front-end layers of E1's GDS against E0's
e1-xor:
	$(MAKE) c1-xor $(E1_OVERRIDES) C1_XOR_DIR=$(E0_LAYOUT_HOME)/e1_xor

e1-equiv:
	$(MAKE) c1-equiv $(E1_OVERRIDES)

e1-views:
	$(MAKE) c1-views $(E1_OVERRIDES)

# E1's fill paths through the kept cells, on its own layout with its enables live and on its sign-off's
# parasitics (after its sign-off run into E1_SIGNOFF): setup at slow (at least 1 ns), hold at fast and at slow
# (at least 0)
E1_FILL_SPEF_slow = $(E1_SIGNOFF)/parasitics/slow_1p08V_125C.spef
E1_FILL_SPEF_fast = $(E1_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
E1_FILL_DEF ?= $(E1_RESULTS)/6_final.def

e1-fill-path:
	mkdir -p $(E0_CHECKS_DIR)
	status=0; for run in slow:setup fast:hold slow:hold; do corner=$${run%:*}; check=$${run#*:}; \
		case $$corner in slow) spef=$(E1_FILL_SPEF_slow);; fast) spef=$(E1_FILL_SPEF_fast);; esac; \
		FILL_DEF=$(E1_FILL_DEF) FILL_SPEF=$$spef FILL_SDC=constraints/func.sdc FILL_LIVE=1 \
		FILL_CORNER=$$corner FILL_CHECK=$$check FILL_REPORT=$(E0_CHECKS_DIR)/e1_fill_path_$${corner}_$$check.rpt \
		openroad -exit scripts/fill_path_slack.tcl > $(E0_CHECKS_DIR)/e1_fill_path_$${corner}_$$check.log 2>&1 || status=1; \
		grep -E '^fill path: (stage|lane [0-9]+: worst|fill paths|.*FAIL)' $(E0_CHECKS_DIR)/e1_fill_path_$${corner}_$$check.log \
			|| { echo "fill path: $$corner $$check FAIL, no verdict"; status=1; }; \
	done; exit $$status

e1-checks:
	$(MAKE) c1-checks $(E1_OVERRIDES)

# both loops' worst paths in each lane, at placement (placement estimate of the wires) and on the final layout
# with sign-off's slow parasitics (after E0's sign-off run into E0_LOOPS_SIGNOFF)
E0_LOOPS_SIGNOFF ?= build/signoff/enc4_e0
.PHONY: e0-loops

e0-loops:
	$(MAKE) layout-def $(E0_LAYOUT_ARGS)
	status=0; \
	$(MAKE) loops LOOPS_NAME=e0_place LOOPS_DEF=$(E0_LAYOUT_HOME)/placed.def LOOPS_SPEF= || status=1; \
	$(MAKE) loops LOOPS_NAME=e0_final LOOPS_DEF=$(E0_FINAL)/6_final.def \
		LOOPS_SPEF=$(E0_LOOPS_SIGNOFF)/parasitics/slow_1p08V_125C.spef || status=1; \
	exit $$status
