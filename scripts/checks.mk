# the project's own checks on a final layout and its sign-off run
CHECKS_DESIGN ?= dtu_enc
CHECKS_RESULTS ?= build/flow/results/ihp-sg13g2/$(CHECKS_DESIGN)/eco
CHECKS_DEF ?= $(CHECKS_RESULTS)/6_final.def
CHECKS_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
CHECKS_NETLIST ?= build/synth/$(CHECKS_DESIGN).v
CHECKS_SHIFT_SDC ?= constraints/shift.sdc
CHECKS_SIGNOFF ?= build/signoff/full
CHECKS_DIR ?= build/own_checks/$(CHECKS_DESIGN)/$(notdir $(CHECKS_RESULTS))
CHECKS_THREADS ?= 2

.PHONY: scan-enable-timing clock-slack cell-growth

# The checks name their inputs without making them, so that a check never rebuilds a layout or a netlist.

# scan_en against the shift clocks at every scan flop and clock gate, one session a corner
scan-enable-timing:
	mkdir -p $(CHECKS_DIR)
	status=0; for corner in slow fast; do \
		SCAN_DESIGN=$(CHECKS_DESIGN) SCAN_DEF=$(CHECKS_DEF) SCAN_SPEF=$(CHECKS_SPEF) SCAN_SDC=$(CHECKS_SHIFT_SDC) \
		SCAN_CORNER=$$corner SCAN_REPORT=$(CHECKS_DIR)/scan_enable_$$corner.rpt \
		openroad -no_init -threads $(CHECKS_THREADS) -exit scripts/scan_enable_timing.tcl \
		> $(CHECKS_DIR)/scan_enable_$$corner.log 2>&1 || status=1; \
		grep -E '^scan enable:' $(CHECKS_DIR)/scan_enable_$$corner.log || status=1; \
	done; exit $$status

# worst slack of every path group, mode and corner of a sign-off run
clock-slack:
	python3 scripts/clock_slack.py $(CHECKS_SIGNOFF)

# cells that the layout added to the synthesized netlist, by kind
cell-growth:
	python3 scripts/cell_growth.py $(CHECKS_DEF) $(CHECKS_NETLIST)

# depth, slew and recovery or removal slack of the reset and scan_en trees by lane, one session a corner
CHECKS_FUNC_SDC ?= constraints/func.sdc

.PHONY: reset-tree-report

reset-tree-report:
	mkdir -p $(CHECKS_DIR)
	status=0; for corner in slow fast; do \
		RESET_TREE_DEF=$(CHECKS_DEF) RESET_TREE_SPEF=$(CHECKS_SPEF) RESET_TREE_SDC=$(CHECKS_FUNC_SDC) \
		RESET_TREE_CORNER=$$corner RESET_TREE_REPORT=$(CHECKS_DIR)/reset_tree_$$corner.rpt \
		openroad -no_init -threads $(CHECKS_THREADS) -exit scripts/reset_tree_report.tcl \
		> $(CHECKS_DIR)/reset_tree_$$corner.log 2>&1 || status=1; \
		grep -E '^reset tree:' $(CHECKS_DIR)/reset_tree_$$corner.log || status=1; \
		grep -q "^reset tree: $$corner PASS" $(CHECKS_DIR)/reset_tree_$$corner.log || status=1; \
	done; exit $$status

# sign-off's per-instance power of one run, by kind of cell and by unit and lane
.PHONY: power-breakdown

power-breakdown:
	python3 scripts/power_breakdown.py $(CHECKS_SIGNOFF)
