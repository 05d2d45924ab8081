SHELL := /bin/bash
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIGNOFF_JOBS ?= 8

TILE_RTL := rtl/common/rast_pkg.sv $(filter-out rtl/common/rast_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/tile/*.sv)
TOP_RTL := $(TILE_RTL) $(wildcard rtl/top/*.sv)

.PHONY: signoff test ci-function ci-tile ci-top ci-small model vectors lint unit latency function \
        early-tile early-top checks-tile-placed \
        tile-place tile-finish tile-views tile-eco tile-recover top-synth top-place top-recover scan-flush \
        scan-flush-top checks-tile checks-top scan-enable-selftest top-ir handoff handoff-check xcheck vt-selftest \
        flat-selftest vt-floor-selftest formal clean

# CI in four groups side by side on cores of their own, each group's output
# printed when it ends
test:
	$(MAKE) -j4 --output-sync=target ci-function ci-tile ci-top ci-small

ci-function:
	taskset -c 0-6 $(MAKE) function SIGNOFF_JOBS=7

ci-tile:
	FLOW_CPUS=7-10 bash scripts/tile_flow.sh gpl
	taskset -c 7-10 $(MAKE) early-tile scan-flush checks-tile-placed vt-floor-selftest SIGNOFF_JOBS=4 \
	  EARLY_TILE_DB=build/flow/rast_tile/gplaced.odb SCAN_TILE_DB=build/flow/rast_tile/gplaced.odb \
	  VT_FLOOR_DB=build/flow/rast_tile/gplaced.odb

ci-top:
	FLOW_CPUS=11-12 $(MAKE) top-synth
	taskset -c 11-12 $(MAKE) early-top SIGNOFF_JOBS=2

ci-small:
	taskset -c 13-14 $(MAKE) model vectors lint unit latency xcheck vt-selftest flat-selftest formal

# reference model unit tests
model:
	$(PYTHON) -m pytest -q model/test_model.py

# committed vectors equal the generators' output
vectors:
	$(PYTHON) model/gen_tile.py --check
	$(PYTHON) model/gen_top.py --check

lint:
	verilator --lint-only -Wno-fatal -Wno-DECLFILENAME --top-module rast_tile $(TILE_RTL) $(KIT_SEQ_MODEL)
	verilator --lint-only -Wno-fatal -Wno-DECLFILENAME --top-module rast_top $(TOP_RTL) $(KIT_SEQ_MODEL)

unit:
	for script in tests/unit/*/run.sh; do bash $$script || exit 1; done

latency:
	bash tests/latency/run.sh

# four-state reset check on generic netlists in Icarus, XCHECK_ARGS naming
# cases (--case top)
XCHECK_ARGS ?=
xcheck:
	$(PYTHON) tests/xcheck/run.py --tile-rtl "$(TILE_RTL)" --top-rtl "$(TOP_RTL)" $(XCHECK_ARGS)

# Vt recovery self-test, not in test. VT_SELFTEST_DB names a tile database in
# the tile flow's results folder (4_cts.odb) for the recovery's own case.
VT_SELFTEST_DB ?=
vt-selftest:
	$(PYTHON) tests/vt/selftest.py $(if $(VT_SELFTEST_DB),--db $(VT_SELFTEST_DB))

# the Vt mix check's RVT floor on a database as built and with every RVT cell
# made LVT
VT_FLOOR_DB ?= build/flow/rast_tile/results/asap7/rast_tile/$(TILE_FINAL_VARIANT)/6_final.odb
vt-floor-selftest:
	$(PYTHON) tests/vt/floor_selftest.py --db $(VT_FLOOR_DB)

# proofs that drawn changes of the descent and of setup's vertex window
# change no output, each with its self-test
formal:
	bash tests/formal/region_taken/run.sh
	bash tests/formal/window_live/run.sh

# flat timing's verdicts on a two-register design, met and missed
flat-selftest:
	$(PYTHON) tests/flat/selftest.py

# sign-off checks that need only the sources
function:
	signoff run signoff/rast_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff-function/rast_tile -j $(SIGNOFF_JOBS)
	signoff run signoff/rast_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-function/rast_top -j $(SIGNOFF_JOBS)

# tile through detailed placement, with placed.odb for the early sign-off
tile-place:
	bash scripts/tile_flow.sh report

# tile back end, views into build/views/, ECO (variant eco) and Vt recovery
# (variant rec)
tile-finish:
	bash scripts/tile_flow.sh finish

tile-views:
	bash scripts/tile_flow.sh views

tile-eco:
	bash scripts/tile_flow.sh eco

tile-recover:
	bash scripts/tile_flow.sh recover

# top with rast_tile as a black box
top-synth:
	bash scripts/top_flow.sh synth

top-place:
	bash scripts/top_flow.sh place

top-recover:
	bash scripts/top_flow.sh recover

EARLY_TILE_DB ?= build/flow/rast_tile/placed.odb
early-tile:
	signoff run signoff/rast_tile.toml --early $(EARLY_TILE_DB) --out build/signoff-early/rast_tile -j $(SIGNOFF_JOBS)

early-top:
	signoff run signoff/rast_top.toml --early build/flow/rast_top/results/asap7/rast_top/base/1_2_yosys.v --out build/signoff-early/rast_top -j $(SIGNOFF_JOBS)

# scan flush of the placed tile and the test's self-test, not yet in test
SCAN_TILE_DB ?= build/flow/rast_tile/placed.odb
SCAN_TILE_CHAINS ?= build/flow/rast_tile/scan_chains.json
SCAN_TILE_NETLIST ?= build/scan/rast_tile/netlist.v
SCAN_CPU ?=
SCAN_PIN := $(if $(SCAN_CPU),taskset -c $(SCAN_CPU))
scan-flush:
	$(SCAN_PIN) $(PYTHON) tests/scan/flush.py --top rast_tile --db $(SCAN_TILE_DB) \
	  --chains $(SCAN_TILE_CHAINS) --hold rst_n=1 --out build/scan/rast_tile
	$(SCAN_PIN) $(PYTHON) tests/scan/selftest.py --out build/scan/selftest \
	  --tile-run build/scan/rast_tile

# scan flush of the top with the tile's netlist from scan-flush, the reset
# synchronizer out of scan as in the top's flow settings, then the self-test
# with faults put into the top's chains JSON
scan-flush-top:
	@test -n "$(SCAN_TOP_DB)" -a -n "$(SCAN_TOP_CHAINS)" \
	  || { echo "scan-flush-top: set SCAN_TOP_DB and SCAN_TOP_CHAINS" >&2; exit 1; }
	$(SCAN_PIN) $(PYTHON) tests/scan/flush.py --top rast_top --db $(SCAN_TOP_DB) \
	  --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TOP_CHAINS) --tile-chains $(SCAN_TILE_CHAINS) \
	  --tile-module rast_tile --hold rst_n=1 --exclude 'u_rst/u_sync/*' --out build/scan/rast_top
	$(SCAN_PIN) $(PYTHON) tests/scan/selftest.py --out build/scan/selftest_top \
	  --top-run build/scan/rast_top

# layout checks of each level on its final database or latest stage (Vt mix,
# utilization, pins, scan enable, clock tree). checks-top takes the tile's
# insertion delay from the tile views that the top was built with, or from the
# file that checks-tile writes when CHECKS_BLOCK_INSERTION names it.
CHECKS_TILE_RESULTS ?= build/flow/rast_tile/results/asap7/rast_tile/base
CHECKS_TOP_RESULTS ?= build/flow/rast_top/results/asap7/rast_top/base
CHECKS_DB ?=
CHECKS_SDC ?=
CHECKS_TILE_VIEWS ?=
CHECKS_BLOCK_INSERTION ?=
CHECKS_CPU ?=
CHECKS_ARGS = $(if $(CHECKS_DB),--db $(CHECKS_DB)) $(if $(CHECKS_SDC),--sdc $(CHECKS_SDC)) \
              $(if $(CHECKS_CPU),--cpu $(CHECKS_CPU))
checks-tile:
	$(PYTHON) scripts/checks/run_checks.py tile --results $(CHECKS_TILE_RESULTS) \
	  --out build/checks/rast_tile $(CHECKS_ARGS)

# floorplan and scan checks on the tile's global placement (CI)
checks-tile-placed:
	$(PYTHON) scripts/checks/run_checks.py tile --results $(CHECKS_TILE_RESULTS) \
	  --db build/flow/rast_tile/gplaced.odb --before-tree --before-recovery --out build/checks/rast_tile_gpl $(CHECKS_ARGS)

checks-top:
	$(PYTHON) scripts/checks/run_checks.py top --results $(CHECKS_TOP_RESULTS) \
	  --out build/checks/rast_top $(CHECKS_ARGS) \
	  $(if $(CHECKS_TILE_VIEWS),--tile-views $(CHECKS_TILE_VIEWS)) \
	  $(if $(CHECKS_BLOCK_INSERTION),--block-insertion $(CHECKS_BLOCK_INSERTION))

# the scan enable check on bad copies of the final databases, outside test;
# the top's cases run when SCAN_ENABLE_TOP_DB names a database
SCAN_ENABLE_TILE_DB ?= build/flow/rast_tile/results/asap7/rast_tile/$(TILE_FINAL_VARIANT)/6_final.odb
SCAN_ENABLE_TOP_DB ?=
scan-enable-selftest:
	$(PYTHON) tests/scan_enable/selftest.py --tile-db $(SCAN_ENABLE_TILE_DB) --out build/checks/scan_enable_selftest \
	  $(if $(SCAN_ENABLE_TOP_DB),--top-db $(SCAN_ENABLE_TOP_DB)) $(if $(CHECKS_CPU),--cpu $(CHECKS_CPU))

# the top's static drop at the typical corner summed with the tile's own, on
# the global-routed top unless TOP_IR_STAGE names another stage
top-ir:
	bash scripts/top_flow.sh ir $(if $(TOP_IR_STAGE),TOP_IR_STAGE=$(TOP_IR_STAGE))

# hand-off views into build/handoff/, each read once as its user reads it.
# HANDOFF_ESTIMATE=5_1_grt, for tests only, writes the top's views of that
# stage with estimated wires into build/handoff-test/ and hands nothing off.
HANDOFF_CPUS ?= 8-9
handoff:
	FLOW_CPUS=$(HANDOFF_CPUS) TILE_FINAL_VARIANT=$(TILE_FINAL_VARIANT) bash scripts/handoff.sh

handoff-check:
	FLOW_CPUS=$(HANDOFF_CPUS) TILE_FINAL_VARIANT=$(TILE_FINAL_VARIANT) bash scripts/handoff.sh check

# both levels from a clean checkout to sign-off and the project's checks,
# hours long and outside CI. TILE_FINAL_VARIANT rec takes the tile through
# the ECO stage and the Vt recovery (eco or base stop earlier), and the
# databases before each recovery stay in their variants for the leakage
# report. The thread counts are those of the recorded runs (tile eight, top
# two).
SIGNOFF_TILE_CPUS ?= 0-7
SIGNOFF_TOP_CPUS ?= 8-9
TILE_FINAL_VARIANT ?= rec
TILE_FINAL_GDS = build/flow/rast_tile/results/asap7/rast_tile/$(TILE_FINAL_VARIANT)/6_final.gds
TOP_FINAL = build/flow/rast_top/results/asap7/rast_top/rec
signoff:
	FLOW_CPUS=$(SIGNOFF_TILE_CPUS) TILE_FINAL_VARIANT=$(TILE_FINAL_VARIANT) bash scripts/tile_flow.sh views
	signoff run signoff/rast_tile.toml -D flow_variant=$(TILE_FINAL_VARIANT) --out build/signoff/rast_tile -j 8
	$(MAKE) checks-tile CHECKS_TILE_RESULTS=build/flow/rast_tile/results/asap7/rast_tile/$(TILE_FINAL_VARIANT)
	$(MAKE) scan-flush SCAN_TILE_DB=build/flow/rast_tile/results/asap7/rast_tile/$(TILE_FINAL_VARIANT)/6_final.odb
	FLOW_CPUS=$(SIGNOFF_TOP_CPUS) TILE_FINAL_VARIANT=$(TILE_FINAL_VARIANT) bash scripts/top_flow.sh finish
	FLOW_CPUS=$(SIGNOFF_TOP_CPUS) TILE_FINAL_VARIANT=$(TILE_FINAL_VARIANT) bash scripts/top_flow.sh eco
	FLOW_CPUS=$(SIGNOFF_TOP_CPUS) TILE_FINAL_VARIANT=$(TILE_FINAL_VARIANT) TOP_RECOVER_SOURCE=eco \
	  bash scripts/top_flow.sh recover
	signoff run signoff/rast_top.toml -D flow_variant=rec -D tile_variant=$(TILE_FINAL_VARIANT) \
	  --out build/signoff/rast_top -j 8
	$(MAKE) checks-top top-ir CHECKS_TOP_RESULTS=$(TOP_FINAL)
	$(MAKE) scan-flush-top SCAN_TOP_DB=$(TOP_FINAL)/6_final.odb \
	  SCAN_TOP_CHAINS=build/flow/rast_top/scan_chains.json
	FLAT_THREADS=8 FLAT_TOP_NETLIST=$(TOP_FINAL)/6_final.v taskset -c $(SIGNOFF_TILE_CPUS) bash scripts/flat_sta.sh

clean:
	rm -rf build/*
