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
