# The respin's two stages are flow variants of their own, the swap-late flag on the ECO
# layout and the tail fill on the first stage's. Neither rebuilds the layout it starts from.
# A stage's results lie beside the layout's own, under the design that LAYOUT_DESIGN names.
stage_results = $(LAYOUT_HOME)/results/ihp-sg13g2/$(LAYOUT_DESIGN)/$(1)
B1_SWAP_VARIANT = b1_swap
B1_FILL_VARIANT = b1_fill
B1_SWAP_RESULTS = $(call stage_results,$(B1_SWAP_VARIANT))
B1_FILL_RESULTS = $(call stage_results,$(B1_FILL_VARIANT))
B1_XOR_DIR = $(LAYOUT_HOME)/b1_xor
B1_XOR_THREADS ?= $(LAYOUT_CORES)
PYTHON_EXE ?= python3

.PHONY: layout-b1-swap layout-b1-fill layout-b1 b1-xor b1-xor-swap b1-xor-fill

# stage run: variant, script, log stem, start folder
define b1_stage
	test -f $(4)/6_final.odb -a -f $(4)/6_final.spef -a -f $(4)/6_final.sdc || \
		{ echo "b1: no start layout in $(4)"; exit 1; }
	ECO_SOURCE_DIR=$(abspath $(4)) $(LAYOUT_MAKE) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/$(2) \
		RUN_LOG_NAME_STEM=$(3) run
	$(LAYOUT_MAKE) FLOW_VARIANT=$(1) do-6_report do-gds
	python3 scripts/gds_dates.py $(call stage_results,$(1))/6_final.gds
	cp $(call stage_results,$(1))/6_1_fill.sdc $(call stage_results,$(1))/6_final.sdc
	LAYOUT_ODB=$(call stage_results,$(1))/6_final.odb \
		LAYOUT_DEF=$(call stage_results,$(1))/6_final.def $(LAYOUT_PNR) -exit flow/write_def.tcl
endef

layout-b1-swap:
	$(call b1_stage,$(B1_SWAP_VARIANT),flow/eco_swap_late.tcl,6_0_swap_late,$(LAYOUT_ECO_RESULTS))

layout-b1-fill:
	$(call b1_stage,$(B1_FILL_VARIANT),flow/eco_tail_fill.tcl,6_0_tail_fill,$(B1_SWAP_RESULTS))

layout-b1:
	$(MAKE) layout-b1-swap
	$(MAKE) layout-b1-fill

# front-end layers of each stage's GDS against the base's
b1-xor-swap:
	mkdir -p $(B1_XOR_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/xor_layers.py --threads $(B1_XOR_THREADS) \
		$(LAYOUT_ECO_RESULTS)/6_final.gds $(B1_SWAP_RESULTS)/6_final.gds | tee $(B1_XOR_DIR)/swap.txt

b1-xor-fill:
	mkdir -p $(B1_XOR_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/xor_layers.py --threads $(B1_XOR_THREADS) \
		$(LAYOUT_ECO_RESULTS)/6_final.gds $(B1_FILL_RESULTS)/6_final.gds | tee $(B1_XOR_DIR)/fill.txt

b1-xor: b1-xor-swap b1-xor-fill
