# kit views at the slow corner, standard cells first
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_CELLS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
STDCELL_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS := $(foreach macro,$(MACRO_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# sources, in the order of design.json
LANES ?=
SYNTH_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# synthesis
SYNTH_DIR := build/synth
# constraints that synthesis times to: the functional mode, or a speed grade's
SYNTH_SDC ?= constraints/func.sdc
SYNTH_TOP ?= dtu_enc
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: synth equiv

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/$(SYNTH_TOP).kinds.txt

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) design.json $(SYNTH_SOURCES)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $@
	LANES=$(LANES) SYNTH_TOP=$(SYNTH_TOP) SYNTH_SDC=$(SYNTH_SDC) MACRO_CELLS="$(MACRO_CELLS)" gatesyn --run-record $(SYNTH_DIR)/$(SYNTH_TOP).run.json tools/synth.tcl \
		$(SYNTH_DIR) $(SYNTH_SOURCES) > $(SYNTH_DIR)/$(SYNTH_TOP).log 2>&1 || { tail -n 20 $(SYNTH_DIR)/$(SYNTH_TOP).log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/$(SYNTH_TOP).log

$(SYNTH_DIR)/$(SYNTH_TOP).kinds.txt: $(SYNTH_NETLIST) tools/cell_kinds.awk
	gatesyn counts --lib $(STDCELL_SLOW_LIB) $(foreach lib,$(MACRO_SLOW_LIBS),--macro-lib $(lib)) --top $(SYNTH_TOP) \
		-o $(SYNTH_DIR)/$(SYNTH_TOP).counts.txt $< 2> $(SYNTH_DIR)/$(SYNTH_TOP).counts.log
	awk -f tools/cell_kinds.awk $(SYNTH_DIR)/$(SYNTH_TOP).counts.txt > $@
	cat $@

# equivalence of a netlist with the RTL
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the real folder
# with its inputs in in/. The scan outputs are taken off both designs, as scan is compared in functional mode.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= build/eq
EQ_THREADS ?= 8

equiv: $(EQ_NETLIST) tools/eqcheck.yaml tools/drop_ports.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) --threads $(EQ_THREADS) --lib $(STDCELL_SLOW_LIB) $(foreach lib,$(MACRO_SLOW_LIBS),--lib $(lib)) $(if $(LANES),-G LANES=$(LANES)) \
		--remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(SYNTH_SOURCES) \
		2> $(EQ_DIR)/ref.log || { cat $(EQ_DIR)/ref.log; exit 1; }
	grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings || true
	python3 tools/drop_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v $(SYNTH_TOP) scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	libraries="$$(printf "'%s', " $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS))"; \
		sed -e "s|@LIBERTY@|$${libraries%, }|" -e "s|@TOP@|$(SYNTH_TOP)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
		tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	folder="$$(realpath $(EQ_DIR))"; cd "$$folder" || exit 1; \
		eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -E 'Verdict|ERROR' eqcheck.out; echo "equivalence check exit $$status"; exit $$status
