# Spare cells of release 1.2
# Included after the ECO's rules: the stage starts from release 1.1's final database and keys
# each step on the checksums of its inputs, as the release and the ECO do.

SPARE_BUILD   := build/spare
SPARE_DB      := $(SPARE_BUILD)/db
SPARE_KEYS    := $(SPARE_BUILD)/keys
SPARE_START   := $(ECO_BUILD)/final/cre_top.odb
SPARE_ENV     := BUILD=$(SPARE_BUILD) DB=$(SPARE_DB)
SPARE_SIGNOFF := signoff run signoff/cre_spare.toml -j $(THREADS)
SPARE_PATHS   := $(foreach mode,func shift,$(foreach corner,ss ff,$(SPARE_BUILD)/reports/paths_$(mode)_$(corner).rpt))
SPARE_PYTHON  := openroad -no_init -threads 1 -python -exit

.PHONY: spare spare-route spare-repair spare-final spare-gds spare-views spare-paths \
        spare-report spare-checks spare-config spare-keys spare-clean

spare: spare-report

# Stage keys, as for the release's stages
SPARE_STAGE_KEYS := $(addprefix $(SPARE_KEYS)/,route extract repair final gds views paths report)

$(SPARE_KEYS)/route:   $(ECO_KEYS)/final $(KEYS)/place $(COMMON_TCL) \
                       $(addprefix spare/,groups.tsv wires.py plan.py place.py scratch.py route.tcl splice.py check_route.tcl markers.py verify.tcl route.sh)
$(SPARE_KEYS)/extract: $(SPARE_KEYS)/route $(EXTRACT_INPUTS)
$(SPARE_KEYS)/repair:  $(SPARE_KEYS)/extract spare/repair.tcl $(FUNC_SDC) $(COMMON_TCL)
$(SPARE_KEYS)/final:   $(SPARE_KEYS)/repair $(FINAL_INPUTS)
$(SPARE_KEYS)/gds:     $(SPARE_KEYS)/final $(GDS_INPUTS)
$(SPARE_KEYS)/views:   $(SPARE_KEYS)/final $(VIEWS_INPUTS)
$(SPARE_KEYS)/paths:   $(SPARE_KEYS)/views $(PATHS_INPUTS)
$(SPARE_KEYS)/report:  $(SPARE_KEYS)/gds eco/timing.tcl eco/chains.tcl eco/report.py

$(SPARE_STAGE_KEYS): FORCE
	+@mkdir -p $(@D) && sha256sum $(sort $(filter-out FORCE,$^)) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "keys: spare $(@F) written"; fi

# Group placement on the fill of release 1.1, the tie nets routed in a scratch copy that holds
# every start wire as an obstruction and copied back, in rounds until the router's check finds
# no new marker around the groups
spare-route: $(SPARE_DB)/5_route.odb

$(SPARE_DB)/5_route.odb: $(SPARE_KEYS)/route | $(SPARE_START) $(BUILD)/slices.tsv
	mkdir -p $(SPARE_DB) $(SPARE_BUILD)/logs
	$(SPARE_ENV) THREADS=$(THREADS) bash spare/route.sh $(SPARE_START) $(BUILD)/slices.tsv 2>&1 | \
	  tee $(SPARE_BUILD)/logs/1_route.log

# Parasitics, and the checks that would ask for repair
$(SPARE_DB)/5_route.spef: $(SPARE_KEYS)/extract | $(SPARE_DB)/5_route.odb
	$(SPARE_ENV) $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(SPARE_BUILD)/logs/5_extract.log

spare-repair: $(SPARE_DB)/6_eco.odb

$(SPARE_DB)/6_eco.odb: $(SPARE_KEYS)/repair | $(SPARE_DB)/5_route.spef
	$(SPARE_ENV) $(OPENROAD) spare/repair.tcl 2>&1 | tee $(SPARE_BUILD)/logs/6_repair.log

# Fill, final database, netlist, DEF, parasitics, picture and GDS
spare-final: $(SPARE_BUILD)/final/cre_top.odb

$(SPARE_BUILD)/final/cre_top.odb: $(SPARE_KEYS)/final | $(SPARE_DB)/6_eco.odb
	mkdir -p $(@D)
	$(SPARE_ENV) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(SPARE_BUILD)/logs/7_final.log

spare-gds: $(SPARE_BUILD)/final/cre_top.gds

$(SPARE_BUILD)/final/cre_top.gds: $(SPARE_KEYS)/gds | $(SPARE_BUILD)/final/cre_top.odb
	BUILD=$(SPARE_BUILD) $(PYTHON_EXE) flow/scripts/gds.py 2>&1 | tee $(SPARE_BUILD)/logs/8_gds.log

# Hand-off views and worst paths of release 1.2
spare-views: $(SPARE_BUILD)/views/cre_top.lef

$(SPARE_BUILD)/views/cre_top.lef: $(SPARE_KEYS)/views | $(SPARE_BUILD)/final/cre_top.odb
	$(call write_views,$(SPARE_BUILD))

spare-paths: $(SPARE_PATHS)

$(SPARE_BUILD)/reports/paths_%.rpt: $(SPARE_KEYS)/paths | $(SPARE_BUILD)/views/cre_top.lef
	$(call write_paths,$(SPARE_BUILD),$*)

# Cells, nets, slack and chains against release 1.1
spare-report: $(SPARE_BUILD)/reports/eco.rpt

$(SPARE_BUILD)/reports/eco.rpt: $(SPARE_KEYS)/report | $(SPARE_BUILD)/final/cre_top.gds
	ECO_TIMING_LABEL=before ECO_TIMING_DB=$(SPARE_START) $(SPARE_ENV) $(OPENROAD) eco/timing.tcl 2>&1 | \
	  tee $(SPARE_BUILD)/logs/9_timing_before.log
	ECO_TIMING_LABEL=after ECO_TIMING_DB=$(SPARE_BUILD)/final/cre_top.odb $(SPARE_ENV) $(OPENROAD) eco/timing.tcl 2>&1 | \
	  tee $(SPARE_BUILD)/logs/9_timing_after.log
	python3 eco/report.py $(SPARE_START) $(SPARE_BUILD)/final/cre_top.odb --out $@ \
	  --timing $(SPARE_BUILD)/reports/eco_timing_before.txt $(SPARE_BUILD)/reports/eco_timing_after.txt 2>&1 | \
	  tee $(SPARE_BUILD)/logs/9_report.log

# The own checks that read a database or netlist, on the spares' database
SPARE_CHECKS := \
  "xcheck:env OUT=$(SPARE_BUILD)/checks/xcheck bash scripts/xcheck.sh $(ECO_BUILD)/src/rtl" \
  "scan_flush:env OUT=$(SPARE_BUILD)/checks/scan bash scripts/scan_flush.sh" \
  "xcheck_netlist:env OUT=$(SPARE_BUILD)/checks/xcheck_netlist bash scripts/xcheck_netlist.sh" \
  "check_vt:python3 scripts/check_vt.py" \
  "check_loads:python3 scripts/check_loads.py" \
  "check_slices:python3 scripts/check_slices.py --slices $(BUILD)/slices.tsv" \
  "check_clocks:python3 scripts/check_clocks.py $(SPARE_BUILD)/final/cre_top.odb --report $(SPARE_BUILD)/reports/check_clocks.rpt"

spare-checks: $(SPARE_BUILD)/final/cre_top.gds
	@mkdir -p $(SPARE_BUILD)/checks
	@failed=""; \
	for entry in $(SPARE_CHECKS); do \
	  name=$${entry%%:*}; \
	  echo "spare-checks: $$name ($${entry#*:}), log in $(SPARE_BUILD)/checks/$$name.log"; \
	  BUILD=$(SPARE_BUILD) $${entry#*:} > $(SPARE_BUILD)/checks/$$name.log 2>&1 || failed="$$failed $$name"; \
	  tail -n 1 $(SPARE_BUILD)/checks/$$name.log; \
	done; \
	if [ -n "$$failed" ]; then echo "spare-checks: FAIL,$$failed"; exit 1; fi; \
	echo "spare-checks: PASS"

# The configuration's lock and design checks, which need only the patched sources
spare-config: $(ECO_BUILD)/src/applied
	$(SPARE_SIGNOFF) --only lock,design --out build/signoff/spare_config

spare-clean:
	rm -rf $(SPARE_BUILD)

# Adopt a restored spare build folder without running a stage, as make keys does for the release
spare-keys: $(SPARE_STAGE_KEYS)
	touch -d @0 $^
