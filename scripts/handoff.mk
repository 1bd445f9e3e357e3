# Hand-off package of both products and whole sign-off of their four levels.
# Included by the top-level Makefile, after scripts/verify.mk.

.PHONY: handoff check-handoff test-handoff clock-figures signoff

# The package's router runs go one at a time, whatever -j make is given.
.NOTPARALLEL: handoff

# The package reads each level's layout as the flow left it. Only the views, parasitics and
# reports that the flow does not write are made here, each from the level's final database.
BUILD ?= build
HANDOFF = $(BUILD)/handoff
PACKAGE_RELEASE := 1.5, revision B of the main design and the deep-ring derivative
VIEW_CORNERS := slow typ fast

# Products and levels
# The rules below are made for the levels of both products, whichever product the call names.
# A top reads the partition of its own product (rsd_top_deep reads rsd_part_deep), and both
# products' levels read the main design's SDC of their kind.
product_title_main := main design
product_title_deep := deep-ring derivative
product_suffix = $(if $(filter-out main,$(1)),_$(1))
product_levels = rsd_part$(call product_suffix,$(1)) rsd_top$(call product_suffix,$(1))
HANDOFF_LEVELS := $(foreach product,$(PRODUCTS),$(call product_levels,$(product)))
HANDOFF_TOPS := $(filter rsd_top%,$(HANDOFF_LEVELS))
part_of = $(patsubst rsd_top%,rsd_part%,$(1))
is_top = $(filter rsd_top%,$(1))
project_sdc = constraints/$(if $(call is_top,$(1)),rsd_top,rsd_part).$(2).sdc
part_lef = $(BUILD)/$(call part_of,$(1))/$(call part_of,$(1)).lef
part_models = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(call part_of,$(1))/models/$(call part_of,$(1))_$(corner).lib)
handoff_env = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) PART_RESULTS_DIR=$(BUILD)/$(call part_of,$(1))
session_env = PDK_ROOT=$(PDK_ROOT) PART_DIR=$(BUILD)/$(call part_of,$(1)) TOP_DIR=$(BUILD)/$(1)

# Top abstracts
define top_abstract
$(BUILD)/$(1)/abstract.stamp: FORCE
	@$$(STAMP) $$@ $$(FLOW_LIB) $$(call level_setup,$(1)) flow/lib/abstract.tcl $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
	  $(call project_sdc,$(1),func) $(call part_lef,$(1)) $(call part_models,$(1)) $$(setup_view) -- $$(PNR_LINE)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract.stamp
	$(call handoff_env,$(1)) $$(call pnr,flow/lib/abstract.tcl,$(BUILD)/$(1)/logs/abstract.log) \
	  > /dev/null || { tail -5 $(BUILD)/$(1)/logs/abstract.log; exit 1; }
endef
$(foreach level,$(HANDOFF_TOPS),$(eval $(call top_abstract,$(level))))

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
$(BUILD)/$(1)/export.stamp: $(BUILD)/$(1)/final.odb $(call part_lef,$(1)) FORCE
	@$$(STAMP) $$@ $$(FLOW_LIB) $$(call level_setup,$(1)) flow/handoff/extract.tcl flow/handoff/supply_netlist.tcl \
	  $(BUILD)/$(1)/final.odb $(call part_lef,$(1)) $$(foreach corner,$(RCX_CORNERS),$$(rcx_rules_$$(corner))) \
	  $$(setup_view) -- $$(PNR_LINE)

$(BUILD)/$(1)/final_pg.v: $(BUILD)/$(1)/export.stamp
	$(call handoff_env,$(1)) SUPPLY_NETLIST=$$@ $$(call pnr,flow/handoff/supply_netlist.tcl,$(BUILD)/$(1)/logs/supply_netlist.log) \
	  > /dev/null || { tail -5 $(BUILD)/$(1)/logs/supply_netlist.log; exit 1; }

$(BUILD)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/export.stamp
	$(call handoff_env,$(1)) EXTRACT_RULES=$$(rcx_rules_$$*) EXTRACT_SPEF=$$@ \
	  $$(call pnr,flow/handoff/extract.tcl,$(BUILD)/$(1)/logs/extract_$$*.log) \
	  > /dev/null || { tail -5 $(BUILD)/$(1)/logs/extract_$$*.log; exit 1; }

$(BUILD)/$(1)/$(1)_max.spef $(BUILD)/$(1)/$(1)_min.spef: $(BUILD)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/$(1)_nom.spef
	@test "$$$$(grep -c '^\*C_UNIT 1 PF$$$$' $$<)" = 1 || { echo "handoff: $$< has no single '*C_UNIT 1 PF' line"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(spef_scale_$$*) PF/' $$< > $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_exports,$(level))))

# Plain SDC
# The package's SDC names no file outside it. Each is the project's SDC of the mode with every
# variable resolved and each port budget counted from the register clock pin that the sign-off's
# helper chooses on the final layout with the packaged parasitics (see the package's README).
HANDOFF_MODES := func shift capture
level_parasitics = $(foreach corner,$(SPEF_CORNERS),$(BUILD)/$(call part_of,$(1))/$(call part_of,$(1))_$(corner).spef \
	$(if $(call is_top,$(1)),$(BUILD)/$(1)/$(1)_$(corner).spef))
level_netlists = $(BUILD)/$(call part_of,$(1))/final.v $(if $(call is_top,$(1)),$(BUILD)/$(1)/final.v)

define level_sdc
$(BUILD)/$(1)/plain_sdc.stamp: $(call level_parasitics,$(1)) FORCE
	@$$(STAMP) $$@ flow/handoff/plain_sdc.tcl flow/handoff/session.tcl $(call level_netlists,$(1)) \
	  $(call level_parasitics,$(1)) $(foreach mode,$(HANDOFF_MODES),$(call project_sdc,$(1),$(mode))) -- $$(PNR_LINE)

$(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/plain_sdc/$(1).$(mode).sdc) &: $(BUILD)/$(1)/plain_sdc.stamp
	@mkdir -p $(BUILD)/$(1)/plain_sdc
	for mode in $(HANDOFF_MODES); do \
	  $(call session_env,$(1)) LEVEL=$(1) MODE=$$$$mode PLAIN_SDC=$(BUILD)/$(1)/plain_sdc/$(1).$$$$mode.sdc \
	    $$(call pnr,flow/handoff/plain_sdc.tcl,$(BUILD)/$(1)/logs/plain_sdc_$$$$mode.log) > /dev/null \
	    || { tail -5 $(BUILD)/$(1)/logs/plain_sdc_$$$$mode.log; exit 1; }; \
	done
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_sdc,$(level))))

# Timing models
# Each corner's model is written from the final netlists with that corner's parasitics, the top
# flat with its partitions, and then finished against the netlist (scripts/handoff_model.py). The
# partition's models are also the views that the top's flow and sign-off read.
define level_models
$(BUILD)/$(1)/models.stamp: $(call level_parasitics,$(1)) $(BUILD)/$(1)/plain_sdc/$(1).func.sdc FORCE
	@$$(STAMP) $$@ flow/handoff/model.tcl flow/handoff/model_figures.tcl flow/handoff/session.tcl \
	  scripts/handoff_model.py $(call level_netlists,$(1)) $(call level_parasitics,$(1)) \
	  $(BUILD)/$(1)/plain_sdc/$(1).func.sdc -- $$(PNR_LINE)

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/models/$(1)_$(corner).lib) &: $(BUILD)/$(1)/models.stamp
	@mkdir -p $(BUILD)/$(1)/models
	python3 scripts/handoff_model.py wrapper $(1) $(BUILD)/$(1)/final.v $(BUILD)/$(1)/models/$(1)_model.v
	for corner in $(VIEW_CORNERS); do \
	  model=$(BUILD)/$(1)/models/$(1)_$$$$corner; \
	  common="$(call session_env,$(1)) LEVEL=$(1) CORNER=$$$$corner"; \
	  env $$$$common MODEL_SDC_SOURCE=$(BUILD)/$(1)/plain_sdc/$(1).func.sdc MODEL_RAW=$$$$model.raw.lib \
	    $$(call pnr,flow/handoff/model.tcl,$$$$model.log) > /dev/null \
	  && env $$$$common FIGURES_SDC_SOURCE=$(BUILD)/$(1)/plain_sdc/$(1).func.sdc FIGURES=$$$$model.netlist_figures \
	    $$(call pnr,flow/handoff/model_figures.tcl,$$$$model.netlist_figures.log) > /dev/null \
	  && env $$$$common FIGURES_SDC_SOURCE=$(BUILD)/$(1)/plain_sdc/$(1).func.sdc FIGURES=$$$$model.model_figures \
	    MODEL_LIBRARY=$$$$model.raw.lib MODEL_WRAPPER=$(BUILD)/$(1)/models/$(1)_model.v \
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

# Package and sign-off of both products
# Both are made in the main design's call, which has no flow rules for the derivative's levels,
# so a call that names a product hands these targets to the main call.
ifneq ($(PRODUCT),)
handoff check-handoff test-handoff clock-figures signoff:
	@$(MAKE) --no-print-directory PRODUCT= $@
else

# What the flow leaves of each level for the package. A level that lacks any of it stops the
# package before its first step, since the other product's flow has no rules in this call.
flow_outputs = $(addprefix $(BUILD)/$(1)/,final.odb final.def final.v synth.v final.gds clock_trunks.txt \
	reports/spares.txt $(foreach basis,$(current_bases),reports/current_density_$(basis).rpt) \
	$(if $(call is_top,$(1)),,$(1).lef))
flow_missing = $(filter-out $(wildcard $(call flow_outputs,$(1))),$(call flow_outputs,$(1)))

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(foreach level,$(HANDOFF_LEVELS),$(if $(call flow_missing,$(level)),\
  $(info handoff: $(BUILD)/$(level) lacks $(patsubst $(BUILD)/$(level)/%,%,$(call flow_missing,$(level))))))
$(if $(strip $(foreach level,$(HANDOFF_LEVELS),$(call flow_missing,$(level)))),\
  $(error build both products first: make, or make PRODUCT=deep product-all for the derivative alone))
endif

# The package is put together beside its place and takes its name only once the manifest is
# written, so that a folder named handoff always holds a whole package.
package = $(HANDOFF).new

# $(call deliver,FILE,FOLDER[,NAME]) copies a file that exists and holds something.
deliver = { test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }; } && \
	mkdir -p $(package)/$(2) && cp $(1) $(package)/$(2)/$(or $(3),$(notdir $(1)))

# $(call fresh,FILE,DATABASE) fails on a file that is missing or older than the database it is made from.
fresh = { test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }; } && \
	{ test $(1) -nt $(2) || { echo "handoff: $(1) is older than $(2)"; exit 1; }; }

level_files = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/$(1).lef \
	$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/models/$(1)_$(corner).lib) \
	$(BUILD)/$(1)/final.v $(BUILD)/$(1)/final_pg.v $(BUILD)/$(1)/synth.v \
	$(foreach corner,$(SPEF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/plain_sdc/$(1).$(mode).sdc)
level_reports = $(BUILD)/$(1)/reports/clock_trunks.rpt $(BUILD)/$(1)/reports/spares.txt \
	$(foreach basis,$(current_bases),$(BUILD)/$(1)/reports/current_density_$(basis).rpt)
level_made = $(filter-out %/synth.v,$(call level_files,$(1)) $(call level_reports,$(1)))
package_files = README.rst setup/derive.py setup/CHANGES.rst \
	$(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(notdir $(call level_files,$(level)))) \
	  $(foreach report,$(call level_reports,$(level)),reports/$(level)_$(notdir $(report))))

# Every file that the final database gives must be newer than it, so that a view or report left
# from an earlier layout is not packaged.
package_level = $(foreach file,$(call level_made,$(1)),$(call fresh,$(file),$(BUILD)/$(1)/final.odb) &&) \
	$(foreach file,$(call level_files,$(1)),$(call deliver,$(file),$(1)) &&) \
	$(foreach report,$(call level_reports,$(1)),$(call deliver,$(report),reports,$(1)_$(notdir $(report))) &&) true

handoff: $(foreach level,$(HANDOFF_TOPS),$(BUILD)/$(level)/$(level).lef) $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/final_pg.v \
	  $(foreach corner,$(SPEF_CORNERS),$(BUILD)/$(level)/$(level)_$(corner).spef) $(BUILD)/$(level)/reports/clock_trunks.rpt \
	  $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(level)/plain_sdc/$(level).$(mode).sdc) \
	  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/models/$(level)_$(corner).lib))
	@rm -rf $(HANDOFF) $(package)
	@$(foreach level,$(HANDOFF_LEVELS),$(call package_level,$(level)) &&) true
	@$(call deliver,doc/handoff.rst,.,README.rst) && $(call deliver,setup/derive.py,setup) && \
	  $(call deliver,setup/CHANGES.rst,setup)
	python3 scripts/handoff_manifest.py $(package) $(BUILD) $(SIGNOFF_OUT) --release "$(PACKAGE_RELEASE)" \
	  $(foreach product,$(PRODUCTS),--product "$(product_title_$(product))" $(call product_levels,$(product))) \
	  -- $(package_files)
	@mv $(package) $(HANDOFF)
	@sed '/^Files$$/q' $(HANDOFF)/MANIFEST.txt

# Package check
# The names of both products' views are compared, and then each level's SDC and models are
# checked. The SDC is read in fresh sessions from the package alone and compared with the
# project's own SDC on the same netlists and parasitics, and each model is timed at its ports
# against the netlist. test-handoff shows the name check failing on a derivative that kept the
# main design's module names, the SDC check failing on a package whose SDC still sources a file,
# and the model check failing on a slow-corner partition model written from the nominal
# parasitics and finished as the package's are.
PACKAGE_CHECK = $(BUILD)/package_check
HANDOFF_JOBS ?= 3
# $(call names_check,PACKAGE,PRODUCTS)
names_check = python3 scripts/check_package_names.py $(1) \
	$(foreach product,$(2),--product $(product) $(call product_levels,$(product)))
package_sdc_check = PDK_ROOT=$(PDK_ROOT) python3 scripts/check_package_sdc.py --session "$(PNR_LINE)" --jobs $(HANDOFF_JOBS)
model_check = PDK_ROOT=$(PDK_ROOT) python3 scripts/compare_models.py --session "$(PNR_LINE)" --jobs $(HANDOFF_JOBS)

check-handoff:
	$(call need,$(HANDOFF)/MANIFEST.txt)
	@rm -rf $(PACKAGE_CHECK)
	@mkdir -p $(PACKAGE_CHECK)
	@status=0; \
	$(call names_check,$(HANDOFF),$(PRODUCTS)) > $(PACKAGE_CHECK)/names.log 2>&1 || status=1; \
	cat $(PACKAGE_CHECK)/names.log; \
	$(package_sdc_check) $(HANDOFF) $(PACKAGE_CHECK)/sdc --levels $(HANDOFF_LEVELS) > $(PACKAGE_CHECK)/sdc.log 2>&1 \
	  || status=1; \
	cat $(PACKAGE_CHECK)/sdc.log; \
	$(model_check) $(HANDOFF) $(PACKAGE_CHECK)/models --levels $(HANDOFF_LEVELS) --report $(PACKAGE_CHECK)/models.rpt \
	  > $(PACKAGE_CHECK)/models.log 2>&1 || status=1; \
	cat $(PACKAGE_CHECK)/models.log; \
	exit $$status

# Clock arrivals of each flat top at each corner, from the package's netlists, parasitics and
# functional SDC, for the integration notes
clock_figures = PDK_ROOT=$(PDK_ROOT) LEVEL=$(1) CORNER=$(2) PART_DIR=$(HANDOFF)/$(call part_of,$(1)) TOP_DIR=$(HANDOFF)/$(1) \
	TIMING_SDC=$(HANDOFF)/$(1)/$(1).func.sdc CLOCK_FIGURES=$(PACKAGE_CHECK)/clock_$(1)_$(2).txt \
	$(call pnr,flow/handoff/clock_figures.tcl,$(PACKAGE_CHECK)/clock_$(1)_$(2).log) > /dev/null \
	|| { tail -5 $(PACKAGE_CHECK)/clock_$(1)_$(2).log; exit 1; }; \
	sed 's/^/$(1) /' $(PACKAGE_CHECK)/clock_$(1)_$(2).txt;

clock-figures:
	$(call need,$(HANDOFF)/MANIFEST.txt)
	@mkdir -p $(PACKAGE_CHECK)
	@$(foreach level,$(HANDOFF_TOPS),$(foreach corner,$(VIEW_CORNERS),$(call clock_figures,$(level),$(corner))))

test-handoff:
	$(call need,$(HANDOFF)/MANIFEST.txt)
	@rm -rf $(VERIFY)/cases/package_names
	@mkdir -p $(VERIFY)/cases
	python3 tests/cases/package_kept_names.py $(HANDOFF) $(VERIFY)/cases/package_names
	$(call expect_fail,package_kept_names,package names: .*faults,$(call names_check,$(VERIFY)/cases/package_names,main deep))
	@for kind in "LEF macro" "Liberty cell" "netlist module" "GDS top structure"; do \
	  grep -q "^package names: $$kind rsd_part is defined by main" $(VERIFY)/cases/package_kept_names.out \
	    || { echo "fail: package_kept_names found no $$kind rsd_part in both products"; exit 1; }; \
	done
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
	$(call session_env,rsd_part) CORNER=slow MODEL_SDC_SOURCE=$(PART)/plain_sdc/rsd_part.func.sdc \
	  MODEL_RAW=$(VERIFY)/cases/model_nominal/rsd_part_slow.raw.lib \
	  $(call pnr,tests/cases/model_nominal_spef.tcl,$(VERIFY)/cases/model_nominal/model.log) > /dev/null
	$(call session_env,rsd_part) LEVEL=rsd_part CORNER=slow FIGURES_SDC_SOURCE=$(PART)/plain_sdc/rsd_part.func.sdc \
	  FIGURES=$(VERIFY)/cases/model_nominal/rsd_part_slow.model_figures \
	  MODEL_LIBRARY=$(VERIFY)/cases/model_nominal/rsd_part_slow.raw.lib MODEL_WRAPPER=$(PART)/models/rsd_part_model.v \
	  $(call pnr,flow/handoff/model_figures.tcl,$(VERIFY)/cases/model_nominal/figures.log) > /dev/null
	python3 scripts/handoff_model.py finish $(VERIFY)/cases/model_nominal/rsd_part_slow.raw.lib \
	  $(PART)/models/rsd_part_slow.netlist_figures $(VERIFY)/cases/model_nominal/rsd_part_slow.model_figures \
	  $(VERIFY)/cases/model_nominal/rsd_part_slow.lib
	$(call expect_fail,model_nominal_parasitics,compare models: .*faults,\
	  $(model_check) $(HANDOFF) $(VERIFY)/cases/model_check --levels rsd_part --corners slow \
	  --models $(VERIFY)/cases/model_nominal)

# Sign-off
# The layouts that sign-off reads are built first, both products side by side, as make does but
# without the pictures and the project's checks. Each product's partition is then signed off and
# then its top, whose levels check reads the partition's run beside it, and the two products run
# side by side. The sign-off command keeps checksums only of files inside the project's root, so
# the layout and set-up folders are given to it relative to that root, even where BUILD or
# SETUP_DIR lies outside it.
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_JOBS ?= $(TOOL_THREADS)
signoff_path = $(shell realpath -s -m --relative-to=$(CURDIR) $(1))
signoff_build = $(call signoff_path,$(BUILD))
# RECORD=1 writes the run's figures to runs/signoff.csv, for a build whose figures have moved.
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) -D setup=$(call signoff_path,$(SETUP)) \
	-D layout=$(signoff_build)/$(1) $(2) \
	--out $(SIGNOFF_OUT)/$(1) $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
# Each run's lines go to its log and, marked with the level, to the terminal.
signoff_logged = $(call signoff_run,$(1),$(2)) 2>&1 | tee $(SIGNOFF_OUT)/$(1).log | sed 's/^/$(1): /'
signoff_product = { $(call signoff_logged,$(firstword $(1))); \
	$(call signoff_logged,$(lastword $(1)),-D part=$(signoff_build)/$(firstword $(1))); }

signoff: signoff-inputs
	@mkdir -p $(SIGNOFF_OUT)
	$(foreach product,$(PRODUCTS),$(call signoff_product,$(call product_levels,$(product))) &) wait
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  line=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT)/$$level.log | tail -1); \
	  echo "$${line:-signoff: no verdict for $$level}"; \
	  case "$$line" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

endif
