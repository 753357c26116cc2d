# testbench runs of dtu_enc: Verilator as sign-off builds it, and Poppy in four states

SIM_DIR := build/tb
BENCH_TOP := dtu_enc_tb
BENCH_RUNS := workload frame_two idle_link early_status end_strobe partial_word backpressure leftover swap ahb race resets corners golden
BENCH_SEED := 1
CORE_PERIOD_NS := 8.695

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES := tb/dtu_model_pkg.sv tb/ahb_master.sv tb/dtu_enc_tb.sv

# kit models: FUNCTIONAL selects the SRAMs' behavioral core without timing checks
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
# the design's memories (a revision on other macros names its own)
SRAM_MODELS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
KIT_MODELS := \
	$(foreach macro,$(SRAM_MODELS),$(SRAM_MODEL_DIR)/$(macro).v) \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CELL_MODEL_DIR)/sg13g2_stdcell.v \
	$(CELL_MODEL_DIR)/sg13g2_udp.v

VERILATOR_DIR := $(SIM_DIR)/verilator
VERILATOR_BIN := $(VERILATOR_DIR)/V$(BENCH_TOP)
POPPY_DIR := $(SIM_DIR)/poppy
LOG_DIR := $(SIM_DIR)/logs

.PHONY: bench bench-verilator bench-poppy bench-random-start bench-clean

bench: bench-verilator bench-poppy

$(VERILATOR_BIN): $(RTL_FILES) $(TB_FILES)
	mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
		--top-module $(BENCH_TOP) -Mdir $(VERILATOR_DIR) -j 8 --output-split 4000 \
		$(TB_FILES) $(RTL_FILES) $(KIT_MODELS) > $(VERILATOR_DIR)/build.log 2>&1 \
		|| (tail -30 $(VERILATOR_DIR)/build.log; exit 1)

# every run must end on BENCH PASS; a missing line is a failure
bench-verilator: $(VERILATOR_BIN)
	mkdir -p $(LOG_DIR)
	@status=0; for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(VERILATOR_BIN) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(CORE_PERIOD_NS) \
			> $(LOG_DIR)/verilator_$$run.log 2>&1; \
		end=$$(date +%s.%N); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(LOG_DIR)/verilator_$$run.log | tail -1); \
		printf '%-14s %-28s %6.2f s\n' $$run "$${verdict:-no verdict}" $$(echo "$$end - $$start" | bc); \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

bench-poppy:
	mkdir -p $(POPPY_DIR) $(LOG_DIR)
	@status=0; for run in $(BENCH_RUNS); do \
		poppy sim -DFUNCTIONAL --top $(BENCH_TOP) --cache $(POPPY_DIR) --seed $(BENCH_SEED) \
			$(TB_FILES) $(RTL_FILES)\
			$(KIT_MODELS) -nospecify +test=$$run +seed=$(BENCH_SEED) +period_ns=$(CORE_PERIOD_NS) \
			> $(LOG_DIR)/poppy_$$run.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(LOG_DIR)/poppy_$$run.log | tail -1); \
		printf '%-14s %s\n' $$run "$${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# the reset run from a random state of every register in the design
bench-random-start:
	mkdir -p $(POPPY_DIR) $(LOG_DIR)
	poppy sim -DFUNCTIONAL --top $(BENCH_TOP) --cache $(POPPY_DIR) --seed $(BENCH_SEED) \
		--two-state=random:$(BENCH_SEED) --two-state-module dtu_enc \
		$(TB_FILES) $(RTL_FILES) $(KIT_MODELS) -nospecify \
		+test=resets +seed=$(BENCH_SEED) +period_ns=$(CORE_PERIOD_NS) > $(LOG_DIR)/poppy_random_start.log 2>&1; \
	grep -qx 'BENCH PASS' $(LOG_DIR)/poppy_random_start.log

bench-clean:
	rm -rf $(SIM_DIR)
