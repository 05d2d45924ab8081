export TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO := $(abspath $(TOP_FLOW)/../..)
export COMMON_FLOW := $(REPO)/flow/common

export DESIGN_NAME = rast_top
export DESIGN_NICKNAME = rast_top
export PLATFORM = asap7

# design
export VERILOG_FILES = $(sort $(wildcard $(REPO)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(REPO)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(COMMON_FLOW)/synth.tcl
export SDC_FILE = $(REPO)/constraints/rast_top.sdc
# SDC_FILE is gone after the floorplan; the clock tree hook re-reads the SDC from here
export BLOCK_SDC_FILE = $(SDC_FILE)
# the SDC sets its period from the mode, which the flow's SDC parser can't read
export ABC_CLOCK_PERIOD_IN_PS = 943

# tile views: the tile flow's abstract, or the placeholder that scripts/top_flow.sh writes
export TILE_VIEWS ?= $(WORK_HOME)/tile
export TILE_LEF = $(TILE_VIEWS)/rast_tile.lef
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/rast_tile_ss.lib

# corners: synthesis maps at the slow corner; placement times slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/rast_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/rast_tile_ff.lib

# dont-use list, passed on make's command line as DONT_USE_CELLS, as the tile's:
# the platform's congestion list; flops only RVT, and not DFFHQx4 or DFFLQx4,
# which have no scan twin; clock gates only LVT
export TOP_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                            DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
                            *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL \
                            SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL \
                            ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

# Vt: LVT first, so that tie cells, hold and clock buffers are LVT; RVT for the
# flops. The top's logic is shallow, so no SLVT is loaded.
export ASAP7_USE_VT = LVT RVT

# synthesis: module hierarchy kept, so placement can find stages by instance name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# registers keep the RTL's names and state codes, so that the rtl check pairs
# the merge buffers' entries and the bind state (run p8: 2,476 next states
# differed)
export SYNTH_RTL_NAMES = 1

# floorplan: 4 tiles and 5 channels wide, CORE_ASPECT_RATIO (height over width) high
export CORE_ASPECT_RATIO = 1.3
# the same for the clock trunk's outline call: the flow erases
# CORE_ASPECT_RATIO in the stages after the floorplan
export TOP_CORE_ASPECT = $(CORE_ASPECT_RATIO)
export TILE_CHANNEL_MAX = 10
TOP_OUTLINE = python3 $(TOP_FLOW)/outline.py --lef $(TILE_LEF) \
              --channel $(TILE_CHANNEL_MAX) --aspect $(CORE_ASPECT_RATIO)
# simply expanded: make exports these to every recipe, and a recursive
# $(shell) would run the script again at each one
export DIE_AREA := $(shell $(TOP_OUTLINE) die)
export CORE_AREA := $(shell $(TOP_OUTLINE) core)

# floorplan hooks: test insertion and fixed Vt classes, pins, tiles, fences, grid
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_post.tcl
# the reset synchronizer keeps its asynchronous-reset flops, which have no scan
# twin, and the RTL's lock-up latches are the tile chains' own steps
export SCAN_EXCLUDE = u_rst/u_sync/* scan_lockup_*
export PIN_ORDER_FILE = $(TOP_FLOW)/pin_order.txt
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/tiles.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/channels.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# rows stop 1.08 um (20 sites, 4 rows) short of a tile, which leaves its edge pins
# an access lane in a 10 um channel
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# routing: signals to M7, M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree: LVT buffers, trunks estimated on M5; the tile clock gates balanced
# and port budgets re-read once the tree exists, then timing repaired
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Tile clocks: each tile's clock pin balanced to lead the top's register mean
# by TOP_TILE_CLOCK_LEAD_PS, and the tree builder not counting the tile's own
# insertion (-no_insertion_delay). Aligning the tile's registers with the
# top's (a lead of the view's 351 ps, run p10b) made the tree builder put 20
# delay buffers (580 ps) ahead of the top's register tree, and the top's
# registers spread from 1.1 to 1.7 ns: setup -488.7 ps and hold -254.8 ps
# after repair. With no lead (run p10c) the top's mean fell to 899 ps and
# repair reached -198.4 ps and +10.0 ps hold; the falling-edge hop of design
# review DR-10 then has -135.2 ps of margin at SS by its check's rule (before
# the last stage's clock-to-output), a listed miss (flow/top/cts_post.tcl). A
# lead of 200 ps (run p10d) moved the gates up the tree onto nets far from
# the tiles, and the balance ended with tiles 298 ps late: the tree has no
# early nets near the north tiles. So no lead without a branch of their own.
export TOP_TILE_CLOCK_LEAD_PS = 0
# The tile clock gates on a branch of their own after the tree (1), an
# H-tree from the clk pin (flow/top/tile_branch.tcl), with the tiles'
# registers then aligned with the top's register mean; the lead above
# applies only without it (0)
export TOP_TILE_CLOCK_BRANCH = 1
# the tiles aimed this late at the tree, for the global route's shift
export TOP_TILE_CLOCK_AIM_LATE_PS = 25
# a trunk drawn from the outline (1, flow/top/clock_trunk.tcl) in place of
# the tree builder's whole-block tree, which spread the top's unit means
# from 989 to 1,387 ps (run p11c) and left hold repair at its cap (run
# p11g): the tree builder only builds below the gates and free leaves, and
# the tile gates take a copy of the register grid
export TOP_CLOCK_TRUNK = 1
# free registers a leaf buffer takes: the fanout of the merge stages' gates,
# and no wider than a gate's own group, since a leaf over a whole slot of
# crossing 3 (150 um) came 35 ps after the others (scratch session on p12's
# placement)
export TOP_CLOCK_LEAF_SIZE = 40
export TOP_CLOCK_LEAF_SPAN_UM = 50
export TOP_CLOCK_LEAF_CELL = BUFx4_ASAP7_75t_L
# leaves a tap drives and taps a slot drives: one tap with 21 leaves over the
# strip had a 92 ps slew and its leaves came 60 to 100 ps behind the rest,
# and a slot net with eight taps put its strip taps 25 ps behind
export TOP_CLOCK_TAP_SIZE = 8
export TOP_CLOCK_SLOT_TAPS = 4
# leaf matching after the tree: leaves later than the median by twice the
# tolerance move up at most this many grid nets (the gates of 220 to 235
# registers came 50 to 190 ps late, and upsizing them gained nothing), and
# every leaf below the latency that this share of leaves reach gets delay
# cells; the share leaves out the latest few, which would otherwise set a
# target that every other leaf must be delayed to
export TOP_CLOCK_MATCH_SHARE = 0.95
export TOP_CLOCK_MATCH_TOLERANCE_PS = 10
export TOP_CLOCK_MATCH_PASSES = 3
export TOP_CLOCK_MOVE_LEVELS = 3
# Registers clocked early on purpose, each group as instance pattern, cell
# pattern and lead in ps. Their leaves hang on the tile gates' grid and are
# matched to the other leaves' median less the lead. The tile gates lead the
# registers by the tile's insertion; their enables are registered at the
# gates' crossings (rast_cg) and need no lead, where u_bind/tile_enable led by
# 260 ps and still lacked about 100 ps over its two cycles at global route
# (run p16bg). The broadcast's last stage (falling edge) leads to take part of
# the hop's hold margin (run p13: +395.6 ps) for its setup into the tiles
# (-144.6 ps), and stage 1 leads further so that the hop from stage 1 to the
# last stage keeps its share, at the cost of stage 0's +248.6 ps. The
# first lock-up latch of each tile chain is clocked with the top's registers
# and drives row 0's scan_in, which the tile captures early (run p16:
# -122.3 ps).
# The channel outputs, the link and the ingress's ready and valid registers
# stand at their pins on the south edge, some 190 um below crossing 0's
# slots, which the register grid's leaves bridged 70 to 240 ps late (run
# p18a). They hang on the tile gates' grid, so that match cells take up that
# drop, with a lead of 20 ps: the port budgets count from the registers'
# mean, which the broadcast stages' leads put about 19 ps before the leaves'
# median, and with 5 ps the channel registers stood 42.5 ps after the mean at
# SS and 54.9 at FF (run p19t; 47.2 allowed).
export TOP_CLOCK_LEADS = u_bcast/u_col*_stage1/* * 220 \
                         u_bcast/u_col*_stage2/* SDFL* 180 \
                         scan_lockup_*_0 DLL* 300 \
                         u_merge_c*/u_chan_out/* * 20 \
                         u_link/* * 20 \
                         u_ingress/tri_ready* * 20 \
                         u_ingress/pin_valid_q* * 20
# The tree builder does not count the insertion below clock gates
# (-no_insertion_delay): with the tiles on the tree it padded the top's
# register tree to the tile's own insertion (run p10b: 580 ps), and with the
# tile gates detached for the branch and the count on (run p11e), setup
# after the tree's repair fell to -556.2 ps against -415.3 ps (run p11c)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# hold repaired 10 ps beyond the 8 ps uncertainty: margin for the estimate
# before routing, as in the tile
export HOLD_SLACK_MARGIN = 10
# setup repair after the tree at the worst 5% of failing endpoints and at most
# 1,000 moves, as in the tile (its repair at 100% gained nothing after 1,000);
# hold buffers at most 5% of the top's cells (about 2,200 at 45,000): the
# crossings where they land are full (run p6: 12,961 did not legalize)
export TOP_TNS_END_PERCENT = 5
# setup repaired after the tree to this slack on placement parasitics: the
# global route's parasitics took 120 to 230 ps from the long top paths (the
# last stage into the tiles, the gate enables, the queue into stage 0 of
# column 3) in runs p13g and p16ag
export TOP_CTS_SETUP_MARGIN = 50
export TOP_REPAIR_MAX_ITERATIONS = 1000
export TOP_HOLD_BUFFER_PERCENT = 5

# global route: routing and its report only. The stock repair there would
# chase the same port paths that the repair after the tree could not move
# (see flow/top/cts_post.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
# Overflow left in the crossings after the stock 30 iterations is passed to
# the detailed router, which resolves local overflow, with the congestion
# report showing where it was: the stock rounds went on disabling the clock
# nets' non-default rules one round after another without ending (runs p6 and
# p8: over 40 minutes). 20 iterations, the stage's table and map read after:
# with the hop buffers and spread of flow/top/grt_pre.tcl the rounds still
# converged at 10 (run p14a: 120 overflow at round 5, 20 at round 10, 24 left
# in the final count)
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
# the grid rebuilt there (1) for a tree database whose floorplan predates the
# grid's last change: run p14 took run p12's tree with the grid of before the
# crossing straps
export TOP_GRT_REGRID ?= 0
# slew and capacitance repaired on the global route (flow/top/global_route.tcl)
# with 20% to spare: the spread between the global route's estimate and the
# extraction on the tile's worst pins (run t8), taken for the top's as well
export TOP_GRT_SLEW_MARGIN = 20
# that repair and setup repair on (1) or off (0): off from run p10f, whose
# repair stopped the global route with GRT-0229 at 979 overflow (see
# flow/top/global_route.tcl), to p16bg, which left 41 and lost 110 to 155 ps
# on the long paths against placement parasitics
export TOP_GRT_REPAIR = 1
# hold repaired there too (1), with HOLD_SLACK_MARGIN and the buffer cap of
# the repair after the tree
export TOP_GRT_HOLD_REPAIR = 1
# The repair on the routes opens with a sizing pass at every failing
# endpoint, bounded here. A size change reroutes only the nets at that cell:
# on run tp5's scratch route of the moved hops it took 3 minutes and 3,274
# resizes from -541.8 to -292.8 ps (TNS -81.0 to -29.5 ns at SS).
export TOP_GRT_SIZING_MAX_ITERATIONS = 3000
# slew and capacitance repair on the routes (1) or left to the ECO (0): too
# slow inside the incremental route (flow/top/global_route.tcl)
export TOP_GRT_SLEW_REPAIR = 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose

# placement: scan chains stitched after global placement, through the tiles with
# lock-up latches and by location in the top, so that repair sees the chain wires
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_post.tcl
# a fanout limit in the placement sessions, so that scan_en is split by
# cluster; scan_en held from timing-driven placement's rebuffering; the port
# registers held at their pins
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_gp_pre.tcl
# the rebuffering in timing-driven placement stopped on RSZ-2008 ("wire
# step options empty") at the driver of this net, nine loads inside one merge
# fence (run tp3)
export TOP_GPL_HELD_NETS = u_merge_c0/u_stage_r2/tile_pop
# rows of the port registers' band at the south edge: the 503 registers
# (1.35 um) under pins 1.1 um apart fill up to 61% of two rows, and the pin
# buffers and decode logic go in the rows above
export TOP_PORT_REGISTER_ROWS = 2
# port registers left to the placer: each channel's pair of link registers
# feeds its merge stage 0's send decision, and from the link pins at the east
# end link_up missed by 112.3 ps at channel 0 (run p18bg) where the placer had
# set them between pins and loads (run p17: -3.9 ps)
export TOP_PORT_REGISTERS_FREE = u_link/*
export PRE_RESIZE_TCL = $(TOP_FLOW)/place_resize_pre.tcl
# setup repair with ideal clocks before and after legalization: the top's
# worst placed paths are long wires that the stock step only repairs for slew
export POST_RESIZE_TCL = $(COMMON_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_dp_post.tcl
# the bounds of the repair after the tree (below) for each round
export PLACE_TNS_END_PERCENT = $(TOP_TNS_END_PERCENT)
export PLACE_REPAIR_MAX_ITERATIONS = $(TOP_REPAIR_MAX_ITERATIONS)
# repair and legalization rounds after the first legalization: a bound on
# the stage's time, each round being a timing repair and a legalization
export PLACE_REPAIR_ROUNDS = 3
export SCAN_CHAINS_JSON = $(WORK_HOME)/scan_chains.json

# placement: the top's logic fills a small part of the strip and channels, so the
# density is what each cluster packs to, not an average
export PLACE_DENSITY = 0.55
# timing-driven placement, with scan_en held from its rebuffering (the hook
# before global placement): in run p6 it took worst setup slack at placement
# from -1144.8 to -839.8 ps and total negative slack from -294.7 to -23.8 ns
export GPL_TIMING_DRIVEN = 1
# a smaller step bound than the stock 1.05: run p19's timing-driven placement
# diverged after a repair round (GPL-0324) and stopped on the snapshot it
# reverted to, at 0.194 overflow, so legalization moved cells up to 1,537
# sites and setup fell to -951 ps with ideal clocks (p18b: +11.1 ps)
export MAX_PLACE_STEP_COEF = 1.03
# repair buffers land over the tiles; the nearest free row is up to half a tile
# and a channel away (82 um at a 143.1 um tile), beyond the legalizer's
# default 27 um: outline.py gives it from the tile's size
export TOP_REACH := $(shell $(TOP_OUTLINE) reach)
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(TOP_REACH) $(TOP_REACH)}
# the placement improver moves fence members out of their fences (DPL-0008)
export ENABLE_DPO = 0

# GDS: the tile's own layout when the tile views are the tile flow's
# (scripts/top_flow.sh passes TILE_GDS); the placeholder has none, so the merge
# leaves the tile an empty cell
TILE_GDS ?=
ifneq ($(TILE_GDS),)
export ADDITIONAL_GDS = $(TILE_GDS)
else
export GDS_ALLOW_EMPTY = rast_tile
endif

# final report: the scan chains traced on the final netlist
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_pre.tcl

# static drop (flow/top/ir_top.tcl): the top's grid at the typical corner and
# 0.7 V, as sign-off's ir check; each tile draws the power of its own sign-off
# run (run t11: 11.13 mW), which its abstract view does not carry
export TOP_IR_STAGE ?= 5_1_grt
export TOP_IR_SUPPLY = 0.7
export TILE_POWER_MW ?= 11.13
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/rast_tile_tt.lib

# ECO on the routed top, as the tile's: setup at every failing endpoint with
# 5 ps to spare on the extraction, hold with the flow's margin, slew with 20%
export ECO_TNS_END_PERCENT = 100
export ECO_SETUP_MARGIN = 5
export ECO_SLEW_MARGIN = 20
export ECO_SLEW_ROUNDS = 2
export ECO_REPAIR_MAX_ITERATIONS = 300
export ECO_ROUTE_TRIES = 3
export ECO_CLEAR_FANOUT = 2
# new cells legalized 4 um or more from a tile's edge (see eco.tcl)
export ECO_BLOCK_KEEPOUT_UM = 4
# M3 tracks within this of a tile's west or east edge taken by signal
# obstructions on M2 and M3 for the ECO's route (see eco.tcl)
export ECO_BLOCK_EDGE_TRACK_NM = 32
# ahead of the ECO's route and repair: the port-clock trim, the input port
# registers' window, then tie cells split and moved to their loads. Run
# p19e's repair_design stopped after the trim (RSZ-0074) as it did without
# it, for want of pin access (e540e09)
export ECO_PRE_REPAIR_TCL = $(TOP_FLOW)/port_clock_trim.tcl $(TOP_FLOW)/port_window.tcl \
  $(TOP_FLOW)/tie_to_load.tcl
# the second round routes every net again, as the first: keeping the routes
# of nets under 16 pins stopped run p20e8's repair_design on RSZ-0074
# (u_bind/net20646, route to 1 of 4 pins), as p20e2's did before the first
# round destroyed those wires
# and adds the broadcast's useful skew: the falling stage's leaf leads lose
# delay-matching buffers until their hop into the tiles meets
# ECO_BCAST_SKEW_AIM_PS at SS, within the slack of the paths into the stage
export ECO2_PRE_REPAIR_TCL = $(TOP_FLOW)/port_clock_trim.tcl $(TOP_FLOW)/port_window.tcl \
  $(TOP_FLOW)/tie_to_load.tcl $(TOP_FLOW)/bcast_skew.tcl
export ECO2_CLEAR_FANOUT = 2
export ECO_BCAST_SKEW_AIM_PS = 20
# the third round takes the broadcast's first stage too and delays elements
# whose captured paths miss, and repairs setup to a 25 ps margin: run
# p20e10's reroute left 79 endpoints failing, 64 of them by less than 25 ps,
# on an estimate of -0.1 ps
export ECO3_PRE_REPAIR_TCL = $(ECO2_PRE_REPAIR_TCL)
export ECO3_CLEAR_FANOUT = 2
export ECO3_SETUP_MARGIN = 25
export ECO3_BCAST_SKEW_STAGES = 1 2
export ECO3_BCAST_SKEW_DELAY_MAX = 6
# the fourth keeps the wires of every net that the repair leaves, so that
# only changed nets are routed again and the rest keep their extraction
export ECO4_PRE_REPAIR_TCL = $(ECO3_PRE_REPAIR_TCL)
export ECO4_CLEAR_FANOUT = 2
export ECO4_SETUP_MARGIN = 10
export ECO4_BCAST_SKEW_STAGES = 1 2
export ECO4_BCAST_SKEW_DELAY_MAX = 6
export ECO4_KEEP_WIRES = 1
export ECO_PORT_WINDOW_HOLD_PS = 10
export ECO_PORT_WINDOW_SETUP_PS = 20
export ECO_PORT_WINDOW_STEPS = 2
export ECO_TIE_DISTANCE_UM = 20
export ECO_PORT_SKEW_TARGET_PS = 40
export ECO_PORT_SKEW_PASSES = 2
