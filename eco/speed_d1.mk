# Revision D1 of dtu_enc4: the tail-fill stage on D0's final layout, as flow variant d1 beside it, after the
# start check against D0's mask record. Each target is C1's, run on D0's and D1's folders. It is held until the
# tail-fill amendment is approved.
D1_VARIANT = d1
D1_RESULTS = $(D0_RESULTS)/$(D1_VARIANT)
D1_SIGNOFF ?= build/signoff/enc4_d1
D1_OVERRIDES = $(D0_OVERRIDES) C1_VARIANT=$(D1_VARIANT) ENC4_C0_HOME=$(ENC4_D0_HOME) ENC4_C1_HOME=$(ENC4_D1_HOME) \
	C1_DFT_HOME=build/dft4_d1 C1_EQ_DIR=build/eq4_d1 C1_VIEWS=build/views4_d1 C1_SIGNOFF=$(D1_SIGNOFF) \
	C1_CROSSTALK=$(D0_CHECKS_DIR)/d1_crosstalk.txt

.PHONY: layout-d1 d1-stage d1-xor d1-equiv d1-equiv-d0 d1-views d1-fill-path d1-checks

layout-d1: d1-start
	$(MAKE) d1-stage

d1-stage:
	$(MAKE) c1-stage $(D1_OVERRIDES) $(D0_LAYOUT_ARGS)

# front-end layers of D1's GDS against D0's
d1-xor:
	$(MAKE) c1-xor $(D1_OVERRIDES) C1_XOR_DIR=$(D0_LAYOUT_HOME)/d1_xor

d1-equiv:
	$(MAKE) c1-equiv $(D1_OVERRIDES)

# the stage's netlist against D0's copy, which has no tail fill: must not be proved equal
d1-equiv-d0:
	$(MAKE) c1-equiv-c0 $(D1_OVERRIDES)

d1-views:
	$(MAKE) c1-views $(D1_OVERRIDES)

# D1's fill paths on its own layout and sign-off parasitics (after its sign-off run into D1_SIGNOFF)
d1-fill-path:
	$(MAKE) c1-fill-path $(D1_OVERRIDES) C0_LAYOUT_HOME=$(D0_LAYOUT_HOME)

d1-checks:
	$(MAKE) c1-checks $(D1_OVERRIDES)
