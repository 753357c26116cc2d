SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include tools/layout.mk
include tools/crosstalk.mk
include tools/b1.mk
include tools/dft.mk
include tools/views.mk
include model/model.mk
include eco/eco.mk
include eco/enc4.mk
include eco/reset_order.mk
include eco/reset_order_sweep.mk
include eco/tail_fill_last.mk
include eco/power.mk
include eco/power_layout.mk
include eco/power_c1.mk
include eco/spare_trial.mk
include eco/speed.mk
include eco/speed_layout.mk
include eco/speed_d1.mk
include eco/memories.mk
include tools/e0_tests.mk
include scripts/checks.mk
include scripts/loops.mk
include tools/masks.mk
include tools/mutant_proofs.mk
include tools/power.mk
include tools/power_equiv.mk
include tools/fill_sim.mk

SIGNOFF_CONFIG := signoff/dtu_enc.toml
FINAL_DEF := $(LAYOUT_ECO_RESULTS)/6_final.def
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACRO_CELLS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

.PHONY: help check-sources equiv-placed scan-check scan-check-final floorplan-check-final early ci signoff signoff-run

help:
	@echo "make model          reference model checks"
	@echo "make bench          every testbench run on the RTL"
	@echo "make synth          synthesis into build/synth"
	@echo "make layout-place   floorplan, grid, scan, spares and global placement"
	@echo "make layout-final   clock tree, routing, fill and GDS"
	@echo "make views          hand-off views in build/views"
	@echo "make ci             what CI runs on every landing"
	@echo "make layout-b1-swap B1's first stage, the swap-late flag on the final base layout, on which B2 is made"
	@echo "make layout-b2      revision B2: the reset-order fix on B1 stage 1, after the start check"
	@echo "make b2-bench       testbench on the B2 copy"
	@echo "make b2-equiv       the B2 stage netlist against the B2 copy"
	@echo "make layout-b3      revision B3, held: the tail fill on B2, after the start check"
	@echo "make enc4-layout    the four-lane derivative A0 (after make enc4-synth)"
	@echo "make c0-layout      the derivative's power-recovery mask set C0 on its own netlist (after make c0-synth)"
	@echo "make layout-c1      revision C1, held: the tail fill on C0, after the start check"
	@echo "make d0-layout      the derivative's speed grade D0 at 140 MHz on its own netlist (after make d0-synth)"
	@echo "make d0-checks      D0's own checks; d0-fill-path its fill what-if, d0-equiv-c0 its copy against C0's"
	@echo "make layout-d1      revision D1, held: the tail fill on D0, after the start check"
	@echo "make e0-layout      the lower-cost mask set E0 on single-port memories (after make e0-synth)"
	@echo "make layout-e1      revision E1, held: the tail fill on E0, after the start check"
	@echo "make signoff        everything from a clean build to GDS and views of every revision, then sign-off and the own checks,"
	@echo "                    in four streams side by side (logs in build/release)"
	@echo "B1's second stage, A1 to A3 and C0's spare-flop trial keep their targets, which run at commit 372bf73."

# sign-off of the sources: lock, design description, testbench and mutants
check-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/sources

# the last netlist of the placement flow against the RTL
equiv-placed:
	$(MAKE) dft-netlist DFT_STAGE=place
	$(MAKE) equiv EQ_NETLIST=$(DFT_HOME)/place.v EQ_DIR=build/eq/placed

scan-check: $(LAYOUT_HOME)/placed.def
	SCAN_CHECK_DEF=$< SCAN_CHECK_LEFS="$(KIT_LEFS)" openroad -exit scripts/check_scan.tcl

scan-check-final:
	SCAN_CHECK_DEF=$(FINAL_DEF) SCAN_CHECK_LEFS="$(KIT_LEFS)" openroad -exit scripts/check_scan.tcl

floorplan-check-final:
	$(MAKE) layout-check LAYOUT_CHECK_DEF=$(FINAL_DEF)

# constraints and placement rules on the placed layout
early: $(LAYOUT_HOME)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

ci:
	scripts/ci.sh

# A release build starts empty, so every stage is redone from the committed files. scripts/signoff.sh runs
# four streams side by side, each with its layouts at 8 threads as their records were built: the base with
# revision B1's first metal-only stage, B2's fix on it and B3's tail fill on B2; the derivative's mask set C0 from
# its own copy with C1's tail fill on it, then the four-lane derivative A0, whose abstract the later mask sets keep;
# the speed grade D0 with D1's tail fill on it; and E0 on single-port memories with E1's tail fill on it. Each stream
# builds, then signs off and runs its own checks; the checks that read another stream's results run once all have
# ended. The metal stages stop where their rebuilt start differs from its record, and the run goes on so that the
# sign-off judges the rest. B1's second stage, A1 to A3 and C0's spare-flop trial are not built.
RELEASE_FOLDERS = build/synth build/flow build/eq build/dft build/dft_b1_swap build/dft_b1_fill build/dft_b2 build/views \
	build/b1 build/signoff/full build/signoff/b1_swap build/signoff/b1 build/signoff/b2 \
	build/enc4 build/flow4 build/eq4 build/dft4 build/views4 build/signoff/enc4 build/own_checks \
	build/enc4_a1 build/dft4_a1 build/eq4_a1 build/views4_a1 build/signoff/enc4_a1 \
	build/enc4_a2 build/dft4_a2 build/eq4_a2 build/eq4_a2_unpatched build/eq4_a2_unpatched.log build/views4_a2 \
	build/signoff/enc4_a2 build/dft_b3 build/signoff/b3 \
	build/enc4_a3 build/dft4_a3 build/eq4_a3 build/eq4_a3_a2 build/eq4_a3_a2.log build/views4_a3 build/signoff/enc4_a3 \
	build/enc4_c0 build/flow_c0 build/dft4_c0 build/eq4_c0 build/eq4_c0_a2 build/views4_c0 build/c0_trial \
	build/signoff/enc4_c0 build/enc4_c1 build/dft4_c1 build/eq4_c1 build/eq4_c1_c0 build/eq4_c1_c0.log build/views4_c1 \
	build/signoff/enc4_c1 build/enc4_d0 build/flow_d0 build/dft4_d0 build/eq4_d0 build/eq4_d0_c0 build/eq4_d0_c0_registers \
	build/views4_d0 build/signoff/enc4_d0 build/enc4_d1 build/dft4_d1 build/eq4_d1 build/eq4_d1_c0 build/eq4_d1_c0.log \
	build/views4_d1 build/signoff/enc4_d1 build/enc4_e0 build/flow_e0 build/dft4_e0 build/eq4_e0 build/views4_e0 \
	build/signoff/enc4_e0 build/enc4_e1 build/dft4_e1 build/eq4_e1 build/views4_e1 build/signoff/enc4_e1 build/e0_tests \
	build/release

.PHONY: signoff release-build-base release-build-enc4 release-build-c release-build-d release-build-e

signoff:
	rm -rf $(RELEASE_FOLDERS)
	mkdir -p build/signoff build/release
	scripts/signoff.sh

release-build-base:
	$(MAKE) synth
	$(MAKE) layout-final layout-final-picture layout-eco LAYOUT_CORES=8
	$(MAKE) layout-b1-swap LAYOUT_CORES=8
	-$(MAKE) layout-b2 LAYOUT_CORES=8
	-$(MAKE) layout-b3 LAYOUT_CORES=8
	$(MAKE) b1-synth-swap b2-synth b3-synth
	$(MAKE) views
	-$(MAKE) b2-views
	-$(MAKE) b3-views

release-build-enc4:
	$(MAKE) enc4-synth
	$(MAKE) enc4-layout LAYOUT_CORES=8
	$(MAKE) enc4-views

release-build-c:
	$(MAKE) c0-synth
	$(MAKE) c0-layout LAYOUT_CORES=8
	$(MAKE) c0-views
	$(MAKE) c1-synth
	-$(MAKE) layout-c1 LAYOUT_CORES=8
	-$(MAKE) c1-views

release-build-d:
	$(MAKE) d0-synth
	$(MAKE) d0-layout LAYOUT_CORES=8
	$(MAKE) d0-views
	$(MAKE) d1-synth
	-$(MAKE) layout-d1 LAYOUT_CORES=8
	-$(MAKE) d1-views

release-build-e:
	$(MAKE) e0-synth
	$(MAKE) e0-layout LAYOUT_CORES=8
	$(MAKE) e0-views
	$(MAKE) e1-synth
	-$(MAKE) layout-e1 LAYOUT_CORES=8
	-$(MAKE) e1-views

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full

# The README's pictures, generated from the pictures of the layouts after the ECO stage, without
# the picture's dates so that an equal layout gives an equal file.
.PHONY: pictures

pictures: runs/layout.png runs/layout_dtu_enc4.png runs/layout_dtu_enc4_c0.png runs/layout_dtu_enc4_d0.png \
	runs/layout_dtu_enc4_e0.png

runs/layout.png: $(LAYOUT_HOME)/eco.png
	convert $< -resize 360x557 -strip $@

runs/layout_dtu_enc4.png: enc4-picture
	convert build/flow4/eco.png -resize 400x640 -strip $@

runs/layout_dtu_enc4_c0.png: c0-picture
	convert $(C0_LAYOUT_HOME)/eco.png -resize 400x640 -strip $@

runs/layout_dtu_enc4_d0.png: d0-picture
	convert $(D0_LAYOUT_HOME)/eco.png -resize 400x640 -strip $@

runs/layout_dtu_enc4_e0.png: e0-picture
	convert $(E0_LAYOUT_HOME)/eco.png -resize 400x640 -strip $@
