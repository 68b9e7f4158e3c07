# Cantaloupe-CRE build

SHELL        := /bin/bash
THREADS      ?= 8
BUILD        := build/cre
DB           := $(BUILD)/db
RTL          := $(sort $(wildcard rtl/*.sv))
OPENROAD     := openroad -no_init -threads $(THREADS) -exit
export THREADS BUILD DB

.PHONY: all synth floorplan place model bench ci clean

all: place

# Synthesis (OpenROAD-flow-scripts)
synth: $(BUILD)/synth/cre_top.v

$(BUILD)/synth/cre_top.v: $(RTL) constraints/cre_func.sdc $(wildcard flow/synth/*)
	bash flow/synth/run.sh

# Floorplan, macros, pins, taps, power grid and scan swap
floorplan: $(DB)/2_floorplan.odb

$(DB)/2_floorplan.odb: $(BUILD)/synth/cre_top.v flow/scripts/floorplan.tcl
	mkdir -p $(DB) $(BUILD)/logs
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

# Slice columns, global placement and scan stitching
place: $(DB)/3_place.odb

$(DB)/3_place.odb: $(DB)/2_floorplan.odb flow/scripts/place.tcl
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

# Protocol models (outside CI)
model:
	bash murphi/run.sh

clean:
	rm -rf $(BUILD)
