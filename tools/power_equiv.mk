# revision C0 against A2, each clock gate of C0 taken as the enable of its registers
C0_A2_EQ_DIR ?= build/eq4_c0_a2
C0_EQ_NETLIST ?= $(ENC4_C0_HOME)/synth/$(ENC4_TOP).v
C0_EQ_DIR ?= build/eq4_c0
C0_EQ_THREADS ?= 4

# the reference of a copy: copy home, output
c0_equiv_ref = sources="$$(python3 eco/design_paths.py list $(1)/design.json files)" || exit 1; \
	cd $(1) && gatesyn ref --top $(ENC4_TOP) --threads $(C0_EQ_THREADS) \
	$(foreach lib,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	-o $(abspath $(2)) --findings $(abspath $(2)).findings $$sources 2> $(abspath $(2)).log \
	|| { cat $(abspath $(2)).log; exit 1; }

# a job file from its template: template, job
c0_equiv_job = libraries="$$(printf "'%s', " $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS))"; \
	sed -e "s|@LIBERTY@|$${libraries%, }|" -e "s|@TOP@|$(ENC4_TOP)|" -e "s|@THREADS@|$(C0_EQ_THREADS)|" $(1) > $(2)

.PHONY: c0-equiv-a2 c0-equiv

# The checker takes word-level cells in the golden alone, and a synthesized netlist holds the three registers that
# reset to 1 as their complement, which no pairing with the RTL allows. So C0's reference is lowered to Yosys gate
# cells, with undefined bits at 0 because the checker refuses an x on a gate pin, and the lowering run proves it
# equal to that reference register by register.
# two copies register by register, the revised one lowered to gate cells: golden home, revised home, folder, label.
# The job templates name the golden reference in/a2_ref.v and the revised one in/c0_ref.v, after their first use.
define copies_equiv
	rm -rf $(3)
	mkdir -p $(3)/in
	$(call c0_equiv_ref,$(1),$(3)/in/a2_ref.v)
	$(call c0_equiv_ref,$(2),$(3)/in/c0_ref.v)
	grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(3)/in/*.findings || true
	yosys -q -l $(3)/lower.log -p "read_verilog -icells $(3)/in/c0_ref.v; hierarchy -top $(ENC4_TOP); \
		techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(3)/in/c0_gates.v"
	$(call c0_equiv_job,tools/power_equiv_copies.yaml,$(3)/copies.yaml)
	$(call c0_equiv_job,tools/power_equiv_lowering.yaml,$(3)/lowering.yaml)
	folder="$$(realpath $(3))"; cd "$$folder" || exit 1; status=0; \
		for job in copies lowering; do \
			eqcheck --config $$job.yaml > $$job.out 2>&1; code=$$?; \
			grep -E 'Verdict|ERROR' $$job.out; echo "$(4) $$job: equivalence check exit $$code"; \
			[ $$code -eq 0 ] || status=1; \
		done; exit $$status
endef

c0-equiv-a2: enc4-a2-tree c0-tree tools/power_equiv_copies.yaml tools/power_equiv_lowering.yaml
	$(call copies_equiv,$(ENC4_A2_HOME),$(ENC4_C0_HOME),$(C0_A2_EQ_DIR),c0-equiv-a2)

# D0's copy against C0's, register by register, with the same jobs; the copies are built by make c0-tree and
# make d0-tree, which this target leaves alone
D0_C0_EQ_DIR ?= build/eq4_d0_c0_registers

.PHONY: d0-equiv-c0-registers

d0-equiv-c0-registers: tools/power_equiv_copies.yaml tools/power_equiv_lowering.yaml
	test -f $(ENC4_C0_HOME)/design.json -a -f $(ENC4_D0_HOME)/design.json || { echo "d0-equiv-c0-registers: no copy of C0 or D0"; exit 1; }
	$(call copies_equiv,$(ENC4_C0_HOME),$(ENC4_D0_HOME),$(D0_C0_EQ_DIR),d0-equiv-c0-registers)

# C0's netlist against its own copy, with the job of make equiv
c0-equiv:
	test -f $(C0_EQ_NETLIST) || { echo "c0-equiv: no netlist $(C0_EQ_NETLIST) (make c0-synth)"; exit 1; }
	$(MAKE) -C $(ENC4_C0_HOME) -f tools/tools.mk equiv SYNTH_DIR=synth SYNTH_TOP=$(ENC4_TOP) EQ_THREADS=$(C0_EQ_THREADS) \
		SYNTH_SOURCES="$$(python3 eco/design_paths.py list $(ENC4_C0_HOME)/design.json files)" \
		EQ_NETLIST=$(abspath $(C0_EQ_NETLIST)) EQ_DIR=$(abspath $(C0_EQ_DIR))
