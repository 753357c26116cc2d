# The locked fill run on final netlists: the tail-fill stage's netlist must pass it and its mask set's netlist
# must fail it. Each netlist is written by laypnr from the layout's 6_final.odb, as for scan-sim and four-state, and
# run by tools/fill_sim.sh in poppy with the fill copy's bench and its fill run's plusargs.
FILL_SIM_HOME ?= build/fill_sim
FILL_SIM_THREADS ?= 3

# fill copy, stage results, mask set results, work folder, label
# The netlists are removed first, because a netlist left from other results can be newer than these.
define fill_sim
	status=0; \
	for side in stage:pass:$(2) mask:fail:$(3); do \
		name=$${side%%:*}; expect=$${side#*:}; results=$${expect#*:}; expect=$${expect%%:*}; \
		rm -f $(4)/$$name/final.v; \
		if [ -f $$results/6_final.odb ]; then \
			$(MAKE) -s dft-netlist DFT_STAGE=final DFT_HOME=$(4)/$$name DFT_RESULTS=$$results DFT_THREADS=$(FILL_SIM_THREADS) \
				|| echo "$(5) $$name: no netlist written from $$results/6_final.odb"; \
		else echo "$(5) $$name: no layout $$results/6_final.odb"; fi; \
		FILL_SIM_THREADS=$(FILL_SIM_THREADS) tools/fill_sim.sh "$(5) $$name" $$expect $(4)/$$name/final.v \
			$(1)/design.json $(4)/$$name/fill.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "$(5): PASS"; else echo "$(5): FAIL"; fi; exit $$status
endef

.PHONY: c1-fill-sim d1-fill-sim e1-fill-sim

# C1 on C0, with the copies of make c1-tree
C1_FILL_SIM_STAGE ?= $(C1_RESULTS)
C1_FILL_SIM_MASKS ?= $(C0_FINAL)

c1-fill-sim:
	$(call fill_sim,$(ENC4_C1_HOME),$(C1_FILL_SIM_STAGE),$(C1_FILL_SIM_MASKS),$(FILL_SIM_HOME)/c1,c1-fill-sim)

# D1 on D0, whose copy's fill run sets the core clock to 7.142 ns
D1_FILL_SIM_STAGE ?= $(D1_RESULTS)
D1_FILL_SIM_MASKS ?= $(D0_FINAL)

d1-fill-sim:
	$(call fill_sim,$(ENC4_D1_HOME),$(D1_FILL_SIM_STAGE),$(D1_FILL_SIM_MASKS),$(FILL_SIM_HOME)/d1,d1-fill-sim)

# E1 on E0, whose layout folder and stage variant are named here until they are built
E0_FILL_SIM_LAYOUT ?= build/flow_e0
E1_FILL_SIM_VARIANT ?= e1
E1_FILL_SIM_COPY ?= build/enc4_e1
E1_FILL_SIM_STAGE ?= $(E0_FILL_SIM_LAYOUT)/results/ihp-sg13g2/$(ENC4_TOP)/$(E1_FILL_SIM_VARIANT)
E1_FILL_SIM_MASKS ?= $(E0_FILL_SIM_LAYOUT)/results/ihp-sg13g2/$(ENC4_TOP)/eco

e1-fill-sim:
	$(call fill_sim,$(E1_FILL_SIM_COPY),$(E1_FILL_SIM_STAGE),$(E1_FILL_SIM_MASKS),$(FILL_SIM_HOME)/e1,e1-fill-sim)
