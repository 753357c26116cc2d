# E0 against C0 in Poppy: port traces of the locked bench runs and the directed runs, planted faults, memory figures

E0_TESTS_HOME := build/e0_tests
E0_TESTS_C0 ?= build/enc4_c0
E0_TESTS_E0 ?= build/enc4_e0
E0_TESTS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
E0_TESTS_SOURCES := tests/e0
E0_DIRECTED_TESTS := m1 m2 m2_strobes m2_offsets m3
E0_BENCH ?= $(E0_TESTS_HOME)/bench
E0_RUNS_ONLY ?=
E0_COMMA := ,

# each planted fault and the run that must see it
E0_PLANTED := defer_late:m3 take_early:m1 forward_waiting:m2 forward_late:m2 restart_read:m2_strobes run_uncapped:m2_offsets

.PHONY: e0-trees e0-bench-c0 e0-bench-e0 e0-compare e0-compare-workload e0-compare-planted e0-directed-c0 \
	e0-directed-e0 e0-directed e0-directed-planted e0-monitors e0-monitors-planted

e0-trees:
	$(MAKE) c0-tree
	$(MAKE) e0-tree

# $(1) copy, $(2) output folder, $(3) options of the source list, $(4) monitor files, $(5) top modules
define e0_bench_runs
	rm -rf $(2)
	mkdir -p $(2)
	python3 scripts/e0_sources.py $(1)/design.json --kit $(E0_TESTS_KIT) --bench $(3) --extra $(4) > $(2)/sources.f
	python3 scripts/e0_runs.py $(1)/design.json $(E0_RUNS_ONLY) > $(2)/runs.txt
	while IFS='|' read -r name plusargs; do \
		echo "$(2): $$name"; \
		tools/e0_sim.sh $(E0_TESTS_E0) $(CURDIR)/$(2)/$$name.log $(CURDIR)/$(2)/sources.f $(5) \
			$$plusargs +e0_trace=$(CURDIR)/$(2)/$$name.trace || true; \
	done < $(2)/runs.txt
endef

# The runs take the bench's data from E0's copy, which is C0's.
e0-bench-c0: e0-trees
	$(call e0_bench_runs,$(E0_TESTS_C0),$(E0_BENCH)/c0,,$(E0_TESTS_SOURCES)/e0_trace.sv,dtu_enc_tb$(E0_COMMA)e0_trace)

e0-bench-e0: e0-trees
	$(call e0_bench_runs,$(E0_TESTS_E0),$(E0_BENCH)/e0,,$(E0_TESTS_SOURCES)/e0_trace.sv $(E0_TESTS_SOURCES)/e0_watch.sv,dtu_enc_tb$(E0_COMMA)e0_trace$(E0_COMMA)e0_watch)

e0-compare: e0-bench-c0 e0-bench-e0
	python3 scripts/e0_trace_compare.py runs $(E0_BENCH)/e0/runs.txt $(E0_BENCH)/c0 $(E0_BENCH)/e0

e0-compare-workload:
	$(MAKE) e0-compare E0_RUNS_ONLY="--only workload" E0_BENCH=$(E0_TESTS_HOME)/workload

# a tone bit inverted in a copy of E0's RTL must be seen on the workload
e0-compare-planted: e0-trees
	$(call e0_bench_runs,$(E0_TESTS_C0),$(E0_TESTS_HOME)/planted_bench/c0,,$(E0_TESTS_SOURCES)/e0_trace.sv,dtu_enc_tb$(E0_COMMA)e0_trace)
	python3 scripts/e0_plant.py $(E0_TESTS_E0)/rtl $(E0_TESTS_HOME)/planted/tone_bit/rtl tone_bit
	$(call e0_bench_runs,$(E0_TESTS_E0),$(E0_TESTS_HOME)/planted_bench/tone_bit,--rtl $(E0_TESTS_HOME)/planted/tone_bit/rtl,$(E0_TESTS_SOURCES)/e0_trace.sv,dtu_enc_tb$(E0_COMMA)e0_trace)
	python3 scripts/e0_trace_compare.py planted $(E0_TESTS_HOME)/planted_bench/c0 $(E0_TESTS_HOME)/planted_bench/tone_bit \
		workload --name tone_bit

e0-compare-planted: E0_RUNS_ONLY = --only workload

# $(1) copy, $(2) output folder, $(3) options of the source list, $(4) monitor files, $(5) top modules, $(6) tests
define e0_directed_runs
	rm -rf $(2)
	mkdir -p $(2)
	python3 scripts/e0_sources.py $(1)/design.json --kit $(E0_TESTS_KIT) $(3) \
		--extra $(E0_TESTS_SOURCES)/e0_directed_tb.sv $(4) > $(2)/sources.f
	for test in $(6); do \
		echo "$(2): $$test"; \
		tools/e0_sim.sh $(E0_TESTS_E0) $(CURDIR)/$(2)/$$test.log $(CURDIR)/$(2)/sources.f e0_directed_tb$(E0_COMMA)$(5) \
			-DE0_DUT=e0_directed_tb.dut +test=$$test +e0_trace=$(CURDIR)/$(2)/$$test.trace \
			+e0_transfers=$(CURDIR)/$(2)/$$test.transfers || true; \
	done
endef

e0-directed-c0: e0-trees
	$(call e0_directed_runs,$(E0_TESTS_C0),$(E0_TESTS_HOME)/directed/c0,,$(E0_TESTS_SOURCES)/e0_trace.sv,e0_trace,$(E0_DIRECTED_TESTS))

e0-directed-e0: e0-trees
	$(call e0_directed_runs,$(E0_TESTS_E0),$(E0_TESTS_HOME)/directed/e0,,$(addprefix $(E0_TESTS_SOURCES)/,e0_trace.sv e0_watch.sv e0_cover.sv),e0_trace$(E0_COMMA)e0_watch$(E0_COMMA)e0_cover,$(E0_DIRECTED_TESTS))

e0-directed: e0-directed-c0 e0-directed-e0
	python3 scripts/e0_trace_compare.py directed $(E0_TESTS_HOME)/directed/c0 $(E0_TESTS_HOME)/directed/e0 $(E0_DIRECTED_TESTS)

# every planted fault must be seen by its run; each fault gets a copy of E0's RTL in a folder of its own
e0-directed-planted: e0-directed-c0
	status=0; for pair in $(E0_PLANTED); do \
		fault=$${pair%%:*}; test=$${pair##*:}; \
		python3 scripts/e0_plant.py $(E0_TESTS_E0)/rtl $(E0_TESTS_HOME)/planted/$$fault/rtl $$fault || exit 1; \
		$(MAKE) --no-print-directory e0-directed-one E0_ONE_FAULT=$$fault E0_ONE_TEST=$$test || exit 1; \
		python3 scripts/e0_trace_compare.py planted $(E0_TESTS_HOME)/directed/c0 $(E0_TESTS_HOME)/directed/$$fault \
			$$test --name $$fault --transfers || status=1; \
	done; exit $$status

.PHONY: e0-directed-one
e0-directed-one:
	$(call e0_directed_runs,$(E0_TESTS_E0),$(E0_TESTS_HOME)/directed/$(E0_ONE_FAULT),--rtl $(E0_TESTS_HOME)/planted/$(E0_ONE_FAULT)/rtl,$(E0_TESTS_SOURCES)/e0_trace.sv,e0_trace,$(E0_ONE_TEST))

e0-monitors: e0-bench-e0 e0-directed-e0
	python3 scripts/e0_figures.py $(E0_BENCH)/e0/*.log $(E0_TESTS_HOME)/directed/e0/*.log

# A writer that writes a waiting word only after a cycle without a read must overflow in the strobe storms, and
# an access deferred by two more cycles must exceed the added wait of 1.
e0-monitors-planted: e0-trees
	python3 scripts/e0_plant.py $(E0_TESTS_E0)/rtl $(E0_TESTS_HOME)/planted/write_slow/rtl write_slow
	$(call e0_directed_runs,$(E0_TESTS_E0),$(E0_TESTS_HOME)/monitors/write_slow,--rtl $(E0_TESTS_HOME)/planted/write_slow/rtl,$(E0_TESTS_SOURCES)/e0_watch.sv,e0_watch,m2_strobes)
	python3 scripts/e0_figures.py --expect-failure $(E0_TESTS_HOME)/monitors/write_slow/m2_strobes.log
	python3 scripts/e0_plant.py $(E0_TESTS_E0)/rtl $(E0_TESTS_HOME)/planted/defer_late/rtl defer_late
	$(call e0_directed_runs,$(E0_TESTS_E0),$(E0_TESTS_HOME)/monitors/defer_late,--rtl $(E0_TESTS_HOME)/planted/defer_late/rtl,$(E0_TESTS_SOURCES)/e0_watch.sv,e0_watch,m3)
	python3 scripts/e0_figures.py --expect-failure $(E0_TESTS_HOME)/monitors/defer_late/m3.log

# Queue pushes of C0 and E0: the directed runs, the stop trials of tests/e0/e0_queue_tb.sv and the locked runs,
# with the queue trace beside the port trace
E0_QUEUE_HOME := $(E0_TESTS_HOME)/queue
E0_QUEUE_DIRECTED := m1:e0_directed_tb m2:e0_directed_tb m2_strobes:e0_directed_tb m2_offsets:e0_directed_tb m3:e0_directed_tb stops:e0_queue_tb
E0_QUEUE_EXERCISED := stops
E0_QUEUE_PLANTED := m2 stops
E0_QUEUE_BENCHES := $(addprefix $(E0_TESTS_SOURCES)/,e0_directed_tb.sv e0_queue_tb.sv)
E0_QUEUE_TRACES := $(addprefix $(E0_TESTS_SOURCES)/,e0_trace.sv e0_queue_trace.sv)

.PHONY: e0-queue-directed-c0 e0-queue-directed-e0 e0-queue-bench-c0 e0-queue-bench-e0 e0-queue-compare \
	e0-queue-planted e0-queue-stops-ports

# $(1) output folder holding runs.txt (NAME|TOP|PLUSARGS), $(2) copy, $(3) options of the source list,
# $(4) simulator options
define e0_queue_runs
	python3 scripts/e0_sources.py $(2)/design.json --kit $(E0_TESTS_KIT) $(3) > $(1)/sources.f
	while IFS='|' read -r name top plusargs; do \
		echo "$(1): $$name"; \
		tools/e0_sim.sh $(E0_TESTS_E0) $(CURDIR)/$(1)/$$name.log $(CURDIR)/$(1)/sources.f \
			$$top$(E0_COMMA)e0_trace$(E0_COMMA)e0_queue_trace -DE0_DUT=$$top.dut $(4) $$plusargs \
			+e0_trace=$(CURDIR)/$(1)/$$name.trace +e0_queue_trace=$(CURDIR)/$(1)/$$name.queue || true; \
	done < $(1)/runs.txt
endef

# $(1) output folder, $(2) runs as TEST:TOP
define e0_queue_directed_list
	rm -rf $(1)
	mkdir -p $(1)
	for pair in $(2); do echo "$${pair%%:*}|$${pair##*:}|+test=$${pair%%:*}"; done > $(1)/runs.txt
endef

define e0_queue_bench_list
	rm -rf $(1)
	mkdir -p $(1)
	python3 scripts/e0_runs.py $(E0_TESTS_E0)/design.json | sed 's/|/|dtu_enc_tb|/' > $(1)/runs.txt
endef

e0-queue-directed-c0: e0-trees
	$(call e0_queue_directed_list,$(E0_QUEUE_HOME)/directed/c0,$(E0_QUEUE_DIRECTED))
	$(call e0_queue_runs,$(E0_QUEUE_HOME)/directed/c0,$(E0_TESTS_C0),--extra $(E0_QUEUE_BENCHES) $(E0_QUEUE_TRACES),)

e0-queue-directed-e0: e0-trees
	$(call e0_queue_directed_list,$(E0_QUEUE_HOME)/directed/e0,$(E0_QUEUE_DIRECTED))
	$(call e0_queue_runs,$(E0_QUEUE_HOME)/directed/e0,$(E0_TESTS_E0),--extra $(E0_QUEUE_BENCHES) $(E0_QUEUE_TRACES),-DE0_QUEUE_SINGLE_PORT)

e0-queue-bench-c0: e0-trees
	$(call e0_queue_bench_list,$(E0_QUEUE_HOME)/bench/c0)
	$(call e0_queue_runs,$(E0_QUEUE_HOME)/bench/c0,$(E0_TESTS_C0),--bench --extra $(E0_QUEUE_TRACES),)

e0-queue-bench-e0: e0-trees
	$(call e0_queue_bench_list,$(E0_QUEUE_HOME)/bench/e0)
	$(call e0_queue_runs,$(E0_QUEUE_HOME)/bench/e0,$(E0_TESTS_E0),--bench --extra $(E0_QUEUE_TRACES),-DE0_QUEUE_SINGLE_PORT)

# the stop trials must read bytes that E0 dropped at a stop
e0-queue-compare: e0-queue-directed-c0 e0-queue-directed-e0 e0-queue-bench-c0 e0-queue-bench-e0
	status=0; \
	python3 scripts/e0_queue_compare.py directed $(E0_QUEUE_HOME)/directed/c0 $(E0_QUEUE_HOME)/directed/e0 \
		$(foreach pair,$(E0_QUEUE_DIRECTED),$(firstword $(subst :, ,$(pair)))) --exercised $(E0_QUEUE_EXERCISED) || status=1; \
	python3 scripts/e0_queue_compare.py runs $(E0_QUEUE_HOME)/bench/e0/runs.txt $(E0_QUEUE_HOME)/bench/c0 \
		$(E0_QUEUE_HOME)/bench/e0 || status=1; \
	exit $$status

# byte lane 1 stuck at 1 in the writer's word assembly must be seen by each of these runs
e0-queue-planted: e0-queue-directed-c0
	python3 scripts/e0_queue_plant.py $(E0_TESTS_E0)/rtl $(E0_QUEUE_HOME)/planted/byte_lane_1/rtl byte_lane_1
	$(call e0_queue_directed_list,$(E0_QUEUE_HOME)/directed/byte_lane_1,$(filter $(addsuffix :%,$(E0_QUEUE_PLANTED)),$(E0_QUEUE_DIRECTED)))
	$(call e0_queue_runs,$(E0_QUEUE_HOME)/directed/byte_lane_1,$(E0_TESTS_E0),--rtl $(E0_QUEUE_HOME)/planted/byte_lane_1/rtl \
		--extra $(E0_QUEUE_BENCHES) $(E0_QUEUE_TRACES),-DE0_QUEUE_SINGLE_PORT)
	status=0; for test in $(E0_QUEUE_PLANTED); do \
		python3 scripts/e0_queue_compare.py planted $(E0_QUEUE_HOME)/directed/c0 $(E0_QUEUE_HOME)/directed/byte_lane_1 \
			$$test --name byte_lane_1 || status=1; \
	done; exit $$status

# the ports of the stop trials; tone_bits differs while tone_valid is low (see README)
e0-queue-stops-ports: e0-queue-directed-c0 e0-queue-directed-e0
	python3 scripts/e0_trace_compare.py pair $(E0_QUEUE_HOME)/directed/c0/stops.trace $(E0_QUEUE_HOME)/directed/e0/stops.trace \
		--name stops
