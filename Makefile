# Bankura-RSD build: set-up, synthesis and layout of both products' levels

# The set-up lies in the build folder unless it is given a place of its own.
BUILD ?= build
SETUP_DIR ?= $(BUILD)/setup
TOOLS_MK ?= tools/tools.mk

# Products and levels
# PRODUCT=deep names the deep-ring derivative, whose levels rsd_part_deep and rsd_top_deep lie in
# folders of their own beside the main design's rsd_part and rsd_top. Every target below acts on
# the product that the call names; make, make signoff and the hand-off package take both.
PRODUCT ?=
SUFFIX := $(if $(PRODUCT),_$(PRODUCT))
PART_LEVEL := rsd_part$(SUFFIX)
TOP_LEVEL := rsd_top$(SUFFIX)
PART := $(BUILD)/$(PART_LEVEL)
TOP := $(BUILD)/$(TOP_LEVEL)
PRODUCTS := main deep
product_make = $(MAKE) --no-print-directory PRODUCT=$(filter-out main,$(1))

include $(TOOLS_MK)
.DEFAULT_GOAL := all
include scripts/verify.mk
include scripts/handoff.mk

OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SETUP := $(SETUP_DIR)
export SETUP_DIR
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl tools/hooks/*.tcl))
STAMP := scripts/stamp
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_DESIGN := designs/$(PART_LEVEL).json
TOP_DESIGN := $(if $(PRODUCT),designs/$(TOP_LEVEL).json,design.json)
PART_RTL = $(call design_files,$(PART_DESIGN))
TOP_RTL = $(call design_files,$(TOP_DESIGN))
PNR_LINE := $(call pnr,SCRIPT,LOG)
# Every layout stage hashes the long-life view as well, so that a new technology LEF, Liberty
# copy or trunk rule lays the level again.
setup_view = $(sort $(wildcard $(SETUP)/*.lef $(SETUP)/*.tcl $(SETUP)/*.csv $(SETUP)/lib/*.lib))
PART_VIEWS := $(PART)/$(PART_LEVEL).lef $(foreach corner,slow typ fast,$(PART)/models/$(PART_LEVEL)_$(corner).lib)

.PHONY: all product-all signoff-inputs product-signoff-inputs setup synth floorplan place clock route final gds abstract views pictures check checks \
	test-check ci ci-product ci-layout ci-function ci-early ci-checks ci-verify ci-handoff clean-layout antenna test-antenna FORCE
.DELETE_ON_ERROR:

# Both products side by side once the shared set-up is made, each in a make of its own
# $(call both_products,TARGET)
both_products = status=0; \
	$(call product_make,deep) $(1) & deep=$$!; \
	$(MAKE) --no-print-directory $(1) || status=1; \
	wait $$deep || status=1; \
	exit $$status

ifeq ($(PRODUCT),)
all: setup
	@$(call both_products,product-all)

# What sign-off reads of both products, which make signoff builds first: the set-up's Liberty
# copies, each level's netlist, final DEF and GDS, and the partition's LEF and timing views
signoff-inputs: setup
	@$(call both_products,product-signoff-inputs)
else
all: product-all
endif

product-all: final gds views pictures check checks
product-signoff-inputs: synth final gds views

# Set-up
$(SETUP)/setup.stamp: FORCE
	@$(STAMP) $@ setup/derive.py

$(SETUP)/derate.tcl: $(SETUP)/setup.stamp
	python3 setup/derive.py $(SETUP)

setup: $(SETUP)/derate.tcl

# Synthesis
$(PART)/synth.stamp: $(SETUP)/derate.tcl FORCE
	@$(STAMP) $@ $(SETUP)/derate.tcl tools/synth.tcl $(PART_RTL) $(PART_DESIGN) constraints/rsd_part.func.sdc -- \
	  $(call synth,$(PART_LEVEL),out=$(PART))

$(PART)/synth.v $(PART)/synth.counts &: $(PART)/synth.stamp
	@mkdir -p $(PART)
	$(call synth,$(PART_LEVEL),out=$(PART)) > $(PART)/synth.log

$(TOP)/synth.stamp: $(SETUP)/derate.tcl FORCE
	@$(STAMP) $@ $(SETUP)/derate.tcl tools/synth.tcl $(TOP_RTL) $(TOP_DESIGN) constraints/rsd_top.func.sdc -- \
	  $(call synth,$(TOP_LEVEL),out=$(TOP))

$(TOP)/synth.v $(TOP)/synth.counts &: $(TOP)/synth.stamp
	@mkdir -p $(TOP)
	$(call synth,$(TOP_LEVEL),out=$(TOP)) > $(TOP)/synth.log

synth: $(PART)/synth.v $(TOP)/synth.v

# Layout stages
level_env = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) PART_RESULTS_DIR=$(PART)
# A derivative's setup sources the main level's, so both are inputs of its stages.
level_setup = flow/$(1)/setup.tcl $(if $(filter %_deep,$(1)),flow/$(patsubst %_deep,%,$(1))/setup.tcl)
# Each stage has a stamp holding the hash of its inputs, so a stage runs again only when the
# content of a script, a netlist, a constraint file or the stage before it has changed.
# $(call stage,LEVEL,STAGE,SCRIPT,INPUTS)
define stage
$(BUILD)/$(1)/$(2).stamp: $(4) FORCE
	@$$(STAMP) $$@ $$(FLOW_LIB) $$(call level_setup,$(1)) $(3) $(4) $$(setup_view) -- $$(PNR_LINE)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call level_env,$(1)) $$(call pnr,$(3),$(BUILD)/$(1)/logs/$(2).log)
endef

$(eval $(call stage,$(PART_LEVEL),floorplan,flow/$(PART_LEVEL)/floorplan.tcl,$(PART)/synth.v $(SETUP)/derate.tcl))
$(eval $(call stage,$(PART_LEVEL),grid,flow/$(PART_LEVEL)/grid.tcl,$(PART)/floorplan.odb))
$(eval $(call stage,$(PART_LEVEL),place,flow/lib/place.tcl,$(PART)/grid.odb constraints/rsd_part.func.sdc))
$(eval $(call stage,$(PART_LEVEL),clock,flow/$(PART_LEVEL)/clock.tcl,$(PART)/place.odb flow/lib/clock.tcl))
$(eval $(call stage,$(PART_LEVEL),route,flow/lib/route.tcl,$(PART)/clock.odb))
$(eval $(call stage,$(PART_LEVEL),final,flow/$(PART_LEVEL)/eco.tcl,$(PART)/route.odb flow/lib/eco.tcl))
$(eval $(call stage,$(TOP_LEVEL),floorplan,flow/$(TOP_LEVEL)/floorplan.tcl,$(TOP)/synth.v $(PART_VIEWS)))
$(eval $(call stage,$(TOP_LEVEL),grid,flow/$(TOP_LEVEL)/grid.tcl,$(TOP)/floorplan.odb))
$(eval $(call stage,$(TOP_LEVEL),place,flow/lib/place.tcl,$(TOP)/grid.odb constraints/rsd_top.func.sdc))
$(eval $(call stage,$(TOP_LEVEL),clock,flow/$(TOP_LEVEL)/clock.tcl,$(TOP)/place.odb flow/lib/clock.tcl $(PART)/clock_insertion.txt))
$(eval $(call stage,$(TOP_LEVEL),route,flow/lib/route.tcl,$(TOP)/clock.odb))
$(eval $(call stage,$(TOP_LEVEL),final,flow/$(TOP_LEVEL)/eco.tcl,$(TOP)/route.odb flow/lib/eco.tcl))

# Partition views for the top
# The LEF comes from the final database. The timing views are the hand-off package's models
# (scripts/handoff.mk), each written in a session of its own from that corner's parasitics, so
# that the top is laid out and signed off on the views that the package delivers. The final
# stage writes the registers' insertion delay beside them.
$(PART)/clock_insertion.txt: $(PART)/final.odb ;

$(PART)/abstract.stamp: $(PART)/final.odb FORCE
	@$(STAMP) $@ $(FLOW_LIB) $(call level_setup,$(PART_LEVEL)) flow/lib/abstract.tcl $(PART)/final.odb $(setup_view) -- $(PNR_LINE)

$(PART)/$(PART_LEVEL).lef: $(PART)/abstract.stamp
	$(call level_env,$(PART_LEVEL)) $(call pnr,flow/lib/abstract.tcl,$(PART)/logs/abstract.log)

floorplan: $(PART)/floorplan.odb $(TOP)/floorplan.odb
place: $(PART)/place.odb $(TOP)/place.odb
clock: $(PART)/clock.odb $(TOP)/clock.odb
route: $(PART)/route.odb $(TOP)/route.odb
final: $(PART)/final.odb $(TOP)/final.odb
abstract views: $(PART_VIEWS)

# GDS
level_name = $(notdir $(1))

# KLayout merges the kit's cell and SRAM layouts, and at the top the partition's own GDS, into
# the final DEF. The eco stage lists the layouts and LEFs that it used.
$(PART)/gds.stamp $(TOP)/gds.stamp: %/gds.stamp: %/final.odb FORCE
	@$(STAMP) $@ $*/final.def $*/gds_inputs.txt flow/lib/gds.py

%/final.gds: %/gds.stamp
	klayout -b -r flow/lib/gds.py -rd def=$*/final.def -rd out=$@ -rd top=$(call level_name,$*) \
	  -rd inputs=$*/gds_inputs.txt > $*/logs/gds.log 2>&1 || { tail -5 $*/logs/gds.log; exit 1; }

$(TOP)/final.gds: $(PART)/final.gds

gds: $(PART)/final.gds $(TOP)/final.gds

# Pictures
%/place.png: %/place.odb flow/lib/picture.tcl
	$(call level_env,$(call level_name,$*)) PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/lib/picture.tcl > $*/logs/picture.log 2>&1

%/final.png: %/final.odb flow/lib/picture.tcl
	$(call level_env,$(call level_name,$*)) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/lib/picture.tcl > $*/logs/picture.log 2>&1

# The floorplan picture of each level for the README: macros, cells coloured by unit and the
# clock trunks, drawn by KLayout from the final DEF.
%/layout.png: %/final.odb flow/lib/layout_picture.py
	klayout -b -r flow/lib/layout_picture.py -rd def=$*/final.def -rd inputs=$*/gds_inputs.txt \
	  -rd trunks=$*/clock_trunks.txt -rd out=$@ > $*/logs/layout_picture.log 2>&1 || { tail -5 $*/logs/layout_picture.log; exit 1; }

pictures: $(PART)/place.png $(TOP)/place.png $(PART)/final.png $(TOP)/final.png $(PART)/layout.png $(TOP)/layout.png

# Floorplan check
check_floorplan = $(call level_env,$(1)) CHECK_SETTINGS=$(2) CHECK_DEF=$(3) CHECK_CHAINS=$(4) \
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

check: $(PART)/place.odb $(TOP)/place.odb
	$(call check_floorplan,$(PART_LEVEL),flow/$(PART_LEVEL)/setup.tcl,$(PART)/place.def,$(PART)/place_chains.txt)
	$(call check_floorplan,$(TOP_LEVEL),flow/$(TOP_LEVEL)/setup.tcl,$(TOP)/place.def,$(TOP)/place_chains.txt)

# Layout checks
# Each prints one line with its figure and PASS or FAIL, and exits non-zero on FAIL. The clock
# check reads the router's own parasitics, so the router runs it.
layout_check = $(call level_env,$(1)) CHECK_SETTINGS=flow/$(1)/setup.tcl $(OPENROAD) -exit -no_splash scripts/$(2)
clock_check = $(call level_env,$(1)) CHECK_SETTINGS=flow/$(1)/setup.tcl $(call pnr,scripts/check_clock.tcl)
sram_lead_check = $(call level_env,$(1)) CHECK_SETTINGS=flow/$(1)/setup.tcl $(call pnr,scripts/check_sram_lead.tcl)
tie_check = $(call level_env,$(1)) CHECK_SETTINGS=flow/$(1)/setup.tcl CHECK_REPORT=$(BUILD)/$(1)/reports/ties.rpt \
	$(OPENROAD) -exit -no_splash scripts/check_ties.tcl
spare_check = $(call layout_check,$(1),check_spares.tcl)

# The tool's log of each check goes to a file, and its last line, the verdict, is printed. The
# verdict's own exit status must not be lost in a pipe.
run_check = $(1) > $(2) 2>&1 || status=1; tail -1 $(2)

checks: $(PART)/final.odb $(TOP)/final.odb $(PART_VIEWS)
	@status=0; \
	$(call run_check,$(call layout_check,$(PART_LEVEL),check_utilization.tcl),$(PART)/logs/check_utilization.log); \
	python3 scripts/check_channels.py $(TOP)/final.def $(PART)/$(PART_LEVEL).lef || status=1; \
	$(call run_check,$(call clock_check,$(PART_LEVEL)),$(PART)/logs/check_clock.log); \
	$(call run_check,$(call clock_check,$(TOP_LEVEL)),$(TOP)/logs/check_clock.log); \
	$(call run_check,$(call sram_lead_check,$(PART_LEVEL)),$(PART)/logs/check_sram_lead.log); \
	$(call run_check,$(call layout_check,$(PART_LEVEL),check_hold_buffers.tcl),$(PART)/logs/check_hold_buffers.log); \
	$(call run_check,$(call layout_check,$(TOP_LEVEL),check_hold_buffers.tcl),$(TOP)/logs/check_hold_buffers.log); \
	$(call run_check,$(call tie_check,$(PART_LEVEL)),$(PART)/logs/check_ties.log); \
	$(call run_check,$(call tie_check,$(TOP_LEVEL)),$(TOP)/logs/check_ties.log); \
	$(call run_check,$(call spare_check,$(PART_LEVEL)),$(PART)/logs/check_spares.log); \
	$(call run_check,$(call spare_check,$(TOP_LEVEL)),$(TOP)/logs/check_spares.log); \
	python3 scripts/check_trunks.py $(PART)/final.def $(PART)/clock_trunks.txt $(SETUP)/sg13g2_tech.lef || status=1; \
	python3 scripts/check_trunks.py $(TOP)/final.def $(TOP)/clock_trunks.txt $(SETUP)/sg13g2_tech.lef || status=1; \
	$(current_checks) \
	exit $$status

# Stricter antenna deck
# The kit's antenna deck counts a diode for a whole net, even where only a higher metal joins it
# to the gate, so the gates behind a partition's pins pass it on the strength of diodes at the
# top. The strict copy, made from the installed deck at build time, counts a diode only at the
# layers where it is joined. It runs on the top's merged GDS (about 16 minutes at 4 threads) and
# is not part of make all or CI. The bad case is.
ANTENNA := $(BUILD)/antenna$(SUFFIX)
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
strict_antenna = klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3)) \
	-rd threads=$(TOOL_THREADS) > $(3:.lyrdb=.log) 2>&1 || { tail -5 $(3:.lyrdb=.log); exit 1; }

$(ANTENNA)/strict.drc: scripts/antenna/strict_deck.py $(KIT_ANTENNA_DECK)
	@mkdir -p $(ANTENNA)
	python3 scripts/antenna/strict_deck.py $(KIT_ANTENNA_DECK) $@

antenna: $(TOP)/final.gds $(ANTENNA)/strict.drc
	$(call strict_antenna,$(TOP)/final.gds,$(TOP_LEVEL),$(ANTENNA)/$(TOP_LEVEL).lyrdb)
	python3 scripts/antenna/markers.py $(ANTENNA)/$(TOP_LEVEL).lyrdb $(TOP_LEVEL) > $(ANTENNA)/$(TOP_LEVEL).txt; \
	  status=$$?; tail -1 $(ANTENNA)/$(TOP_LEVEL).txt; exit $$status

test-antenna: $(ANTENNA)/strict.drc
	@mkdir -p $(ANTENNA)/case
	python3 tests/cases/antenna_higher_metal_diode.py $(ANTENNA)/case/case.gds
	$(call strict_antenna,$(ANTENNA)/case/case.gds,antenna_case,$(ANTENNA)/case/case.lyrdb)
	@if python3 scripts/antenna/markers.py $(ANTENNA)/case/case.lyrdb case > $(ANTENNA)/case/case.txt; then \
	  echo "fail: antenna_higher_metal_diode passed"; exit 1; \
	elif grep -q '^antenna (strict): case .*Ant.b_Metal2.*FAIL$$' $(ANTENNA)/case/case.txt; then \
	  echo "pass: antenna_higher_metal_diode fails with: $$(tail -1 $(ANTENNA)/case/case.txt)"; \
	else \
	  echo "fail: antenna_higher_metal_diode ended without its line"; tail -3 $(ANTENNA)/case/case.txt; exit 1; \
	fi

# The current density case reads the final partition.
test-check: $(PART)/final.odb
	scripts/test_check_floorplan tests/cases
	$(call level_env,$(PART_LEVEL)) TECH_LEF=$(SETUP)/sg13g2_tech.lef ROUTER_RUN="$(call pnr,)" \
	  scripts/test_layout_checks tests/cases
	SETUP_DIR=$(SETUP) ROUTER_RUN="$(call pnr,)" scripts/test_sram_lead tests/cases

# The same checks for CI, each under its key in signoff/pending. Inside the gate a check keeps
# its own exit status while its log goes to a file.
listed = scripts/run_listed $(1) sh -c '$(2)'
logged = $(1) > $(2) 2>&1; result=$$?; tail -1 $(2); exit $$result

ci-checks: $(PART)/final.odb $(TOP)/final.odb $(PART_VIEWS)
	@status=0; \
	$(call listed,$(PART_LEVEL)_utilization,$(call logged,$(call layout_check,$(PART_LEVEL),check_utilization.tcl),$(PART)/logs/check_utilization.log)) || status=1; \
	$(call listed,$(TOP_LEVEL)_channels,python3 scripts/check_channels.py $(TOP)/final.def $(PART)/$(PART_LEVEL).lef) || status=1; \
	$(call listed,$(PART_LEVEL)_clock,$(call logged,$(call clock_check,$(PART_LEVEL)),$(PART)/logs/check_clock.log)) || status=1; \
	$(call listed,$(TOP_LEVEL)_clock,$(call logged,$(call clock_check,$(TOP_LEVEL)),$(TOP)/logs/check_clock.log)) || status=1; \
	$(call listed,$(PART_LEVEL)_sram_lead,$(call logged,$(call sram_lead_check,$(PART_LEVEL)),$(PART)/logs/check_sram_lead.log)) || status=1; \
	$(call listed,$(PART_LEVEL)_hold_buffers,$(call logged,$(call layout_check,$(PART_LEVEL),check_hold_buffers.tcl),$(PART)/logs/check_hold_buffers.log)) || status=1; \
	$(call listed,$(TOP_LEVEL)_hold_buffers,$(call logged,$(call layout_check,$(TOP_LEVEL),check_hold_buffers.tcl),$(TOP)/logs/check_hold_buffers.log)) || status=1; \
	$(call listed,$(PART_LEVEL)_ties,$(call logged,$(call tie_check,$(PART_LEVEL)),$(PART)/logs/check_ties.log)) || status=1; \
	$(call listed,$(TOP_LEVEL)_ties,$(call logged,$(call tie_check,$(TOP_LEVEL)),$(TOP)/logs/check_ties.log)) || status=1; \
	$(call listed,$(PART_LEVEL)_spares,$(call logged,$(call spare_check,$(PART_LEVEL)),$(PART)/logs/check_spares.log)) || status=1; \
	$(call listed,$(TOP_LEVEL)_spares,$(call logged,$(call spare_check,$(TOP_LEVEL)),$(TOP)/logs/check_spares.log)) || status=1; \
	$(call listed,$(PART_LEVEL)_trunks,python3 scripts/check_trunks.py $(PART)/final.def $(PART)/clock_trunks.txt $(SETUP)/sg13g2_tech.lef) || status=1; \
	$(call listed,$(TOP_LEVEL)_trunks,python3 scripts/check_trunks.py $(TOP)/final.def $(TOP)/clock_trunks.txt $(SETUP)/sg13g2_tech.lef) || status=1; \
	$(MAKE) --no-print-directory workload-activity || status=1; \
	$(MAKE) --no-print-directory selftest-activity || status=1; \
	$(call current_lanes,ci_current_lane) \
	exit $$status

# The current-density checks of one basis under their keys, the partition first
ci_current_key = $(1)_current_density$(if $(filter vectorless,$(2)),,_$(2))
ci_current_lane = ( status=0; $(foreach level,$(PART_LEVEL) $(TOP_LEVEL),\
	$(call listed,$(call ci_current_key,$(level),$(1)),$(call logged,$(call current_check,$(level),$(1)),$(call current_log,$(level),$(1)))) || status=1;) \
	exit $$status )

# CI runs the flow at full size through the final stage at both levels, then fails on router
# violations or negative slack that signoff/pending does not list.
ci-layout: final
	python3 scripts/check_route_results signoff/pending $(PART) $(TOP)

# Sign-off's function checks and its early check of each level's placed layout
SIGNOFF ?= signoff
CI := $(BUILD)/ci
LEVELS := $(PART_LEVEL) $(TOP_LEVEL)
comma := ,

# Every configuration runs its design and bench checks. The mutants and coverage of both products,
# whose RTL is one, run in make signoff: the main design's mutant runs alone took 6 and 13 minutes
# in the bench development runs of release 1.4, on a CI of about 30 minutes.
ci_function_checks = lock,design,bench

ci-function:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only $(ci_function_checks) \
	  --out $(CI)/$(level)_function &&) true

ci-early: $(PART)/place.odb $(TOP)/place.odb
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --early $(BUILD)/$(level)/place.def --out $(CI)/$(level)_early &&) true

ci-verify: final
	@status=0; \
	$(MAKE) --no-print-directory equiv || status=1; \
	scripts/run_listed $(SUFFIX:_%=%_)scan_shift $(MAKE) --no-print-directory scan-shift || status=1; \
	scripts/run_listed $(SUFFIX:_%=%_)reset_xcheck $(MAKE) --no-print-directory reset-xcheck || status=1; \
	scripts/run_listed $(SUFFIX:_%=%_)flat_timing $(MAKE) --no-print-directory flat-timing || status=1; \
	scripts/run_listed $(SUFFIX:_%=%_)mbist_ports $(MAKE) --no-print-directory mbist-ports || status=1; \
	exit $$status

# The hand-off package of both products and its checks, once both have written their reports
ci-handoff:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory check-handoff
	$(MAKE) --no-print-directory test-handoff

# Each product runs its function checks, its layout at full size with the early, floorplan and
# layout checks, and its netlist checks, in a make of its own beside the other. The failing cases
# of the project's checks and the package follow once both are done.
ci-product: ci-function ci-layout ci-early check ci-checks ci-verify gds

ifeq ($(PRODUCT),)
ci: setup
	@status=0; \
	$(call product_make,deep) ci-product & deep=$$!; \
	$(MAKE) --no-print-directory ci-product || status=1; \
	wait $$deep || status=1; \
	[ $$status -eq 0 ] || exit 1
	$(MAKE) --no-print-directory test-check test-verify test-antenna test-mbist-ports
	$(MAKE) --no-print-directory ci-handoff
endif

clean-layout:
	rm -f $(PART)/*.stamp $(TOP)/*.stamp
	rm -f $(PART)/floorplan.* $(PART)/grid.* $(PART)/place.* $(TOP)/floorplan.* $(TOP)/grid.* $(TOP)/place.*
	rm -f $(PART)/clock.* $(PART)/route.* $(PART)/final.* $(TOP)/clock.* $(TOP)/route.* $(TOP)/final.*

FORCE:
