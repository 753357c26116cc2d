# The router's crosstalk check on the reset nets of a routed layout, in a session that writes
# no layout. The list holds one line a net: name, figure (share of the supply), and reset or
# scan_en by the net's sinks through buffers.
CROSSTALK_DIR ?= $(LAYOUT_ECO_RESULTS)/
CROSSTALK_ODB ?= $(CROSSTALK_DIR)6_final.odb
CROSSTALK_SPEF ?= $(CROSSTALK_DIR)6_final.spef
CROSSTALK_SDC ?= $(CROSSTALK_DIR)6_final.sdc
CROSSTALK_OUT ?= $(LAYOUT_HOME)/crosstalk/$(LAYOUT_DESIGN).txt
CROSSTALK_COUPLING ?= 1
CROSSTALK_THREADS ?= 4
CROSSTALK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CROSSTALK_SLOW_LIBS = $(CROSSTALK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACRO_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CROSSTALK_FAST_LIBS = $(CROSSTALK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACRO_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: crosstalk-report

crosstalk-report:
	mkdir -p $(dir $(CROSSTALK_OUT))
	rm -f $(CROSSTALK_OUT)
	CROSSTALK_ODB=$(CROSSTALK_ODB) CROSSTALK_SPEF=$(CROSSTALK_SPEF) CROSSTALK_SDC=$(CROSSTALK_SDC) \
		CROSSTALK_OUT=$(CROSSTALK_OUT) \
		CROSSTALK_COUPLING=$(CROSSTALK_COUPLING) CROSSTALK_THREADS=$(CROSSTALK_THREADS) \
		CROSSTALK_SLOW_LIBS="$(CROSSTALK_SLOW_LIBS)" CROSSTALK_FAST_LIBS="$(CROSSTALK_FAST_LIBS)" \
		CROSSTALK_RC=$(CROSSTALK_PLATFORM)/setRC.tcl \
		$(LAYOUT_PNR) -exit tools/crosstalk_report.tcl > $(basename $(CROSSTALK_OUT)).log 2>&1; \
		status=$$?; grep '^crosstalk:' $(basename $(CROSSTALK_OUT)).log || tail -n 20 $(basename $(CROSSTALK_OUT)).log; \
		test $$status -eq 0 -a -f $(CROSSTALK_OUT)
