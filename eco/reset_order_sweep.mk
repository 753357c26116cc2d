# The release-order sweep on the copies without the fix: B1 stage 1 and A0, each with the testbench part
# of the reset-order patch and without its RTL part. The sweep must fail on both, with its count of
# failing offsets, so that the run shows the fault that the fix removes.
RESET_ORDER_SWEEP_HOME := build/reset_order_sweep
RESET_ORDER_BENCH_PATCH := $(RESET_ORDER_SWEEP_HOME)/testbench_only.patch

.PHONY: reset-order-sweep reset-order-sweep-b1 reset-order-sweep-a0

$(RESET_ORDER_BENCH_PATCH): eco/reset_order_fix.patch
	mkdir -p $(@D)
	awk '/^diff /{ keep = ($$0 !~ / swap\/rtl\//) } keep' $< > $@
	grep -q '^diff .* swap/tb/' $@ || { echo "reset-order sweep: no testbench part in $<"; exit 1; }
	! grep -q '^diff .* swap/rtl/' $@

# Arguments: copy, log folder. Each simulator's run must end on BENCH FAIL and print the sweep's count.
define reset_order_sweep_run
	rm -f $(1)/sim/logs/*_reset_order.log
	status=0; \
	$(MAKE) --no-print-directory -C $(1) -f tools/sim.mk bench -k SIM_DIR=sim \
		RTL_FILES="$$(python3 eco/design_paths.py list $(1)/design.json files)" BENCH_RUNS=reset_order || true; \
	logs=$$(ls $(1)/sim/logs/*_reset_order.log 2>/dev/null); \
	[ $$(echo $$logs | wc -w) -eq 2 ] || { echo "reset-order sweep: FAIL, not one log from each simulator"; exit 1; }; \
	for log in $$logs; do \
		count=$$(grep -E '^reset order: [0-9]+ of [0-9]+ offsets fail' $$log); \
		if [ -z "$$count" ] || ! grep -qE '^BENCH FAIL' $$log || [ "$${count#reset order: 0 of}" != "$$count" ]; then \
			echo "reset-order sweep: FAIL, $$log does not show the fault"; status=1; \
		else \
			echo "reset-order sweep: $$log: $${count#reset order: }"; \
			grep -E '^reset order: [0-9]+ pairs with' $$log; \
		fi; \
	done; exit $$status
endef

reset-order-sweep-b1: $(RESET_ORDER_BENCH_PATCH)
	$(MAKE) b1-tree-swap B1_COPY_HOME=$(RESET_ORDER_SWEEP_HOME)/b1 B1_STAGE_HOME=$(RESET_ORDER_SWEEP_HOME)/b1_stage \
		B1_PATCHES_swap="eco/swap_late.patch $(RESET_ORDER_BENCH_PATCH)"
	$(call reset_order_sweep_run,$(RESET_ORDER_SWEEP_HOME)/b1/swap)

reset-order-sweep-a0: $(RESET_ORDER_BENCH_PATCH)
	$(MAKE) enc4-tree ENC4_HOME=$(RESET_ORDER_SWEEP_HOME)/a0 ENC4_STAGE=$(RESET_ORDER_SWEEP_HOME)/a0_stage \
		ENC4_PATCHES="eco/swap_late.patch $(RESET_ORDER_BENCH_PATCH)"
	$(call reset_order_sweep_run,$(RESET_ORDER_SWEEP_HOME)/a0)

reset-order-sweep: reset-order-sweep-b1 reset-order-sweep-a0

# The integration notes' workaround on the same copies: with no transfer sampled at the first edge after
# ahb_hresetn rises, the sweep must pass in both simulators at every offset.
define reset_order_workaround_run
	rm -f $(1)/sim/logs/*_reset_order_late.log
	status=0; \
	$(MAKE) --no-print-directory -C $(1) -f tools/sim.mk bench -k SIM_DIR=sim \
		RTL_FILES="$$(python3 eco/design_paths.py list $(1)/design.json files)" BENCH_RUNS=reset_order_late || status=1; \
	logs=$$(ls $(1)/sim/logs/*_reset_order_late.log 2>/dev/null); \
	[ $$(echo $$logs | wc -w) -eq 2 ] || { echo "reset-order workaround: FAIL, not one log from each simulator"; exit 1; }; \
	for log in $$logs; do \
		count=$$(grep -E '^reset order: 0 of [0-9]+ offsets fail' $$log); \
		if [ -z "$$count" ] || ! grep -qE '^BENCH PASS' $$log; then \
			echo "reset-order workaround: FAIL in $$log"; status=1; \
		else \
			echo "reset-order workaround: $$log: $${count#reset order: }"; \
		fi; \
	done; exit $$status
endef

.PHONY: reset-order-workaround

reset-order-workaround: reset-order-sweep
	$(call reset_order_workaround_run,$(RESET_ORDER_SWEEP_HOME)/b1/swap)
	$(call reset_order_workaround_run,$(RESET_ORDER_SWEEP_HOME)/a0)
