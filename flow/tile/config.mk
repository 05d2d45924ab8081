export TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO := $(abspath $(TILE_FLOW)/../..)
export COMMON_FLOW := $(REPO)/flow/common

export DESIGN_NAME = rast_tile
export DESIGN_NICKNAME = rast_tile
export PLATFORM = asap7

# design, read from the run's copy of rtl/ in RTL_DIR so that edits in the
# tree during a run don't restart it
RTL_DIR ?= $(REPO)/rtl
export VERILOG_FILES = $(RTL_DIR)/common/rast_pkg.sv \
                       $(filter-out %/rast_pkg.sv,$(sort $(wildcard $(RTL_DIR)/common/*.sv))) \
                       $(sort $(wildcard $(RTL_DIR)/tile/*.sv))
export VERILOG_TOP_PARAMS = STAMP_SAMPLES 8
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REPO)/constraints/rast_tile.sdc
# SDC_FILE is gone after the floorplan, so the clock tree hook reads the SDC here
export BLOCK_SDC_FILE = $(SDC_FILE)
# the SDC sets its period from the mode, which the flow can't parse for ABC
export ABC_CLOCK_PERIOD_IN_PS = 943

# dont-use list, passed as DONT_USE_CELLS on make's command line, the only
# place that overrides the platform's list. It holds the platform's
# congestion list, flops other than RVT, DFFHQx4 (no scan twin) and clock
# gates other than LVT.
export TILE_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                             DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
                             *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL \
                             SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL \
                             ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

# Vt flavours
# LVT comes first so that tie cells, hold and clock buffers are LVT. RVT is
# for the flops and SLVT for the resizer on critical paths, within 28% of
# cells.
export ASAP7_USE_VT = LVT RVT SLVT
# the descent's child tests and row adds map in SLVT. They are the tile's
# longest paths (two 63-bit adds a cycle) and about 20% of its cells, inside
# the 28% cap with the resizer's own SLVT (4% at placement, runs t2 and t3r).
# rast_region_prefix holds the levels of the row adds' carry prefix.
export SYNTH_FAST_MODULES = rast_region_rows rast_region_prefix rast_region_test
export FAST_VT_TAG = SL

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis with clock gating, every unit kept as a module
export SYNTH_SCRIPT = $(COMMON_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# no stock FAx1/HAxp5 adder map and no generic ABC pass inside synth, since
# ABC maps the whole netlist once for speed at 943 ps
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# registers keep the RTL's names and state codes, so that the rtl check pairs
# the region queue's entries: memory widening folds slot[0..5] of 232 bits
# into three words of 464 (2,320 next states differed on run t23's netlist)
export SYNTH_RTL_NAMES = 1

# floorplan, fixed at RTL freeze
# the core holds the frozen RTL's synthesized area with scan (12,215.2 um2,
# run t14) at 60%, rounded up to two rows. Three rows of margin keep the die
# within the outline goal of 21,000 um2. The synth stage writes this
# derivation to core_size.mk as a record (core_size.py).
export DIE_AREA = 0 0 144.720 144.720
export CORE_AREA = 0.810 0.810 143.910 143.910
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan_post.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# pins, placed by the hook ahead of the stock pin placer
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl

# placement
# chains are stitched after the first placement. Cells spread to 20% of the
# free space above the utilization, which leaves room for tree, repair and
# hold buffers.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/place_skip_io_post.tcl
export SCAN_CHAINS_JSON = $(WORK_HOME)/scan_chains.json
export PLACE_REPORT = $(WORK_HOME)/place_report.txt
export PLACE_IMAGE = $(WORK_HOME)/placement.png
export PLACE_DENSITY_LB_ADDON = 0.20
# setup repair with ideal clocks before and after legalization, as at the
# top. The head RTL placed at -88.8 ps (run t10) and -103.3 ps (run t11) on
# the descent's select decode and the setup unit's multiplier, which the
# stock step repairs only for slew.
export POST_RESIZE_TCL = $(COMMON_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_dp_post.tcl
# the bounds of the repair after the tree (below) for each round
export PLACE_TNS_END_PERCENT = $(CTS_TNS_END_PERCENT)
export PLACE_REPAIR_MAX_ITERATIONS = $(CTS_REPAIR_MAX_ITERATIONS)
# rounds of repair and legalization after the first legalization, a bound
# on the stage's time
export PLACE_REPAIR_ROUNDS = 3

# routing, signals on M2 (the platform's lowest) to M5
export MAX_ROUTING_LAYER = M5

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(COMMON_FLOW)/cts_pre.tcl
# the free registers' branch moved onto the trunk, gated branches delayed to
# the free registers' arrival, then the common repair (flow/tile/cts_post.tcl)
export POST_CTS_TCL = $(TILE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# hold repaired 10 ps beyond the 8 ps uncertainty, as margin for the
# estimate before routing
export HOLD_SLACK_MARGIN = 10
export CTS_REPORT = $(WORK_HOME)/cts_report.txt
# the tree's setup repair works on the worst 5% of failing endpoints and
# stops after 1,000 moves. Sign-off judges the worst slack, and the rest
# follow the same two descent stages. Run t7's repair at 100% made no gain
# worth an hour after its first 1,000 of 3,210 moves (-90.2 ps at 1,000,
# -85.8 ps at best, -92.4 ps when stopped).
export CTS_TNS_END_PERCENT = 5
export CTS_REPAIR_MAX_ITERATIONS = 1000

# global route
# the hook repairs in place of the stock incremental repair, so that its
# moves are bounded like the tree's
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/grt_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_REPAIR = 1
# slew and capacitance with 20% to spare, the spread between the global
# route's estimate and sign-off's extraction on the worst pins of run t8
export GRT_SLEW_MARGIN = 20
export GRT_TNS_END_PERCENT = $(CTS_TNS_END_PERCENT)
# run t11's ECO repair on global-route parasitics took 269 s for 300 setup
# moves and 945 hold buffers, so 500 moves bound the stage
export GRT_REPAIR_MAX_ITERATIONS = 500
export GRT_REPORT = $(WORK_HOME)/grt_report.txt
export GRT_IMAGE = $(WORK_HOME)/grt_congestion.png
export GRT_MAP = $(WORK_HOME)/grt_congestion_map.csv

# detailed route
# at most 20 search-and-repair iterations bound a pass's run time, since the
# first takes about 32 minutes on 4 cores at 102,000 cells. A run that
# closes timing may take the stock 64.
export DETAILED_ROUTE_END_ITERATION = 20

# fill, passed as FILL_CELLS on make's command line
# fillers only, since decap placed after routing can break spacing to the
# wires and the tile's grid needs none. Every flavour has its own fillers
# because a gap takes the implant of its neighbours (DPL-0050 with LVT
# fillers alone).
export TILE_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                         FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
                         FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# finish
export FINISH_REPORT = $(WORK_HOME)/finish_report.txt
export FINISH_IMAGE = $(WORK_HOME)/finish_layout.png

# ECO
# setup is repaired at every failing endpoint, since with the repair in the
# tree and global-route stages the routed tile leaves few (run t16, -13.2 ps
# worst and -0.33 ns in all). Run t3b's 1,581 endpoints had called for 5%.
# The 5 ps setup margin on the extraction covers the few ps by which the
# incremental route moves it.
export ECO_TNS_END_PERCENT = 100
export ECO_SETUP_MARGIN = 5
# slew repaired in the ECO with 20% to spare, the spread between the global
# route's estimate and sign-off's extraction on the worst pins of run t8
# (357 ps at sign-off on pins that the flow passed under 320)
export ECO_SLEW_MARGIN = 20
# rounds of slew repair on the extraction of the round's own routes, each
# routing again only the nets that it changed
export ECO_SLEW_ROUNDS = 2
# setup moves of the ECO's repair. Run t8's held at -112.4 ps from move 100
# to 1,120, so 300 bound the round while its total slack still improves.
export ECO_REPAIR_MAX_ITERATIONS = 300
# detailed-route tries of the ECO. Each try after a DRT-1231 stop (a pin
# without access point) first destroys the wires of the named pins' nets, and
# three leave room for a second such stop after the first repair of run t8's
# kind. At 2, ECO_CLEAR_FANOUT unroutes every signal net before the route,
# since run t16's ECO stopped on such pins of untouched nets in every try,
# first on scan enable nets of 33 to 80 pins and then on a two-pin hold
# buffer net.
export ECO_ROUTE_TRIES = 3
export ECO_CLEAR_FANOUT = 2
# useful skew on the failing paths' launch registers ahead of the repair,
# with this much slack kept into and out of each moved register
export ECO_PRE_REPAIR_TCL = $(TILE_FLOW)/eco_clock_lead.tcl
export ECO_CLOCK_LEAD_MARGIN_PS = 10
export ECO_CLOCK_LEAD_PASSES = 3
# the slowest clock pin that a moved register may take, at SS on placement
# parasitics: sign-off's 60 ps limit at TT, taken at SS. On t23's tree with
# the lead's moves, no register clock pin within it at SS was over 46.4 ps at
# TT, on the same parasitics.
export ECO_CLOCK_LEAD_SLEW_PS = 60
# and lag on the failing paths' capture registers, by chains of this buffer
export ECO_CLOCK_LAG_CELL = BUFx2_ASAP7_75t_L
# the delay assumed for one of them at the slow corner driving one clock
# pin, not yet measured on a routed round
export ECO_CLOCK_LAG_STEP_PS = 15

# views, typical from the platform's TT libraries
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
