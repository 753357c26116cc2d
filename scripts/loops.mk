# the worst setup and hold path of each one-cycle loop in each lane, at the slow corner of a layout
LOOPS_DESIGN ?= dtu_enc
LOOPS_DEF ?= build/flow/results/ihp-sg13g2/$(LOOPS_DESIGN)/eco/6_final.def
LOOPS_SPEF ?= $(basename $(LOOPS_DEF)).spef
LOOPS_SDC ?= constraints/func.sdc
LOOPS_DIR ?= build/loops
LOOPS_NAME ?= $(LOOPS_DESIGN)_$(basename $(notdir $(LOOPS_DEF)))
LOOPS_THREADS ?= 2

# start and end registers of each loop by their name within a lane, as records 28 and 30 take them
LOOPS_PACKING_FROM ?= u_mapper.pointer u_mapper.window_word u_mapper.window_low u_mapper.window_high \
	u_mapper.low_valid u_mapper.high_valid u_mapper.d_*
LOOPS_PACKING_TO ?= u_mapper.* u_tone_out.*
LOOPS_RS_FROM ?= u_rs.stage u_rs.parity_phase
LOOPS_RS_TO ?= u_rs.stage

.PHONY: loops d0-loops

# An empty LOOPS_SPEF times a placed DEF on wires estimated from the placement.
loops:
	mkdir -p $(LOOPS_DIR)
	LOOPS_DEF=$(LOOPS_DEF) LOOPS_SPEF='$(LOOPS_SPEF)' LOOPS_SDC=$(LOOPS_SDC) LOOPS_REPORT=$(LOOPS_DIR)/$(LOOPS_NAME).txt \
		LOOPS_PACKING_FROM='$(LOOPS_PACKING_FROM)' LOOPS_PACKING_TO='$(LOOPS_PACKING_TO)' \
		LOOPS_RS_FROM='$(LOOPS_RS_FROM)' LOOPS_RS_TO='$(LOOPS_RS_TO)' \
		openroad -no_init -threads $(LOOPS_THREADS) -exit scripts/loop_paths.tcl > $(LOOPS_DIR)/$(LOOPS_NAME).log 2>&1; \
		status=$$?; grep -E '^loops: ' $(LOOPS_DIR)/$(LOOPS_NAME).log || status=1; \
		grep -qE '^loops: (listed|FAIL)' $(LOOPS_DIR)/$(LOOPS_NAME).log || { echo "loops: FAIL, no verdict"; status=1; }; \
		exit $$status

# D0 at placement, on the router's DEF of the placed database, and on the final layout with sign-off's parasitics
# of the slow corner. Sign-off scales their capacitance by 1.12 at slow and the flow's own parasitics are not scaled,
# so the flow's (D0_LOOPS_SPEF=$(D0_FINAL)/6_final.spef) read 0.13 to 0.29 ns more setup slack on these loops.
D0_LOOPS_SIGNOFF ?= build/signoff/dtu_enc4_d0
D0_LOOPS_SPEF ?= $(D0_LOOPS_SIGNOFF)/parasitics/slow_1p08V_125C.spef

d0-loops:
	$(MAKE) layout-def $(D0_LAYOUT_ARGS)
	status=0; \
	$(MAKE) loops LOOPS_NAME=d0_place LOOPS_DEF=$(D0_LAYOUT_HOME)/placed.def LOOPS_SPEF= \
		LOOPS_SDC=constraints/func_d0.sdc || status=1; \
	$(MAKE) loops LOOPS_NAME=d0_final LOOPS_DEF=$(D0_FINAL)/6_final.def LOOPS_SPEF=$(D0_LOOPS_SPEF) \
		LOOPS_SDC=constraints/func_d0.sdc || status=1; \
	exit $$status
