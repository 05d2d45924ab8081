# Hunstanton-RAST build and check entry points. Results go to build/, which may
# be a link to a cache folder; every target rebuilds from committed files.

SHELL := /bin/bash
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIGNOFF_JOBS ?= 8

TILE_RTL := rtl/common/rast_pkg.sv $(filter-out rtl/common/rast_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/tile/*.sv)
TOP_RTL := $(TILE_RTL) $(wildcard rtl/top/*.sv)

.PHONY: test model vectors lint unit latency function early-tile early-top \
        tile-place tile-finish tile-views tile-eco top-synth top-place clean

# everything CI runs
test: model vectors lint unit latency function tile-place early-tile top-synth early-top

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

# sign-off checks that need only the sources
function:
	signoff run signoff/rast_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff-function/rast_tile -j $(SIGNOFF_JOBS)
	signoff run signoff/rast_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-function/rast_top -j $(SIGNOFF_JOBS)

# tile flow through detailed placement, the main partition; its report
# stage writes build/flow/rast_tile/placed.odb for the early sign-off
tile-place:
	bash scripts/tile_flow.sh report

# tile back end: clock tree, routes, GDS and final report; the hand-off views
# (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) into build/views/; the
# ECO stage on the routed tile as the flow variant eco
tile-finish:
	bash scripts/tile_flow.sh finish

tile-views:
	bash scripts/tile_flow.sh views

tile-eco:
	bash scripts/tile_flow.sh eco

# the top's synthesis, rast_tile a black box
top-synth:
	bash scripts/top_flow.sh synth

top-place:
	bash scripts/top_flow.sh place

early-tile:
	signoff run signoff/rast_tile.toml --early build/flow/rast_tile/placed.odb --out build/signoff-early/rast_tile -j $(SIGNOFF_JOBS)

early-top:
	signoff run signoff/rast_top.toml --early build/flow/rast_top/results/asap7/rast_top/base/1_2_yosys.v --out build/signoff-early/rast_top -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/*
