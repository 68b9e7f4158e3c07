# Metal-only fix of release 1.3
# Included after the spare stage's rules: the fix starts from release 1.2's final database and keys
# each step on the checksums of its inputs, as the earlier releases do.

METAL_BUILD   := build/metal
METAL_DB      := $(METAL_BUILD)/db
METAL_KEYS    := $(METAL_BUILD)/keys
METAL_PATCHES := eco/retire_stalls.patch eco/start_late.patch eco/start_late_tests.patch
METAL_START   := $(SPARE_BUILD)/final/cre_top.odb
METAL_ENV     := BUILD=$(METAL_BUILD) DB=$(METAL_DB)
METAL_SOURCES := $(RTL) $(wildcard constraints/* flow/synth/*) design.json \
                 $(shell find tb tests model sim -type f -not -path '*/__pycache__/*')
METAL_SIGNOFF := signoff run signoff/cre_metal.toml -j $(THREADS)
METAL_PATHS   := $(foreach mode,func shift,$(foreach corner,ss ff,$(METAL_BUILD)/reports/paths_$(mode)_$(corner).rpt))
METAL_PYTHON  := openroad -no_init -threads 1 -python -exit

.PHONY: metal metal-src metal-synth metal-map metal-route metal-check metal-final metal-gds metal-views \
        metal-paths metal-report metal-masks metal-checks metal-unit-tests metal-bench metal-config metal-keys \
        metal-clean

metal: metal-report

# Stage keys, as for the earlier releases
METAL_STAGE_KEYS := $(addprefix $(METAL_KEYS)/,src synth map route extract check final gds views paths report)

$(METAL_KEYS)/src:     $(METAL_PATCHES) metal/src.sh eco/src.sh $(METAL_SOURCES)
# Synthesis keys on the RTL patches and the sources that it reads, so that a change of the tests
# alone renews the copy but not the layout
$(METAL_KEYS)/synth:   eco/retire_stalls.patch eco/start_late.patch metal/src.sh eco/src.sh eco/synth.sh $(RTL) \
                       $(wildcard constraints/* flow/synth/*) design.json
$(METAL_KEYS)/map:     $(METAL_KEYS)/synth $(ECO_KEYS)/synth $(SPARE_KEYS)/final eco/netlist.py eco/cones.py \
                       metal/diff.py metal/map.py spare/groups.tsv
$(METAL_KEYS)/route:   $(METAL_KEYS)/map metal/patch.py metal/route.tcl metal/verify.py spare/wires.py $(COMMON_TCL)
$(METAL_KEYS)/extract: $(METAL_KEYS)/route $(EXTRACT_INPUTS)
$(METAL_KEYS)/check:   $(METAL_KEYS)/extract metal/check.tcl $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_TCL)
$(METAL_KEYS)/final:   $(METAL_KEYS)/check $(FINAL_INPUTS)
$(METAL_KEYS)/gds:     $(METAL_KEYS)/final $(GDS_INPUTS)
$(METAL_KEYS)/views:   $(METAL_KEYS)/final $(VIEWS_INPUTS)
$(METAL_KEYS)/paths:   $(METAL_KEYS)/views $(PATHS_INPUTS)
$(METAL_KEYS)/report:  $(METAL_KEYS)/gds eco/timing.tcl eco/chains.tcl eco/report.py metal/masks.py metal/spares.py

$(METAL_STAGE_KEYS): FORCE
	+@mkdir -p $(@D) && sha256sum $(sort $(filter-out FORCE,$^)) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "keys: metal $(@F) written"; fi

# Patched copy of the sources, release 1.1's patch first
metal-src: $(METAL_BUILD)/src/applied

$(METAL_BUILD)/src/applied: $(METAL_KEYS)/src
	mkdir -p $(METAL_BUILD)/logs
	METAL_BUILD=$(METAL_BUILD) bash metal/src.sh $(METAL_PATCHES) 2>&1 | tee $(METAL_BUILD)/logs/0_src.log
	touch $@

# Synthesis of the patched RTL with the release's script
metal-synth: $(METAL_BUILD)/synth/cre_top.v

$(METAL_BUILD)/synth/cre_top.v: $(METAL_KEYS)/synth | $(METAL_BUILD)/src/applied
	ECO_BUILD=$(METAL_BUILD) bash eco/synth.sh 2>&1 | tee $(METAL_BUILD)/logs/1_synth.log

# Changed endpoints against release 1.1's synthesis, which release 1.2 leaves as it is, and the
# spares that build them
metal-map: $(METAL_BUILD)/plan/plan.tsv

$(METAL_BUILD)/plan/plan.tsv: $(METAL_KEYS)/map | $(METAL_BUILD)/synth/cre_top.v $(ECO_BUILD)/synth/cre_top.v $(METAL_START)
	mkdir -p $(@D) $(METAL_BUILD)/reports
	python3 eco/netlist.py $(ECO_BUILD)/synth/cre_top.v $(@D)/release_synth.json 2>&1 | tee $(METAL_BUILD)/logs/2_map.log
	python3 eco/netlist.py $(METAL_BUILD)/synth/cre_top.v $(@D)/metal_synth.json 2>&1 | tee -a $(METAL_BUILD)/logs/2_map.log
	python3 eco/netlist.py $(METAL_START) $(@D)/release_final.json 2>&1 | tee -a $(METAL_BUILD)/logs/2_map.log
	python3 metal/diff.py $(@D)/release_synth.json $(@D)/metal_synth.json --report $(METAL_BUILD)/reports/metal_diff.rpt \
	  2>&1 | tee -a $(METAL_BUILD)/logs/2_map.log
	python3 metal/map.py $(@D)/release_final.json spare/groups.tsv --plan $@ \
	  --report $(METAL_BUILD)/reports/metal_map.rpt 2>&1 | tee -a $(METAL_BUILD)/logs/2_map.log

# Connections on release 1.2's final database, and the changed nets routed against every other wire
metal-route: $(METAL_DB)/5_route.odb

$(METAL_DB)/5_route.odb: $(METAL_KEYS)/route | $(METAL_BUILD)/plan/plan.tsv
	mkdir -p $(METAL_DB) $(METAL_BUILD)/reports
	$(METAL_PYTHON) metal/patch.py $(METAL_START) $(METAL_BUILD)/plan/plan.tsv $(METAL_DB)/1_patched.odb \
	  --nets $(METAL_BUILD)/plan/changed_nets.txt 2>&1 | tee $(METAL_BUILD)/logs/3_patch.log
	$(METAL_ENV) $(OPENROAD) metal/route.tcl 2>&1 | tee $(METAL_BUILD)/logs/4_route.log
	$(METAL_PYTHON) metal/verify.py $(METAL_START) $(METAL_DB)/2_routed.odb $(METAL_BUILD)/plan/changed_nets.txt \
	  --out $@ 2>&1 | tee $(METAL_BUILD)/logs/4_verify.log

# Parasitics, and the checks that would ask for repair
$(METAL_DB)/5_route.spef: $(METAL_KEYS)/extract | $(METAL_DB)/5_route.odb
	$(METAL_ENV) $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(METAL_BUILD)/logs/5_extract.log

metal-check: $(METAL_DB)/6_eco.odb

$(METAL_DB)/6_eco.odb: $(METAL_KEYS)/check | $(METAL_DB)/5_route.spef
	$(METAL_ENV) $(OPENROAD) metal/check.tcl 2>&1 | tee $(METAL_BUILD)/logs/6_check.log

# Final database, netlist, DEF, parasitics, picture and GDS
metal-final: $(METAL_BUILD)/final/cre_top.odb

$(METAL_BUILD)/final/cre_top.odb: $(METAL_KEYS)/final | $(METAL_DB)/6_eco.odb
	mkdir -p $(@D)
	$(METAL_ENV) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(METAL_BUILD)/logs/7_final.log

metal-gds: $(METAL_BUILD)/final/cre_top.gds

$(METAL_BUILD)/final/cre_top.gds: $(METAL_KEYS)/gds | $(METAL_BUILD)/final/cre_top.odb
	BUILD=$(METAL_BUILD) $(PYTHON_EXE) flow/scripts/gds.py 2>&1 | tee $(METAL_BUILD)/logs/8_gds.log

# Hand-off views and worst paths of release 1.3
metal-views: $(METAL_BUILD)/views/cre_top.lef

$(METAL_BUILD)/views/cre_top.lef: $(METAL_KEYS)/views | $(METAL_BUILD)/final/cre_top.odb
	$(call write_views,$(METAL_BUILD))

metal-paths: $(METAL_PATHS)

$(METAL_BUILD)/reports/paths_%.rpt: $(METAL_KEYS)/paths | $(METAL_BUILD)/views/cre_top.lef
	$(call write_paths,$(METAL_BUILD),$*)

# Cells, nets, slack and chains against release 1.2, the mask change list and the spares left
metal-report: $(METAL_BUILD)/reports/eco.rpt

$(METAL_BUILD)/reports/eco.rpt: $(METAL_KEYS)/report | $(METAL_BUILD)/final/cre_top.gds
	ECO_TIMING_LABEL=before ECO_TIMING_DB=$(METAL_START) $(METAL_ENV) $(OPENROAD) eco/timing.tcl 2>&1 | \
	  tee $(METAL_BUILD)/logs/9_timing_before.log
	ECO_TIMING_LABEL=after ECO_TIMING_DB=$(METAL_BUILD)/final/cre_top.odb $(METAL_ENV) $(OPENROAD) eco/timing.tcl 2>&1 | \
	  tee $(METAL_BUILD)/logs/9_timing_after.log
	$(PYTHON_EXE) metal/masks.py $(SPARE_BUILD)/final/cre_top.gds $(METAL_BUILD)/final/cre_top.gds --top cre_top \
	  --out $(METAL_BUILD)/reports/masks.rpt 2>&1 | tee $(METAL_BUILD)/logs/9_masks.log
	python3 metal/spares.py $(METAL_BUILD)/final/cre_top.odb --groups spare/groups.tsv \
	  --out $(METAL_BUILD)/reports/spares.rpt 2>&1 | tee $(METAL_BUILD)/logs/9_spares.log
	python3 eco/report.py $(METAL_START) $(METAL_BUILD)/final/cre_top.odb --out $@ \
	  --timing $(METAL_BUILD)/reports/eco_timing_before.txt $(METAL_BUILD)/reports/eco_timing_after.txt 2>&1 | \
	  tee $(METAL_BUILD)/logs/9_report.log

# The own checks that read a database or netlist, on the fix's database
METAL_CHECKS := \
  "xcheck:env OUT=$(METAL_BUILD)/checks/xcheck bash scripts/xcheck.sh $(METAL_BUILD)/src/rtl" \
  "scan_flush:env OUT=$(METAL_BUILD)/checks/scan bash scripts/scan_flush.sh" \
  "xcheck_netlist:env OUT=$(METAL_BUILD)/checks/xcheck_netlist bash scripts/xcheck_netlist.sh" \
  "check_vt:python3 scripts/check_vt.py" \
  "check_loads:python3 scripts/check_loads.py" \
  "check_slices:python3 scripts/check_slices.py --slices $(BUILD)/slices.tsv" \
  "check_clocks:python3 scripts/check_clocks.py $(METAL_BUILD)/final/cre_top.odb --report $(METAL_BUILD)/reports/check_clocks.rpt --used-spares $(METAL_BUILD)/plan/plan.tsv" \
  "masks:$(PYTHON_EXE) metal/masks.py $(SPARE_BUILD)/final/cre_top.gds $(METAL_BUILD)/final/cre_top.gds --top cre_top --out $(METAL_BUILD)/checks/masks.rpt"

metal-checks: $(METAL_BUILD)/final/cre_top.gds
	@mkdir -p $(METAL_BUILD)/checks
	@failed=""; \
	for entry in $(METAL_CHECKS); do \
	  name=$${entry%%:*}; \
	  echo "metal-checks: $$name ($${entry#*:}), log in $(METAL_BUILD)/checks/$$name.log"; \
	  BUILD=$(METAL_BUILD) $${entry#*:} > $(METAL_BUILD)/checks/$$name.log 2>&1 || failed="$$failed $$name"; \
	  tail -n 1 $(METAL_BUILD)/checks/$$name.log; \
	done; \
	if [ -n "$$failed" ]; then echo "metal-checks: FAIL,$$failed"; exit 1; fi; \
	echo "metal-checks: PASS"

# Unit tests of the patched sources, run in the copy
metal-unit-tests: $(METAL_BUILD)/src/applied
	cd $(METAL_BUILD)/src && python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	bash $(METAL_BUILD)/src/tests/fabric/run.sh

# Testbench, coverage and mutants of the patched RTL under sign-off
metal-bench: $(METAL_BUILD)/src/applied
	$(METAL_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/metal_bench

# The configuration's lock and design checks, which need only the patched sources
metal-config: $(METAL_BUILD)/src/applied
	$(METAL_SIGNOFF) --only lock,design --out build/signoff/metal_config

metal-clean:
	rm -rf $(METAL_BUILD)

# Adopt a restored build folder of the fix without running a stage, as make keys does for the release
metal-keys: $(METAL_STAGE_KEYS)
	touch -d @0 $^
