# Functional ECO of release 1.1
# Included after the release's rules: it takes their stage inputs and the release's final
# database as its start, and keys each stage on the checksums of its inputs as they do.

ECO_BUILD   := build/eco
ECO_DB      := $(ECO_BUILD)/db
ECO_KEYS    := $(ECO_BUILD)/keys
ECO_PATCH   := eco/retire_stalls.patch
ECO_START   := $(BUILD)/final/cre_top.odb
ECO_ENV     := BUILD=$(ECO_BUILD) DB=$(ECO_DB)
ECO_SOURCES := $(RTL) $(wildcard constraints/* flow/synth/*) design.json \
               $(shell find tb tests model sim -type f -not -path '*/__pycache__/*')
ECO_SIGNOFF := signoff run signoff/cre_eco.toml -j $(THREADS)
ECO_PATHS   := $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO_BUILD)/reports/paths_$(mode)_$(corner).rpt))

.PHONY: eco eco-src eco-synth eco-cones eco-patch eco-repair eco-final eco-gds eco-views eco-paths eco-report \
        eco-checks eco-unit-tests eco-bench eco-keys eco-clean

eco: eco-report

# Stage keys, as for the release's stages
ECO_STAGE_KEYS := $(addprefix $(ECO_KEYS)/,src synth cones patch extract repair final gds views paths report)

$(ECO_KEYS)/src:     $(ECO_PATCH) eco/src.sh $(ECO_SOURCES)
$(ECO_KEYS)/synth:   $(ECO_KEYS)/src eco/synth.sh
$(ECO_KEYS)/cones:   $(ECO_KEYS)/synth $(KEYS)/synth $(KEYS)/final eco/netlist.py eco/cones.py
$(ECO_KEYS)/patch:   $(ECO_KEYS)/cones $(wildcard eco/patch*.tcl) eco/chains.tcl $(COMMON_TCL) $(SCRIPTS)/cts_tree.tcl
$(ECO_KEYS)/extract: $(ECO_KEYS)/patch $(EXTRACT_INPUTS)
$(ECO_KEYS)/repair:  $(ECO_KEYS)/extract eco/repair.tcl $(FUNC_SDC) $(COMMON_TCL)
$(ECO_KEYS)/final:   $(ECO_KEYS)/repair $(FINAL_INPUTS)
$(ECO_KEYS)/gds:     $(ECO_KEYS)/final $(GDS_INPUTS)
$(ECO_KEYS)/views:   $(ECO_KEYS)/final $(VIEWS_INPUTS)
$(ECO_KEYS)/paths:   $(ECO_KEYS)/views $(PATHS_INPUTS)
$(ECO_KEYS)/report:  $(ECO_KEYS)/gds eco/timing.tcl eco/chains.tcl eco/report.py

$(ECO_STAGE_KEYS): FORCE
	+@mkdir -p $(@D) && sha256sum $(sort $(filter-out FORCE,$^)) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "keys: eco $(@F) written"; fi

# Patched copy of the sources
eco-src: $(ECO_BUILD)/src/applied

$(ECO_BUILD)/src/applied: $(ECO_KEYS)/src
	mkdir -p $(ECO_BUILD)/logs
	ECO_BUILD=$(ECO_BUILD) ECO_PATCH=$(ECO_PATCH) bash eco/src.sh 2>&1 | tee $(ECO_BUILD)/logs/0_src.log
	touch $@

# Synthesis of the patched RTL with the release's script
eco-synth: $(ECO_BUILD)/synth/cre_top.v

$(ECO_BUILD)/synth/cre_top.v: $(ECO_KEYS)/synth | $(ECO_BUILD)/src/applied
	ECO_BUILD=$(ECO_BUILD) bash eco/synth.sh 2>&1 | tee $(ECO_BUILD)/logs/0_synth.log

# Changed cones, as an edit list for the release's final database
eco-cones: $(ECO_BUILD)/patch/edits.tsv

$(ECO_BUILD)/patch/edits.tsv: $(ECO_KEYS)/cones | $(ECO_BUILD)/synth/cre_top.v $(BUILD)/synth/cre_top.v $(ECO_START)
	mkdir -p $(@D) $(ECO_BUILD)/reports
	python3 eco/netlist.py $(BUILD)/synth/cre_top.v $(@D)/release_synth.json 2>&1 | tee $(ECO_BUILD)/logs/1_cones.log
	python3 eco/netlist.py $(ECO_BUILD)/synth/cre_top.v $(@D)/eco_synth.json 2>&1 | tee -a $(ECO_BUILD)/logs/1_cones.log
	python3 eco/netlist.py $(ECO_START) $(@D)/release_final.json 2>&1 | tee -a $(ECO_BUILD)/logs/1_cones.log
	python3 eco/cones.py $(@D)/release_synth.json $(@D)/eco_synth.json $(@D)/release_final.json $@ \
	  --report $(ECO_BUILD)/reports/eco_cones.rpt 2>&1 | tee -a $(ECO_BUILD)/logs/1_cones.log

# Cone copy, scan, clock, placement and routing of the new cells, a database after each step
eco-patch: $(ECO_DB)/5_route.odb

$(ECO_DB)/5_route.odb: $(ECO_KEYS)/patch | $(ECO_BUILD)/patch/edits.tsv
	mkdir -p $(ECO_DB)
	$(ECO_ENV) ECO_START=$(ECO_START) $(OPENROAD) eco/patch.tcl 2>&1 | tee $(ECO_BUILD)/logs/2_patch.log

# Parasitics, and repair on the extracted wires
$(ECO_DB)/5_route.spef: $(ECO_KEYS)/extract | $(ECO_DB)/5_route.odb
	$(ECO_ENV) $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/3_extract.log

eco-repair: $(ECO_DB)/6_eco.odb

$(ECO_DB)/6_eco.odb: $(ECO_KEYS)/repair | $(ECO_DB)/5_route.spef
	$(ECO_ENV) $(OPENROAD) eco/repair.tcl 2>&1 | tee $(ECO_BUILD)/logs/4_repair.log

# Fill, final database, netlist, DEF, parasitics and layout picture
eco-final: $(ECO_BUILD)/final/cre_top.odb

$(ECO_BUILD)/final/cre_top.odb: $(ECO_KEYS)/final | $(ECO_DB)/6_eco.odb
	mkdir -p $(@D)
	$(ECO_ENV) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(ECO_BUILD)/logs/5_final.log

eco-gds: $(ECO_BUILD)/final/cre_top.gds

$(ECO_BUILD)/final/cre_top.gds: $(ECO_KEYS)/gds | $(ECO_BUILD)/final/cre_top.odb
	BUILD=$(ECO_BUILD) $(PYTHON_EXE) flow/scripts/gds.py 2>&1 | tee $(ECO_BUILD)/logs/6_gds.log

# Hand-off views and worst paths of release 1.1
eco-views: $(ECO_BUILD)/views/cre_top.lef

$(ECO_BUILD)/views/cre_top.lef: $(ECO_KEYS)/views | $(ECO_BUILD)/final/cre_top.odb
	$(call write_views,$(ECO_BUILD))

eco-paths: $(ECO_PATHS)

$(ECO_BUILD)/reports/paths_%.rpt: $(ECO_KEYS)/paths | $(ECO_BUILD)/views/cre_top.lef
	$(call write_paths,$(ECO_BUILD),$*)

# Cells, nets, slack and chains against the release
eco-report: $(ECO_BUILD)/reports/eco.rpt

$(ECO_BUILD)/reports/eco.rpt: $(ECO_KEYS)/report | $(ECO_BUILD)/final/cre_top.gds
	ECO_TIMING_LABEL=before ECO_TIMING_DB=$(ECO_START) $(ECO_ENV) $(OPENROAD) eco/timing.tcl 2>&1 | \
	  tee $(ECO_BUILD)/logs/7_timing_before.log
	ECO_TIMING_LABEL=after ECO_TIMING_DB=$(ECO_BUILD)/final/cre_top.odb $(ECO_ENV) $(OPENROAD) eco/timing.tcl 2>&1 | \
	  tee $(ECO_BUILD)/logs/7_timing_after.log
	python3 eco/report.py $(ECO_START) $(ECO_BUILD)/final/cre_top.odb --out $@ \
	  --timing $(ECO_BUILD)/reports/eco_timing_before.txt $(ECO_BUILD)/reports/eco_timing_after.txt 2>&1 | \
	  tee $(ECO_BUILD)/logs/7_report.log

# Unit tests of the patched sources, run in the copy
eco-unit-tests: $(ECO_BUILD)/src/applied
	cd $(ECO_BUILD)/src && python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	bash $(ECO_BUILD)/src/tests/fabric/run.sh

# Testbench, coverage and mutants of the patched RTL under sign-off
eco-bench: $(ECO_BUILD)/src/applied
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench

# The release's own checks that read a database or netlist, on the ECO's, each run even when an earlier one fails
ECO_CHECKS := \
  "xcheck:env OUT=$(ECO_BUILD)/checks/xcheck bash scripts/xcheck.sh $(ECO_BUILD)/src/rtl" \
  "scan_flush:env OUT=$(ECO_BUILD)/checks/scan bash scripts/scan_flush.sh" \
  "xcheck_netlist:env OUT=$(ECO_BUILD)/checks/xcheck_netlist bash scripts/xcheck_netlist.sh" \
  "check_vt:python3 scripts/check_vt.py" \
  "check_loads:python3 scripts/check_loads.py" \
  "check_slices:python3 scripts/check_slices.py --slices $(BUILD)/slices.tsv" \
  "check_clocks:python3 scripts/check_clocks.py $(ECO_BUILD)/final/cre_top.odb --report $(ECO_BUILD)/reports/check_clocks.rpt"

eco-checks: $(ECO_BUILD)/final/cre_top.gds
	@mkdir -p $(ECO_BUILD)/checks
	@failed=""; \
	for entry in $(ECO_CHECKS); do \
	  name=$${entry%%:*}; \
	  echo "eco-checks: $$name ($${entry#*:}), log in $(ECO_BUILD)/checks/$$name.log"; \
	  BUILD=$(ECO_BUILD) $${entry#*:} > $(ECO_BUILD)/checks/$$name.log 2>&1 || failed="$$failed $$name"; \
	  tail -n 1 $(ECO_BUILD)/checks/$$name.log; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAIL,$$failed"; exit 1; fi; \
	echo "eco-checks: PASS"

eco-clean:
	rm -rf $(ECO_BUILD)

# Adopt a restored ECO build folder without running a stage, as make keys does for the release
eco-keys: $(ECO_STAGE_KEYS)
	touch -d @0 $^
