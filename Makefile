# Cantaloupe-CRE build

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
THREADS      ?= 8
BUILD        := build/cre
DB           := $(BUILD)/db
RTL          := $(sort $(wildcard rtl/*.sv))
OPENROAD     := openroad -no_init -threads $(THREADS) -exit
PYTHON_EXE   ?= python3
SIGNOFF      := signoff run signoff/cre.toml -j $(THREADS)
COMMON_PD    := flow/scripts/common.tcl flow/scripts/settings.tcl flow/scripts/regions.tcl
export THREADS BUILD DB

.PHONY: all synth floorplan place cts route eco final gds check-floorplan early own-checks views check-clocks signoff model bench unit-tests ci clean

all: gds

# Synthesis (OpenROAD-flow-scripts)
synth: $(BUILD)/synth/cre_top.v

$(BUILD)/synth/cre_top.v: $(RTL) constraints/cre_func.sdc $(wildcard flow/synth/*)
	bash flow/synth/run.sh

# Floorplan, macros, pins, taps, power grid and scan swap
floorplan: $(DB)/2_floorplan.odb

$(DB)/2_floorplan.odb: $(BUILD)/synth/cre_top.v constraints/cre_func.sdc $(COMMON_PD) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl
	mkdir -p $(DB) $(BUILD)/logs
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

# Slice columns, global placement and scan stitching
place: $(DB)/3_place.odb

$(DB)/3_place.odb: $(DB)/2_floorplan.odb $(COMMON_PD) flow/scripts/place.tcl flow/scripts/slices.tcl flow/scripts/scan_stitch.tcl
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

# Clock tree and timing repair
cts: $(DB)/4_cts.odb

$(DB)/4_cts.odb: $(DB)/3_place.odb $(COMMON_PD) flow/scripts/cts.tcl $(wildcard flow/scripts/cts_*.tcl)
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log

# Clock insertion, skew and slew on the clock tree database
check-clocks: $(DB)/4_cts.odb
	python3 scripts/check_clocks.py $(DB)/4_cts.odb

# Global and detailed routing
route: $(DB)/5_route.odb

$(DB)/5_route.odb: $(DB)/4_cts.odb $(COMMON_PD) flow/scripts/route.tcl
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(BUILD)/logs/5_route.log

# Parasitics of the routed database
$(DB)/5_route.spef: $(DB)/5_route.odb flow/scripts/common.tcl flow/scripts/extract.tcl
	$(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(BUILD)/logs/5_extract.log

# ECO on the routed database
eco: $(DB)/6_eco.odb

$(DB)/6_eco.odb: $(DB)/5_route.odb $(DB)/5_route.spef $(COMMON_PD) flow/scripts/eco.tcl
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(BUILD)/logs/6_eco.log

# Fill, final database, netlist and DEF
final: $(BUILD)/final/cre_top.odb

$(BUILD)/final/cre_top.odb: $(DB)/6_eco.odb $(COMMON_PD) flow/scripts/final.tcl
	mkdir -p $(BUILD)/final
	$(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(BUILD)/logs/7_final.log

# GDS
gds: $(BUILD)/final/cre_top.gds

$(BUILD)/final/cre_top.gds: $(BUILD)/final/cre_top.odb flow/scripts/gds.py
	$(PYTHON_EXE) flow/scripts/gds.py 2>&1 | tee $(BUILD)/logs/8_gds.log

# Hand-off views: abstract, timing models and parasitics at SS and FF, netlist, constraints
views: $(BUILD)/views/cre_top.lef

$(BUILD)/views/cre_top.lef: $(BUILD)/final/cre_top.odb constraints/cre_func.sdc $(COMMON_PD) flow/scripts/views.tcl
	mkdir -p $(BUILD)/views $(BUILD)/logs
	VIEW_CORNER=ss $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(BUILD)/logs/8_views_ss.log
	VIEW_CORNER=ff $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(BUILD)/logs/8_views_ff.log
	$(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(BUILD)/logs/8_views.log

# The project's own sign-off scripts, each run even when an earlier one fails
own-checks: $(BUILD)/final/cre_top.gds
	bash scripts/own_checks.sh

# Whole sign-off from a clean build: the signoff command, then the own scripts
signoff: $(BUILD)/final/cre_top.gds $(BUILD)/views/cre_top.lef
	status=0; \
	$(SIGNOFF) --record --out build/signoff/cre 2>&1 | tee $(BUILD)/logs/signoff.log || status=1; \
	bash scripts/own_checks.sh || status=1; \
	exit $$status

# Floorplan and scan targets on the placed design
check-floorplan: $(DB)/3_place.odb
	python3 scripts/check_floorplan.py

# Constraints and taps on the placed design
early: $(DB)/3_place.odb
	$(SIGNOFF) --early $(DB)/3_place.odb --out build/signoff/early

# Protocol models (outside CI)
model:
	bash murphi/run.sh

# Unit tests and the reference model
unit-tests:
	python3 -m pytest -q tests/test_model.py
	bash tests/lanes/run.sh
	bash tests/fabric/run.sh

# Testbench and mutants under sign-off
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Continuous integration
ci: unit-tests bench place check-floorplan early

clean:
	rm -rf $(BUILD)
