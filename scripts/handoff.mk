# Hand-off package and whole sign-off of both levels.
# Included by the top-level Makefile, after scripts/verify.mk.

.PHONY: handoff signoff

# The package's router runs go one at a time, whatever -j make is given.
.NOTPARALLEL: handoff

# The package reads each level's layout as the flow left it and never starts a flow stage,
# because the layout may be rebuilt beside it. Only the views, parasitics and reports that the
# flow does not write are made here, each from the level's final database.
BUILD ?= build
HANDOFF = $(BUILD)/handoff
HANDOFF_LEVELS := rsd_part rsd_top
VIEW_CORNERS := slow typ fast

# Top abstract
TOP_VIEWS := $(TOP)/rsd_top.lef

$(TOP)/abstract.stamp: FORCE
	@$(STAMP) $@ $(FLOW_LIB) flow/rsd_top/setup.tcl flow/lib/abstract.tcl $(TOP)/final.odb $(TOP)/final.spef \
	  constraints/rsd_top.func.sdc $(PART_VIEWS) $(setup_view) -- $(PNR_LINE)

$(TOP_VIEWS): $(TOP)/abstract.stamp
	$(call level_env,rsd_top) $(call pnr,flow/lib/abstract.tcl,$(TOP)/logs/abstract.log) \
	  > /dev/null || { tail -5 $(TOP)/logs/abstract.log; exit 1; }

# Parasitics and supply netlist
# The kit's own set-up names a single extraction rule set, the reference one at nominal RC that
# the flow uses, so each level is extracted once. The kit's sets made with Magic are left out, for
# the reason given in the hand-off package's README (Parasitics). The maximum and minimum corners
# are the nominal SPEF with every capacitance scaled by 1.12 and 0.88 in its unit line, as the
# sign-off's slow and fast corners are.
RCX_CORNERS := nom
SPEF_CORNERS := nom max min
rcx_rules_nom = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
spef_scale_max = 1.12
spef_scale_min = 0.88

define level_exports
$(BUILD)/$(1)$(ECO_SUFFIX)/export.stamp: $(BUILD)/$(1)$(ECO_SUFFIX)/final.odb $(PART)/rsd_part.lef FORCE
	@$$(STAMP) $$@ $$(FLOW_LIB) flow/$(1)/setup.tcl flow/handoff/extract.tcl flow/handoff/supply_netlist.tcl \
	  $(BUILD)/$(1)$(ECO_SUFFIX)/final.odb $$(PART)/rsd_part.lef $$(foreach corner,$(RCX_CORNERS),$$(rcx_rules_$$(corner))) \
	  $$(setup_view) -- $$(PNR_LINE)

$(BUILD)/$(1)$(ECO_SUFFIX)/final_pg.v: $(BUILD)/$(1)$(ECO_SUFFIX)/export.stamp
	$$(call level_env,$(1)) SUPPLY_NETLIST=$$@ $$(call pnr,flow/handoff/supply_netlist.tcl,$(BUILD)/$(1)$(ECO_SUFFIX)/logs/supply_netlist.log) \
	  > /dev/null || { tail -5 $(BUILD)/$(1)$(ECO_SUFFIX)/logs/supply_netlist.log; exit 1; }

$(BUILD)/$(1)$(ECO_SUFFIX)/$(1)_%.spef: $(BUILD)/$(1)$(ECO_SUFFIX)/export.stamp
	$$(call level_env,$(1)) EXTRACT_RULES=$$(rcx_rules_$$*) EXTRACT_SPEF=$$@ \
	  $$(call pnr,flow/handoff/extract.tcl,$(BUILD)/$(1)$(ECO_SUFFIX)/logs/extract_$$*.log) \
	  > /dev/null || { tail -5 $(BUILD)/$(1)$(ECO_SUFFIX)/logs/extract_$$*.log; exit 1; }

$(BUILD)/$(1)$(ECO_SUFFIX)/$(1)_max.spef $(BUILD)/$(1)$(ECO_SUFFIX)/$(1)_min.spef: $(BUILD)/$(1)$(ECO_SUFFIX)/$(1)_%.spef: $(BUILD)/$(1)$(ECO_SUFFIX)/$(1)_nom.spef
	@test "$$$$(grep -c '^\*C_UNIT 1 PF$$$$' $$<)" = 1 || { echo "handoff: $$< has no single '*C_UNIT 1 PF' line"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(spef_scale_$$*) PF/' $$< > $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_exports,$(level))))

# Plain SDC
# The package's SDC names no file outside it. Each is the project's SDC of the mode with every
# variable resolved and each port budget counted from the register clock pin that the sign-off's
# helper chooses on the final layout with the packaged parasitics (see the package's README).
HANDOFF_MODES := func shift capture
level_parasitics = $(foreach corner,$(SPEF_CORNERS),$(PART)/rsd_part_$(corner).spef \
	$(if $(filter rsd_top,$(1)),$(TOP)/rsd_top_$(corner).spef))
level_netlists = $(PART)/final.v $(if $(filter rsd_top,$(1)),$(TOP)/final.v)
plain_env = PDK_ROOT=$(PDK_ROOT) PART_DIR=$(PART) TOP_DIR=$(TOP)

define level_sdc
$(BUILD)/$(1)$(ECO_SUFFIX)/plain_sdc.stamp: $(call level_parasitics,$(1)) FORCE
	@$$(STAMP) $$@ flow/handoff/plain_sdc.tcl flow/handoff/session.tcl $$(call level_netlists,$(1)) \
	  $$(call level_parasitics,$(1)) $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) -- $$(PNR_LINE)

$(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)$(ECO_SUFFIX)/plain_sdc/$(1).$(mode).sdc) &: $(BUILD)/$(1)$(ECO_SUFFIX)/plain_sdc.stamp
	@mkdir -p $(BUILD)/$(1)$(ECO_SUFFIX)/plain_sdc
	for mode in $(HANDOFF_MODES); do \
	  $$(plain_env) LEVEL=$(1) MODE=$$$$mode PLAIN_SDC=$(BUILD)/$(1)$(ECO_SUFFIX)/plain_sdc/$(1).$$$$mode.sdc \
	    $$(call pnr,flow/handoff/plain_sdc.tcl,$(BUILD)/$(1)$(ECO_SUFFIX)/logs/plain_sdc_$$$$mode.log) > /dev/null \
	    || { tail -5 $(BUILD)/$(1)$(ECO_SUFFIX)/logs/plain_sdc_$$$$mode.log; exit 1; }; \
	done
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_sdc,$(level))))

# Timing models
# Each corner's model is written from the final netlists with that corner's parasitics, the top
# flat with its partitions, and then finished against the netlist (scripts/handoff_model.py). The
# partition's models are also the views that the top's flow and sign-off read.
define level_models
$(BUILD)/$(1)$(ECO_SUFFIX)/models.stamp: $(call level_parasitics,$(1)) $(BUILD)/$(1)$(ECO_SUFFIX)/plain_sdc/$(1).func.sdc FORCE
	@$$(STAMP) $$@ flow/handoff/model.tcl flow/handoff/model_figures.tcl flow/handoff/session.tcl \
	  scripts/handoff_model.py $$(call level_netlists,$(1)) $$(call level_parasitics,$(1)) \
	  $(BUILD)/$(1)$(ECO_SUFFIX)/plain_sdc/$(1).func.sdc -- $$(PNR_LINE)

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)$(ECO_SUFFIX)/models/$(1)_$(corner).lib) &: $(BUILD)/$(1)$(ECO_SUFFIX)/models.stamp
	@mkdir -p $(BUILD)/$(1)$(ECO_SUFFIX)/models
	python3 scripts/handoff_model.py wrapper $(1) $(BUILD)/$(1)$(ECO_SUFFIX)/final.v $(BUILD)/$(1)$(ECO_SUFFIX)/models/$(1)_model.v
	for corner in $(VIEW_CORNERS); do \
	  model=$(BUILD)/$(1)$(ECO_SUFFIX)/models/$(1)_$$$$corner; \
	  common="$$(plain_env) LEVEL=$(1) CORNER=$$$$corner"; \
	  env $$$$common MODEL_SDC_SOURCE=$(BUILD)/$(1)$(ECO_SUFFIX)/plain_sdc/$(1).func.sdc MODEL_RAW=$$$$model.raw.lib \
	    $$(call pnr,flow/handoff/model.tcl,$$$$model.log) > /dev/null \
	  && env $$$$common FIGURES_SDC_SOURCE=$(BUILD)/$(1)$(ECO_SUFFIX)/plain_sdc/$(1).func.sdc FIGURES=$$$$model.netlist_figures \
	    $$(call pnr,flow/handoff/model_figures.tcl,$$$$model.netlist_figures.log) > /dev/null \
	  && env $$$$common FIGURES_SDC_SOURCE=$(BUILD)/$(1)$(ECO_SUFFIX)/plain_sdc/$(1).func.sdc FIGURES=$$$$model.model_figures \
	    MODEL_LIBRARY=$$$$model.raw.lib MODEL_WRAPPER=$(BUILD)/$(1)$(ECO_SUFFIX)/models/$(1)_model.v \
	    $$(call pnr,flow/handoff/model_figures.tcl,$$$$model.model_figures.log) > /dev/null \
	  && python3 scripts/handoff_model.py finish $$$$model.raw.lib $$$$model.netlist_figures \
	    $$$$model.model_figures $$$$model.lib \
	  || { echo "handoff: the $$$$corner model of $(1) failed, see $$$$model.*log"; exit 1; }; \
	done
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_models,$(level))))

# Trunk report
# The report holds the check's own verdict line, so a failing check still gives its report and
# the package shows the verdict as it is. A check that stops before the end leaves no report.
$(BUILD)/%/reports/clock_trunks.rpt: $(BUILD)/%/final.def $(BUILD)/%/clock_trunks.txt scripts/check_trunks.py
	@mkdir -p $(dir $@)
	@rm -f $@.new
	-python3 scripts/check_trunks.py $< $(word 2,$^) $(SETUP_DIR)/sg13g2_tech.lef --report $@.new
	@test -s $@.new || { echo "handoff: check_trunks.py wrote no report for $*"; exit 1; }
	@mv $@.new $@

# Package
# Release 1.3's package is made from the levels of ECO 1, so the package targets move to those
# levels whatever ECO the call names.
PACKAGE_ECO := eco1
PACKAGE_RELEASE := 1.3, ECO 1 on the layout of release 1.2
ifneq ($(ECO),$(PACKAGE_ECO))
.PHONY: check-handoff test-handoff clock-figures
handoff check-handoff test-handoff clock-figures:
	@$(MAKE) --no-print-directory ECO=$(PACKAGE_ECO) $@
else
# The package is put together beside its place and takes its name only once the manifest is
# written, so that a folder named handoff always holds a whole package.
package = $(HANDOFF).new

# $(call deliver,FILE,FOLDER[,NAME]) copies a file that exists and holds something.
deliver = { test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }; } && \
	mkdir -p $(package)/$(2) && cp $(1) $(package)/$(2)/$(or $(3),$(notdir $(1)))

# $(call fresh,FILE,DATABASE) fails on a file that is missing or older than the database it is made from.
fresh = { test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }; } && \
	{ test $(1) -nt $(2) || { echo "handoff: $(1) is older than $(2)"; exit 1; }; }

level_files = $(BUILD)/$(1)$(ECO_SUFFIX)/final.gds $(BUILD)/$(1)$(ECO_SUFFIX)/$(1).lef \
	$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)$(ECO_SUFFIX)/models/$(1)_$(corner).lib) \
	$(BUILD)/$(1)$(ECO_SUFFIX)/final.v $(BUILD)/$(1)$(ECO_SUFFIX)/final_pg.v $(BUILD)/$(1)$(ECO_SUFFIX)/synth.v \
	$(foreach corner,$(SPEF_CORNERS),$(BUILD)/$(1)$(ECO_SUFFIX)/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)$(ECO_SUFFIX)/plain_sdc/$(1).$(mode).sdc)
level_reports = $(BUILD)/$(1)$(ECO_SUFFIX)/reports/clock_trunks.rpt \
	$(BUILD)/$(1)$(ECO_SUFFIX)/reports/current_density_vectorless.rpt $(BUILD)/$(1)$(ECO_SUFFIX)/reports/current_density_workload.rpt \
	$(BUILD)/$(1)$(ECO_SUFFIX)/reports/current_density_selftest.rpt $(BUILD)/$(1)$(ECO_SUFFIX)/reports/spares.txt \
	$(if $(ECO),$(BUILD)/$(1)$(ECO_SUFFIX)/reports/eco_spares_used.txt $(BUILD)/$(1)$(ECO_SUFFIX)/reports/eco_freed_cells.txt)
level_made = $(filter-out %/synth.v,$(call level_files,$(1)) $(call level_reports,$(1)))
package_files = README.rst setup/derive.py setup/CHANGES.rst \
	$(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(notdir $(call level_files,$(level)))) \
	  $(foreach report,$(call level_reports,$(level)),reports/$(level)_$(notdir $(report))))

# Every file that the final database gives must be newer than it, so that a view or report left
# from an earlier layout is not packaged.
package_level = $(foreach file,$(call level_made,$(1)),$(call fresh,$(file),$(BUILD)/$(1)$(ECO_SUFFIX)/final.odb) &&) \
	$(foreach file,$(call level_files,$(1)),$(call deliver,$(file),$(1)) &&) \
	$(foreach report,$(call level_reports,$(1)),$(call deliver,$(report),reports,$(1)_$(notdir $(report))) &&) true

handoff: $(TOP_VIEWS) $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)$(ECO_SUFFIX)/final.gds $(BUILD)/$(level)$(ECO_SUFFIX)/final_pg.v \
	  $(foreach corner,$(SPEF_CORNERS),$(BUILD)/$(level)$(ECO_SUFFIX)/$(level)_$(corner).spef) $(BUILD)/$(level)$(ECO_SUFFIX)/reports/clock_trunks.rpt \
	  $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(level)$(ECO_SUFFIX)/plain_sdc/$(level).$(mode).sdc) \
	  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)$(ECO_SUFFIX)/models/$(level)_$(corner).lib))
	@rm -rf $(HANDOFF) $(package)
	@$(call package_level,rsd_part)
	@$(call package_level,rsd_top)
	@$(call deliver,doc/handoff.rst,.,README.rst) && $(call deliver,setup/derive.py,setup) && \
	  $(call deliver,setup/CHANGES.rst,setup)
	python3 scripts/handoff_manifest.py --release "$(PACKAGE_RELEASE)" --suffix "$(ECO_SUFFIX)" \
	  $(package) $(BUILD) $(SIGNOFF_OUT) $(HANDOFF_LEVELS) -- $(package_files)
	@mv $(package) $(HANDOFF)
	@sed '/^Files$$/q' $(HANDOFF)/MANIFEST.txt

# Package check
# The package's SDC is read in fresh sessions from the package alone and compared with the
# project's own SDC on the same netlists and parasitics, and each model is timed at its ports
# against the netlist. test-handoff shows the SDC check failing on a package whose SDC still
# sources a file, and the model check failing on a slow-corner partition model written from the
# nominal parasitics and finished as the package's are.
PACKAGE_CHECK = $(BUILD)/package_check
package_sdc_check = PDK_ROOT=$(PDK_ROOT) python3 scripts/check_package_sdc.py --session "$(PNR_LINE)" --jobs 3
model_check = PDK_ROOT=$(PDK_ROOT) python3 scripts/compare_models.py --session "$(PNR_LINE)" --jobs 3

.PHONY: check-handoff test-handoff
check-handoff:
	$(call need,$(HANDOFF)/MANIFEST.txt)
	@rm -rf $(PACKAGE_CHECK)
	@mkdir -p $(PACKAGE_CHECK)
	@status=0; \
	$(package_sdc_check) $(HANDOFF) $(PACKAGE_CHECK)/sdc > $(PACKAGE_CHECK)/sdc.log 2>&1 || status=1; \
	cat $(PACKAGE_CHECK)/sdc.log; \
	$(model_check) $(HANDOFF) $(PACKAGE_CHECK)/models --report $(PACKAGE_CHECK)/models.rpt \
	  > $(PACKAGE_CHECK)/models.log 2>&1 || status=1; \
	cat $(PACKAGE_CHECK)/models.log; \
	exit $$status

# Clock arrivals of the flat top at each corner, from the package's netlists, parasitics and
# functional SDC, for the integration notes
.PHONY: clock-figures
clock-figures:
	$(call need,$(HANDOFF)/MANIFEST.txt)
	@mkdir -p $(PACKAGE_CHECK)
	@for corner in $(VIEW_CORNERS); do \
	  PDK_ROOT=$(PDK_ROOT) CORNER=$$corner PART_DIR=$(HANDOFF)/rsd_part TOP_DIR=$(HANDOFF)/rsd_top \
	    TIMING_SDC=$(HANDOFF)/rsd_top/rsd_top.func.sdc CLOCK_FIGURES=$(PACKAGE_CHECK)/clock_$$corner.txt \
	    $(call pnr,flow/handoff/clock_figures.tcl,$(PACKAGE_CHECK)/clock_$$corner.log) > /dev/null \
	    || { tail -5 $(PACKAGE_CHECK)/clock_$$corner.log; exit 1; }; \
	  cat $(PACKAGE_CHECK)/clock_$$corner.txt; \
	done

test-handoff:
	$(call need,$(HANDOFF)/MANIFEST.txt)
	@rm -rf $(VERIFY)/cases/package
	@mkdir -p $(VERIFY)/cases/package
	@cp -r $(HANDOFF)/rsd_part $(VERIFY)/cases/package/
	@cp constraints/rsd_part.func.sdc $(VERIFY)/cases/package/rsd_part/
	$(call expect_fail,package_sdc_sources,package sdc: .*faults,\
	  $(package_sdc_check) $(VERIFY)/cases/package $(VERIFY)/cases/package_check --levels rsd_part --modes func --corners slow)
	@grep -q "'source' is not a plain SDC command" $(VERIFY)/cases/package_sdc_sources.out \
	  || { echo "fail: package_sdc_sources failed for another reason"; exit 1; }
	@rm -rf $(VERIFY)/cases/model_nominal
	@mkdir -p $(VERIFY)/cases/model_nominal
	$(plain_env) CORNER=slow MODEL_SDC_SOURCE=$(PART)/plain_sdc/rsd_part.func.sdc \
	  MODEL_RAW=$(VERIFY)/cases/model_nominal/rsd_part_slow.raw.lib \
	  $(call pnr,tests/cases/model_nominal_spef.tcl,$(VERIFY)/cases/model_nominal/model.log) > /dev/null
	$(plain_env) LEVEL=rsd_part CORNER=slow FIGURES_SDC_SOURCE=$(PART)/plain_sdc/rsd_part.func.sdc \
	  FIGURES=$(VERIFY)/cases/model_nominal/rsd_part_slow.model_figures \
	  MODEL_LIBRARY=$(VERIFY)/cases/model_nominal/rsd_part_slow.raw.lib MODEL_WRAPPER=$(PART)/models/rsd_part_model.v \
	  $(call pnr,flow/handoff/model_figures.tcl,$(VERIFY)/cases/model_nominal/figures.log) > /dev/null
	python3 scripts/handoff_model.py finish $(VERIFY)/cases/model_nominal/rsd_part_slow.raw.lib \
	  $(PART)/models/rsd_part_slow.netlist_figures $(VERIFY)/cases/model_nominal/rsd_part_slow.model_figures \
	  $(VERIFY)/cases/model_nominal/rsd_part_slow.lib
	$(call expect_fail,model_nominal_parasitics,compare models: .*faults,\
	  $(model_check) $(HANDOFF) $(VERIFY)/cases/model_check --levels rsd_part --corners slow \
	  --models $(VERIFY)/cases/model_nominal)

endif

# Sign-off
# Whole runs of the partition and then of the top, whose levels check reads the partition's run
# beside it. The sign-off command keeps checksums only of files inside the project's root, so
# the layout folders are given to it relative to that root, even where BUILD lies outside it.
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_JOBS ?= $(TOOL_THREADS)
signoff_build = $(shell realpath -s -m --relative-to=$(CURDIR) $(BUILD))
# RECORD=1 writes the run's figures to runs/signoff.csv, for a build whose figures have moved.
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) -D layout=$(signoff_build)/$(1) $(2) \
	--out $(SIGNOFF_OUT)/$(1) $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

# An ECO's levels also name the layout and the patched sources that they start from, and the
# top reads the partition's report of the same run.
eco_signoff_vars = $(if $(ECO),-D base=$(signoff_build)/$(1) -D eco=$(signoff_build)/$(ECO))
signoff_part = rsd_part$(ECO_SUFFIX)
signoff_top = rsd_top$(ECO_SUFFIX)
signoff_out_path = $(shell realpath -s -m --relative-to=$(CURDIR) $(SIGNOFF_OUT))

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	$(call signoff_run,$(signoff_part),$(call eco_signoff_vars,rsd_part)) 2>&1 | tee $(SIGNOFF_OUT)/$(signoff_part).log
	$(call signoff_run,$(signoff_top),-D part=$(signoff_build)/$(signoff_part) $(call eco_signoff_vars,rsd_top) \
	  $(if $(ECO),-D part_report=$(signoff_out_path)/$(signoff_part)/report.json)) 2>&1 | tee $(SIGNOFF_OUT)/$(signoff_top).log
	@status=0; \
	for level in $(signoff_part) $(signoff_top); do \
	  line=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT)/$$level.log | tail -1); \
	  echo "$${line:-signoff: no verdict for $$level}"; \
	  case "$$line" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status
ifeq ($(ECO),)
	$(MAKE) --no-print-directory ECO=eco1 signoff
endif
