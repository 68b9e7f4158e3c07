# Cantaloupe-CRE build

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
THREADS      ?= 8
BUILD        := build/cre
DB           := $(BUILD)/db
RTL          := $(sort $(wildcard rtl/*.sv))
OPENROAD     := openroad -no_init -threads $(THREADS) -exit
SIGNOFF      := signoff run signoff/cre.toml -j $(THREADS)
COMMON_PD    := flow/scripts/common.tcl flow/scripts/settings.tcl flow/scripts/regions.tcl
export THREADS BUILD DB

.PHONY: all synth floorplan place check-floorplan early model bench unit-tests ci clean

all: place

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
