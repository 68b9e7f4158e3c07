# Cantaloupe-CRE build

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
THREADS      ?= 8
BUILD        := build/cre
DB           := $(BUILD)/db
KEYS         := $(BUILD)/keys
RTL          := $(sort $(wildcard rtl/*.sv))
OPENROAD     := openroad -no_init -threads $(THREADS) -exit
PYTHON_EXE   ?= python3
SYNTH        := bash flow/synth/run.sh
SIGNOFF      := signoff run signoff/cre.toml -j $(THREADS)
export THREADS BUILD DB

.PHONY: figures signoff-release signoff-eco signoff-spare signoff-metal release-config eco-config record handoff picture all synth floorplan place cts route eco final gds check-floorplan early own-checks views paths check-clocks signoff model bench unit-tests ci keys clean FORCE

# Remove a stage's output when its recipe fails, so that a half-written database never
# counts as built
.DELETE_ON_ERROR:

all: gds

# Stage inputs
SCRIPTS      := flow/scripts
FUNC_SDC     := constraints/cre_func.sdc
SHIFT_SDC    := constraints/cre_shift.sdc
COMMON_TCL   := $(SCRIPTS)/common.tcl $(SCRIPTS)/settings.tcl
COMMON_PD    := $(COMMON_TCL) $(SCRIPTS)/regions.tcl

SYNTH_INPUTS     := $(RTL) $(FUNC_SDC) $(wildcard flow/synth/*)
FLOORPLAN_INPUTS := $(FUNC_SDC) $(COMMON_PD) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/scan_swap.tcl
PLACE_INPUTS     := $(FUNC_SDC) $(COMMON_PD) $(SCRIPTS)/place.tcl $(SCRIPTS)/slices.tcl $(SCRIPTS)/scan_stitch.tcl \
                    $(wildcard $(SCRIPTS)/scan_enable_tree.tcl)
CTS_INPUTS       := $(FUNC_SDC) $(COMMON_PD) $(SCRIPTS)/cts.tcl $(wildcard $(SCRIPTS)/cts_*.tcl)
ROUTE_INPUTS     := $(FUNC_SDC) $(COMMON_PD) $(SCRIPTS)/route.tcl $(SCRIPTS)/layer_rc.tcl
EXTRACT_INPUTS   := $(COMMON_TCL) $(SCRIPTS)/extract.tcl
ECO_INPUTS       := $(FUNC_SDC) $(COMMON_PD) $(SCRIPTS)/eco.tcl
FINAL_INPUTS     := $(FUNC_SDC) $(COMMON_PD) $(SCRIPTS)/final.tcl
GDS_INPUTS       := $(SCRIPTS)/gds.py
VIEWS_INPUTS     := $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_PD) $(SCRIPTS)/views.tcl $(wildcard $(SCRIPTS)/views_*.tcl) \
                    $(wildcard $(SCRIPTS)/views_*.py)
PATHS_INPUTS     := $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_TCL) $(SCRIPTS)/paths.tcl

# Stage keys
# A stage runs when its key is newer than its output. The key lists the checksums of the
# stage's inputs and of the key before it, and it is rewritten only when that list changes,
# so new file dates alone run nothing. Each output depends on the stage before it only for
# order, since the upstream key already carries any change there.
STAGE_KEYS   := $(addprefix $(KEYS)/,synth floorplan place cts route extract eco final gds views paths)

$(KEYS)/synth:     $(SYNTH_INPUTS)
$(KEYS)/floorplan: $(KEYS)/synth $(FLOORPLAN_INPUTS)
$(KEYS)/place:     $(KEYS)/floorplan $(PLACE_INPUTS)
$(KEYS)/cts:       $(KEYS)/place $(CTS_INPUTS)
$(KEYS)/route:     $(KEYS)/cts $(ROUTE_INPUTS)
$(KEYS)/extract:   $(KEYS)/route $(EXTRACT_INPUTS)
$(KEYS)/eco:       $(KEYS)/route $(KEYS)/extract $(ECO_INPUTS)
$(KEYS)/final:     $(KEYS)/eco $(FINAL_INPUTS)
$(KEYS)/gds:       $(KEYS)/final $(GDS_INPUTS)
$(KEYS)/views:     $(KEYS)/final $(VIEWS_INPUTS)
$(KEYS)/paths:     $(KEYS)/views $(PATHS_INPUTS)

# Write a key only when its content changes
# The + runs this under make -n as well, so that a dry run lists exactly the stages that a
# real run would start. A dry run therefore writes the keys.
$(STAGE_KEYS): FORCE
	+@mkdir -p $(@D) && sha256sum $(sort $(filter-out FORCE,$^)) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "keys: $(@F) written"; fi

FORCE:

# Synthesis (OpenROAD-flow-scripts)
synth: $(BUILD)/synth/cre_top.v

$(BUILD)/synth/cre_top.v: $(KEYS)/synth
	$(SYNTH)

# Floorplan, macros, pins, taps, power grid and scan swap
floorplan: $(DB)/2_floorplan.odb

$(DB)/2_floorplan.odb: $(KEYS)/floorplan | $(BUILD)/synth/cre_top.v
	mkdir -p $(DB) $(BUILD)/logs
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

# Slice columns, global placement and scan stitching
place: $(DB)/3_place.odb

$(DB)/3_place.odb: $(KEYS)/place | $(DB)/2_floorplan.odb
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

# Slice sites, which the placement stage writes on its way
# The placed database is written after the list, so a list older than its database is current.
$(BUILD)/slices.tsv: | $(DB)/3_place.odb
	@test -s $@ || { echo "$@ was not written by the placement stage"; exit 1; }

# Clock tree and timing repair
cts: $(DB)/4_cts.odb

$(DB)/4_cts.odb: $(KEYS)/cts | $(DB)/3_place.odb
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log

# Clock insertion, skew and slew on the clock tree database
check-clocks: $(DB)/4_cts.odb
	python3 scripts/check_clocks.py $(DB)/4_cts.odb

# Global and detailed routing
route: $(DB)/5_route.odb

$(DB)/5_route.odb: $(KEYS)/route | $(DB)/4_cts.odb
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(BUILD)/logs/5_route.log

# Parasitics of the routed database
$(DB)/5_route.spef: $(KEYS)/extract | $(DB)/5_route.odb
	$(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(BUILD)/logs/5_extract.log

# ECO on the routed database
eco: $(DB)/6_eco.odb

$(DB)/6_eco.odb: $(KEYS)/eco | $(DB)/5_route.odb $(DB)/5_route.spef
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(BUILD)/logs/6_eco.log

# Fill, final database, netlist and DEF
final: $(BUILD)/final/cre_top.odb

$(BUILD)/final/cre_top.odb: $(KEYS)/final | $(DB)/6_eco.odb
	mkdir -p $(BUILD)/final
	$(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(BUILD)/logs/7_final.log

# GDS
gds: $(BUILD)/final/cre_top.gds

$(BUILD)/final/cre_top.gds: $(KEYS)/gds | $(BUILD)/final/cre_top.odb
	$(PYTHON_EXE) flow/scripts/gds.py 2>&1 | tee $(BUILD)/logs/8_gds.log

# Views of the final database under build folder $(1), each corner, mode and check in a session of its own
define write_views
	mkdir -p $(1)/views $(1)/logs
	BUILD=$(1) DB=$(1)/db VIEW_CORNER=ss $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(1)/logs/8_views_ss.log
	BUILD=$(1) DB=$(1)/db VIEW_CORNER=ss $(OPENROAD) flow/scripts/views_compare.tcl 2>&1 | tee $(1)/logs/8_views_compare_ss.log
	BUILD=$(1) DB=$(1)/db VIEW_CORNER=ff $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(1)/logs/8_views_ff.log
	BUILD=$(1) DB=$(1)/db VIEW_CORNER=ff $(OPENROAD) flow/scripts/views_compare.tcl 2>&1 | tee $(1)/logs/8_views_compare_ff.log
	BUILD=$(1) DB=$(1)/db VIEW_MODE=func VIEW_CORNER=ss $(OPENROAD) flow/scripts/views_sdc.tcl 2>&1 | tee $(1)/logs/8_views_sdc_func_ss.log
	BUILD=$(1) DB=$(1)/db VIEW_MODE=func VIEW_CORNER=ff $(OPENROAD) flow/scripts/views_sdc.tcl 2>&1 | tee $(1)/logs/8_views_sdc_func_ff.log
	BUILD=$(1) DB=$(1)/db VIEW_MODE=shift VIEW_CORNER=ss $(OPENROAD) flow/scripts/views_sdc.tcl 2>&1 | tee $(1)/logs/8_views_sdc_shift_ss.log
	BUILD=$(1) DB=$(1)/db VIEW_MODE=shift VIEW_CORNER=ff $(OPENROAD) flow/scripts/views_sdc.tcl 2>&1 | tee $(1)/logs/8_views_sdc_shift_ff.log
	BUILD=$(1) DB=$(1)/db $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(1)/logs/8_views.log
	BUILD=$(1) DB=$(1)/db VIEW_CORNER=ss $(OPENROAD) flow/scripts/views_derate.tcl 2>&1 | tee $(1)/logs/8_views_derate_ss.log
	BUILD=$(1) DB=$(1)/db VIEW_CORNER=ff $(OPENROAD) flow/scripts/views_derate.tcl 2>&1 | tee $(1)/logs/8_views_derate_ff.log
endef

# Hand-off views: abstract, late and early timing models and parasitics at SS and FF, netlist,
# constraints of each mode and corner, and the models against flat timing, bare and derated
views: $(BUILD)/views/cre_top.lef

$(BUILD)/views/cre_top.lef: $(KEYS)/views | $(BUILD)/final/cre_top.odb
	$(call write_views,$(BUILD))

# Worst paths by group from the views' extracted parasitics, each mode and corner in its own session
PATHS := $(foreach mode,func shift,$(foreach corner,ss ff,$(BUILD)/reports/paths_$(mode)_$(corner).rpt))

paths: $(PATHS)

$(BUILD)/reports/paths_%.rpt: $(KEYS)/paths | $(BUILD)/views/cre_top.lef
	$(call write_paths,$(BUILD),$*)

define write_paths
	BUILD=$(1) DB=$(1)/db PATHS_MODE=$(word 1,$(subst _, ,$(2))) PATHS_CORNER=$(word 2,$(subst _, ,$(2))) \
	  $(OPENROAD) flow/scripts/paths.tcl 2>&1 | tee $(1)/logs/9_paths_$(2).log
endef

# Release figures from each build's own sign-off and check reports, for the README
figures:
	python3 scripts/figures.py --signoff build/signoff/cre --build $(BUILD) --out runs/figures/release-1.0.txt
	python3 scripts/figures.py --signoff build/signoff/cre_eco --build $(ECO_BUILD) --out runs/figures/release-1.1.txt
	python3 scripts/figures.py --signoff build/signoff/cre_spare --build $(SPARE_BUILD) --out runs/figures/release-1.2.txt
	python3 scripts/figures.py --signoff build/signoff/cre_metal --build $(METAL_BUILD) --out runs/figures/release-1.3.txt

# Hand-off constraints timed with the views alone, where the sign-off tool cannot be seen
handoff: $(BUILD)/views/cre_top.lef
	bash tests/handoff/run.sh

# The project's own sign-off scripts, each run even when an earlier one fails
own-checks: $(BUILD)/final/cre_top.gds
	bash scripts/own_checks.sh

# Functional ECO of release 1.1 on the final database
include eco/eco.mk

# Spare cells of release 1.2
include spare/spare.mk

# Metal-only fix of release 1.3
include metal/metal.mk

# README picture: release 1.3's final layout with the fix's wires in magenta and a yellow box round
# each spare that it takes, in 48 colours, small enough for the README
picture: $(METAL_BUILD)/final/cre_top.odb
	BUILD=$(METAL_BUILD) python3 metal/picture.py
	convert $(METAL_BUILD)/reports/metal_layout.png -fill magenta -stroke magenta -strokewidth 1 \
	  -draw "$$(cat $(METAL_BUILD)/reports/metal_wires.draw)" -fill none -stroke yellow -strokewidth 2 \
	  -draw "$$(cat $(METAL_BUILD)/reports/metal_cells.draw)" -alpha off -colors 48 -define png:compression-level=9 \
	  -set comment "Generated by make picture from release 1.3's final database" runs/img/layout.png

# The sign-off recipes call make by name rather than through $(MAKE), so that make -n only prints
# them instead of running the sign-off.
# Whole sign-off from a clean build: release 1.0, the ECO of release 1.1 and the spares of
# release 1.2, each with the signoff command and the own scripts, and the hand-off constraints
# of releases 1.1 and 1.2. Each run compares its figures with runs/signoff.csv. With make -j2
# the next release is built while the one before it is signed off.
signoff: signoff-release signoff-eco signoff-spare signoff-metal

signoff-release: $(BUILD)/final/cre_top.gds $(BUILD)/views/cre_top.lef $(PATHS)
	status=0; \
	$(SIGNOFF) --out build/signoff/cre 2>&1 | tee $(BUILD)/logs/signoff.log || status=1; \
	bash scripts/own_checks.sh || status=1; \
	exit $$status

signoff-eco: $(ECO_BUILD)/final/cre_top.gds $(ECO_BUILD)/views/cre_top.lef $(ECO_PATHS) $(ECO_BUILD)/reports/eco.rpt \
             | signoff-release
	status=0; \
	$(ECO_SIGNOFF) --out build/signoff/cre_eco 2>&1 | tee $(ECO_BUILD)/logs/signoff.log || status=1; \
	make --no-print-directory THREADS=$(THREADS) eco-checks || status=1; \
	BUILD=$(ECO_BUILD) bash tests/handoff/run.sh || status=1; \
	exit $$status

signoff-spare: $(SPARE_BUILD)/final/cre_top.gds $(SPARE_BUILD)/views/cre_top.lef $(SPARE_PATHS) \
               $(SPARE_BUILD)/reports/eco.rpt | signoff-eco
	status=0; \
	$(SPARE_SIGNOFF) --out build/signoff/cre_spare 2>&1 | tee $(SPARE_BUILD)/logs/signoff.log || status=1; \
	make --no-print-directory THREADS=$(THREADS) spare-checks || status=1; \
	BUILD=$(SPARE_BUILD) bash tests/handoff/run.sh || status=1; \
	exit $$status

signoff-metal: $(METAL_BUILD)/final/cre_top.gds $(METAL_BUILD)/views/cre_top.lef $(METAL_PATHS) \
               $(METAL_BUILD)/reports/eco.rpt | signoff-spare
	status=0; \
	$(METAL_SIGNOFF) --out build/signoff/cre_metal 2>&1 | tee $(METAL_BUILD)/logs/signoff.log || status=1; \
	make --no-print-directory THREADS=$(THREADS) metal-checks || status=1; \
	BUILD=$(METAL_BUILD) bash tests/handoff/run.sh || status=1; \
	exit $$status

# Record the sign-off figures of every release in runs/signoff.csv, after a change that is
# meant to move them
record: $(BUILD)/final/cre_top.gds $(BUILD)/views/cre_top.lef $(PATHS) $(ECO_BUILD)/final/cre_top.gds \
        $(ECO_BUILD)/views/cre_top.lef $(ECO_PATHS) $(SPARE_BUILD)/final/cre_top.gds $(SPARE_BUILD)/views/cre_top.lef \
        $(SPARE_PATHS) $(METAL_BUILD)/final/cre_top.gds $(METAL_BUILD)/views/cre_top.lef $(METAL_PATHS)
	$(SIGNOFF) --record --out build/signoff/cre
	$(ECO_SIGNOFF) --record --out build/signoff/cre_eco
	$(SPARE_SIGNOFF) --record --out build/signoff/cre_spare
	$(METAL_SIGNOFF) --record --out build/signoff/cre_metal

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
	bash tests/write_ports/run.sh

# Testbench and mutants under sign-off
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The lock and design checks of releases 1.0 and 1.1, which need only their sources
release-config:
	$(SIGNOFF) --only lock,design --out build/signoff/release_config

eco-config: $(ECO_BUILD)/src/applied
	$(ECO_SIGNOFF) --only lock,design --out build/signoff/eco_config

# Continuous integration: the newest release's unit tests, testbench, coverage and mutants, the
# lock and design checks of every release, and the flow through placement. The testbenches of
# releases 1.0 and 1.1 run in make signoff.
ci: unit-tests metal-unit-tests metal-bench release-config eco-config spare-config metal-config place \
    check-floorplan early

# Adopt a build folder that has outputs but no keys, such as a restored one, without running
# a stage: write every key and date it back to 1970, so that every output present counts as
# current. Nothing checks that those outputs were built from this checkout's inputs.
keys: $(STAGE_KEYS)
	touch -d @0 $^

clean:
	rm -rf $(BUILD)

