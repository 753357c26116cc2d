# Simulations in poppy and the clock report, on netlists and layouts that laypnr writes.
DFT_HOME ?= build/dft
DFT_RESULTS ?= $(if $(LAYOUT_RESULTS),$(LAYOUT_RESULTS),build/flow/results/ihp-sg13g2/dtu_enc/base)
DFT_PNR ?= /usr/local/bin/laypnr
DFT_THREADS ?= 4
DFT_SEED ?= 1
DFT_SEEDS ?= 1 2 3

# the placed netlist, or the routed one with DFT_STAGE=final
DFT_STAGE ?= place
DFT_NETLIST ?= $(DFT_HOME)/$(DFT_STAGE).v
DFT_CHAINS ?= $(DFT_NETLIST:.v=.chains)

# kit views
DFT_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
DFT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
DFT_MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
DFT_LEFS = $(DFT_PLATFORM)/lef/sg13g2_tech.lef $(DFT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(DFT_MACROS),$(DFT_KIT)/sg13g2_sram/lef/$(macro).lef)
DFT_MODELS = $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(DFT_MACROS),$(DFT_KIT)/sg13g2_sram/verilog/$(macro).v)
DFT_SLOW_LIBS = $(DFT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(DFT_MACROS),$(DFT_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
DFT_FAST_LIBS = $(DFT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(DFT_MACROS),$(DFT_KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
DFT_DESIGN ?= design.json
DFT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DFT_DESIGN)"))["files"]))')
DFT_TOP ?= dtu_enc
DFT_TESTS ?= tests

.PHONY: dft-netlist scan-chains scan-sim four-state four-state-netlist four-state-rtl clock-report

# netlists and layouts
$(DFT_HOME)/place.v: $(DFT_RESULTS)/3_place.odb
$(DFT_HOME)/final.v: $(DFT_RESULTS)/6_final.odb
$(DFT_HOME)/place.v $(DFT_HOME)/final.v: scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$(filter %.odb,$^) NETLIST_VERILOG=$@ $(DFT_PNR) -threads $(DFT_THREADS) -exit scripts/write_netlist.tcl > $@.log 2>&1 \
		|| { cat $@.log; exit 1; }

$(DFT_HOME)/cts.def: $(DFT_RESULTS)/4_cts.odb
$(DFT_HOME)/final.def: $(DFT_RESULTS)/6_final.odb
$(DFT_HOME)/cts.def $(DFT_HOME)/final.def: flow/write_def.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$(filter %.odb,$^) LAYOUT_DEF=$@ $(DFT_PNR) -exit flow/write_def.tcl > $@.log 2>&1 \
		|| { cat $@.log; exit 1; }

dft-netlist: $(DFT_NETLIST)

# chains traced in the netlist
$(DFT_HOME)/%.chains: $(DFT_HOME)/%.v scripts/scan_chains.tcl
	SCAN_CHAINS_LEFS="$(DFT_LEFS)" SCAN_CHAINS_TOP=$(DFT_TOP) SCAN_CHAINS_NETLIST=$< SCAN_CHAINS_REPORT=$@.partial \
		openroad -exit -threads 1 scripts/scan_chains.tcl > $@.log 2>&1; status=$$?; \
		grep '^scan_chains:' $@.log; \
		[ $$status -eq 0 ] && grep -q '^scan_chains: PASS' $@.log && mv $@.partial $@

scan-chains: $(DFT_CHAINS)

# simulator sources
$(DFT_HOME)/models.f: tools/dft.mk
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL -nospecify $(DFT_MODELS) > $@

$(DFT_HOME)/rtl.f: $(DFT_DESIGN) tools/dft.mk
	mkdir -p $(@D)
	printf '%s\n' $(DFT_RTL) > $@

# shift through every chain, lengths against the traced ones
scan-sim: $(DFT_NETLIST) $(DFT_CHAINS) $(DFT_HOME)/models.f $(DFT_TESTS)/scan_shift_tb.sv
	tools/poppy_run.sh $(DFT_NETLIST:.v=.scan.log) "scan shift" -f $(DFT_HOME)/models.f $(DFT_NETLIST) \
		$(DFT_TESTS)/scan_shift_tb.sv --top scan_shift_tb --seed $(DFT_SEED) --threads $(DFT_THREADS) +chains=$(DFT_CHAINS)

# both resets at their minimum length from an unknown start, on the netlist and the RTL
four-state: four-state-netlist four-state-rtl

four-state-netlist: $(DFT_NETLIST) $(DFT_HOME)/models.f $(DFT_TESTS)/reset_state_tb.sv
	status=0; for seed in $(DFT_SEEDS); do \
		tools/poppy_run.sh $(DFT_NETLIST:.v=.reset_$$seed.log) "reset state" -f $(DFT_HOME)/models.f $(DFT_NETLIST) \
			$(DFT_TESTS)/reset_state_tb.sv --top reset_state_tb --seed $$seed --threads $(DFT_THREADS) || status=1; \
	done; exit $$status

four-state-rtl: $(DFT_HOME)/models.f $(DFT_HOME)/rtl.f $(DFT_RTL) $(DFT_TESTS)/reset_state_tb.sv
	status=0; for seed in $(DFT_SEEDS); do \
		tools/poppy_run.sh $(DFT_HOME)/rtl.reset_$$seed.log "reset state" -f $(DFT_HOME)/models.f -f $(DFT_HOME)/rtl.f \
			$(DFT_TESTS)/reset_state_tb.sv --top reset_state_tb --seed $$seed --threads $(DFT_THREADS) || status=1; \
	done; exit $$status

# insertion delay and skew at port registers and memories, one session a corner
# The tree's database by default; DFT_CLOCK_STAGE=final reads the routed layout with
# the flow's extracted parasitics.
DFT_CLOCK_STAGE ?= cts
DFT_CLOCK_DEF ?= $(DFT_HOME)/$(DFT_CLOCK_STAGE).def
DFT_CLOCK_SPEF ?= $(if $(filter final,$(DFT_CLOCK_STAGE)),$(DFT_RESULTS)/6_final.spef)
DFT_CLOCK_SDC ?= constraints/func.sdc

clock_report = CLOCK_REPORT_CORNER=$(1) CLOCK_REPORT_LIBS="$(2)" CLOCK_REPORT_LEFS="$(DFT_LEFS)" \
	CLOCK_REPORT_DEF=$(DFT_CLOCK_DEF) CLOCK_REPORT_SPEF=$(DFT_CLOCK_SPEF) CLOCK_REPORT_SDC=$(DFT_CLOCK_SDC) \
	CLOCK_REPORT_RC=$(DFT_PLATFORM)/setRC.tcl openroad -exit -threads $(DFT_THREADS) scripts/clock_report.tcl \
	> $(DFT_CLOCK_DEF:.def=.clock_$(1).log) 2>&1; \
	[ $$? -eq 0 ] && grep -q '^clock_report: $(1) PASS' $(DFT_CLOCK_DEF:.def=.clock_$(1).log) || status=1; \
	grep '^clock_report:' $(DFT_CLOCK_DEF:.def=.clock_$(1).log) || echo "clock_report: $(1) FAIL, no report"

clock-report: $(DFT_CLOCK_DEF) $(DFT_CLOCK_SPEF) scripts/clock_report.tcl
	status=0; $(call clock_report,slow,$(DFT_SLOW_LIBS)); $(call clock_report,fast,$(DFT_FAST_LIBS)); exit $$status
