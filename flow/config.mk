FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export DESIGN_NAME ?= dtu_enc
export PLATFORM = ihp-sg13g2
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# memories, with views at both corners
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# Synthesis shares each tie cell among up to eight loads, and the respin moves the nets
# of the kept ones, so the flow leaves them as they are.
export SKIP_REPAIR_TIE_FANOUT = 1
# Repair before placement times wires by a wire load and pads hold at the memories with
# delay cells that stay on setup paths. Synthesis buffers are removed instead, and the
# repair after placement builds them anew.
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
# The floorplan fixes the macros and cuts their halos out of the rows. A halo given to
# the macro placer as well makes it cover every channel under 120 um, pin channels too,
# with soft blockages.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/post_global_place_skip_io.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.5
# Extracted slews into the memories' address pins came out above the placement estimate
# (0.615 ns against a 0.595 ns limit at slow), so repair keeps a margin; the one pin still
# over after routing is mended by the ECO stage.
export SLEW_MARGIN = 20

# clock tree
# The tree builder spends skew on the data paths unless a limit bounds it. Its arguments
# replace the cluster size, which the fanout limit of 8 binds on clock nets too. No buffer
# distance is given, since one of 200 um deepened the tree from 10 to 36 levels and its
# insertion delay from 1.7 to 3.0 ns.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15

# Port budgets follow the tree, so timing is repaired only after the constraints are
# read again with it built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)

# Hold into the memories' inputs needs a margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# routing: signals on Metal2 to Metal5 above the cells' Metal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# antenna repair once, with a margin, after the global routes and their repairs
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# finishing: fill cells alone, since the decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# the four-lane derivative
# Its resets and scan_en reach every register through buffer trees built by place after global
# placement, and its memories are clocked no later than the registers behind their outputs, since
# the memory read is the block's tightest path. The enable of a clock gate that the tree builder
# moved far from its driver gets a buffer there.
ifeq ($(DESIGN_NAME),dtu_enc4)
export FANOUT_TREES = 1
export MEMORY_CLOCK_EARLY = 1
export CLOCK_GATE_ENABLE_BUFFERS = 1
endif

# revision C0 of the derivative, the power-recovery mask set
# Its outline is kept under its own key. The AHB half is fenced under its pins, and the spare flops of each region share a clock gate
# whose enable is a kept tie-low net. The library's pace gave the derivative's clock tree
# leaves at a slew of 84 ps, far sharper than the sign-off limit of 150 ps at typical, with
# buffers of 8 and 16 driving about 6 sinks. Aimed at 0.2 ns at slow (about 0.12 ns at
# typical), leaves take their 8 sinks from smaller buffers. The reset and scan_en trees
# stop at the levels that their sink counts need at a fanout of 8.
# With a skew limit of 150 ps the tree builder kept all of it back for routing and balanced the
# tree to no skew of its own. The 220 ps that it asks for saved 26 buffers and 63 hold buffers
# at the same worst slack.
# The tree nets above the leaves are routed at six times the spacing on Metal4 and Metal5,
# which clears them from the router's crosstalk warnings with the couplings taken twice. The
# rule on Metal2 and Metal3 as well overflowed the global routes.
# Revisions D0, the speed grade, and E0, on single-port memories, keep every one of these settings.
ifneq ($(filter c0 d0 e0,$(LAYOUT_REVISION)),)
export LAYOUT_REVISION
export SPARE_CLOCK_GATES = 1
export AHB_FENCE = 1
export FANOUT_TREE_REPEATERS = 0
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.22 -max_slew 0.2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/spaced_trees.tcl
export TREE_NET_SPACING = 6
export TREE_NET_LAYERS = Metal4:Metal5
endif

# revision D0 of the derivative, the speed grade at 140 MHz
# The memories' reads set the limit at 7.142 ns, so each memory's clock arrives before the registers behind
# its outputs by at least 0.6 ns at the slow corner for a DFB and 0.45 ns for a table, sized from the Liberty
# files with the scan flop with reset that captures each bit and its load. The tree is built 0.05 ns further,
# which routing leaves at least 0.07 ns over each offset. Where a clock gate stops a memory's clock pin, the
# registers behind it are clocked later instead, and built 0.1 ns further those behind lane 0's DFB stood over
# 0.5 ns from the mean of the memory output registers, which the clock report fails. The core reset's synchronizer
# and its test-mode bypass stand beside the core_rst_n pin, so that the port's one-period bound covers a short wire
# and the reset tree starts at the bypass.
ifeq ($(LAYOUT_REVISION),d0)
export MEMORY_CLOCK_OFFSETS = RM_IHPSG13_2P_512x32_c2_bm_bist 0.6 RM_IHPSG13_1P_512x64_c2_bm_bist 0.45
export MEMORY_CLOCK_MARGIN = 0.05
export RESET_SYNC_AT_PIN = 1
# With the root beside the pin, the core reset tree's root net crossed half the die, and the router's
# crosstalk check flagged it on the first routed layout with and without the couplings, at six times the
# spacing on Metal3 to Metal5 and at three times the width alike. The root then stands halfway between the
# bypass and its children, at the same depth.
export FANOUT_TREE_ROOT_MIDWAY = 1
endif

# revision E0 of the derivative, on single-port memories
# Each lane has one table macro for both tables and a single-port DFB, in a row at the bottom of its strip.
# The table's clock-to-output at slow leaves about 0.2 to 0.5 ns for the capture at balanced clocks, so its
# clock arrives before the registers behind its outputs by at least 0.3 ns at the slow corner, sized from the
# Liberty files with the capture flop and its load, and built 0.2 ns further, since routing took 0.146 ns back
# from a table built 0.1 ns further (0.405 ns at the tree, 0.259 ns routed). The DFB is clocked no later than its
# registers, as on C0.
# The core reset tree's root stands at the centroid of its two children, and the reset synchronizer and its bypass
# beside it. A root beside the bypass, whether at the core_rst_n pin or where placement puts it, has one net to two
# children far apart, which the router's crosstalk check flags. The tree nets above the leaves take the wider
# spacing on Metal3 as well as on Metal4 and Metal5, since much of their wire runs on Metal3.
ifeq ($(LAYOUT_REVISION),e0)
MEMORIES = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
export LANE_MEMORIES = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist 1
export MEMORY_CLOCK_MARGIN = 0.2
export FANOUT_TREE_ROOT_CENTROID = 1
export TREE_NET_LAYERS = Metal3:Metal5
# The DOUT registers fill much of the squares over each row's pin channels, so the spare squares are judged
# by their rows less macros, halos and blockages, as the scan check judges them.
export SPARE_SQUARES_BY_ROWS = 1
# Routing took the DFBs' clocks up to 0.08 ns behind their registers, so they are built 0.1 ns early too.
export MEMORY_CLOCK_OFFSETS = RM_IHPSG13_1P_512x32_c2_bm_bist 0.0 RM_IHPSG13_1P_1024x64_c2_bm_bist 0.3
endif
