# power of a layout database of any stage on the workload's activity at the typical corner: Poppy runs the
# workload on an RTL copy and dumps it, and laypnr reports the layout's power with that dump
POWER_HOME ?= $(ENC4_A2_HOME)
POWER_DIR ?= build/power
POWER_ODB ?=
POWER_SPEF ?=
POWER_SDC ?= constraints/func.sdc
POWER_NAME ?= $(notdir $(POWER_HOME))_$(basename $(notdir $(POWER_ODB)))
POWER_TEST := workload
POWER_SEED := 1
POWER_THREADS ?= 4
# A2's dump annotates all but 3 of its 5,688 register outputs, and one that does not fit the layout almost
# none, so a short fall means renamed registers or a dump of other RTL.
POWER_MIN_REGISTERS ?= 99
POWER_PNR = /usr/local/bin/laypnr
POWER_VCD = $(POWER_DIR)/$(notdir $(POWER_HOME)).vcd

.PHONY: power-activity power-report

power-activity: $(POWER_VCD)

# The bench opens its cases relative to the copy, so Poppy runs there. The dump of the whole run takes
# about 0.7 GB, and only its flat copy is kept.
$(POWER_VCD): $(POWER_HOME)/design.json $(wildcard $(POWER_HOME)/rtl/*.sv $(POWER_HOME)/tb/*.sv) scripts/flat_vcd.py
	mkdir -p $(POWER_DIR)/sim
	files=$$(python3 eco/design_paths.py list $(POWER_HOME)/design.json files) && cd $(POWER_HOME) && \
	poppy sim -DFUNCTIONAL --top $(BENCH_TOP) --cache $(abspath $(POWER_DIR))/sim \
		--seed $(POWER_SEED) --threads $(POWER_THREADS) $(TB_FILES) $$files \
		$(KIT_MODELS) -nospecify +test=$(POWER_TEST) +seed=$(POWER_SEED) +period_ns=$(CORE_PERIOD_NS) \
		-vcd $(abspath $@).full > $(abspath $@).log 2>&1 \
		|| { tail -n 20 $(abspath $@).log; rm -f $(abspath $@).full; exit 1; }
	grep -E '^FIGURE' $@.log
	grep -qx 'BENCH PASS' $@.log || { echo "power: FAIL, the $(POWER_TEST) run did not pass, log $@.log"; rm -f $@.full; exit 1; }
	python3 scripts/flat_vcd.py $@.full $@ --scope $(BENCH_TOP).dut || { rm -f $@.full $@; exit 1; }
	rm -f $@.full

# make power-report POWER_ODB=build/flow4/results/ihp-sg13g2/dtu_enc4/base/3_place.odb
power-report: $(POWER_VCD)
	@test -n "$(POWER_ODB)" || { echo "power: FAIL, POWER_ODB names no layout database"; exit 1; }
	POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_VCD=$(POWER_VCD) POWER_SDC=$(POWER_SDC) \
		POWER_SCOPE=$(BENCH_TOP)/dut POWER_MIN_REGISTERS=$(POWER_MIN_REGISTERS) \
		POWER_REPORT=$(POWER_DIR)/$(POWER_NAME).rpt POWER_INSTANCES=$(POWER_DIR)/$(POWER_NAME).instances.tsv \
		$(POWER_PNR) -threads $(POWER_THREADS) -exit scripts/power_report.tcl > $(POWER_DIR)/$(POWER_NAME).log 2>&1; \
	status=$$?; \
	grep -E '^power: ' $(POWER_DIR)/$(POWER_NAME).log || tail -n 20 $(POWER_DIR)/$(POWER_NAME).log; \
	grep -q '^power: PASS' $(POWER_DIR)/$(POWER_NAME).log && [ $$status -eq 0 ]
