# Bankura-RSD build: set-up, synthesis and layout of rsd_part and rsd_top

# The set-up lies in the build folder unless it is given a place of its own.
BUILD ?= build
SETUP_DIR ?= $(BUILD)/setup
TOOLS_MK ?= tools/tools.mk

# Levels
# ECO=eco1 names a metal-only change on the release 1.2 layout (eco/eco1). Its levels lie in
# folders of their own beside the base levels, which keep their names, and every target below
# then acts on them: the ECO stage takes the place of the flow's stages.
ECO ?=
ECO_SUFFIX := $(if $(ECO),_$(ECO))
PART := $(BUILD)/rsd_part$(ECO_SUFFIX)
TOP := $(BUILD)/rsd_top$(ECO_SUFFIX)
BASE_PART := $(BUILD)/rsd_part
BASE_TOP := $(BUILD)/rsd_top
ECO_SOURCES := $(BUILD)/$(ECO)/src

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
PART_DESIGN := $(if $(ECO),$(ECO_SOURCES)/designs/rsd_part.json,designs/rsd_part.json)
TOP_DESIGN := $(if $(ECO),$(ECO_SOURCES)/design.json,design.json)
PART_RTL = $(addprefix $(if $(ECO),$(ECO_SOURCES)/),$(call design_files,$(PART_DESIGN)))
TOP_RTL = $(addprefix $(if $(ECO),$(ECO_SOURCES)/),$(call design_files,$(TOP_DESIGN)))
PNR_LINE := $(call pnr,SCRIPT,LOG)
# Every layout stage hashes the long-life view as well, so that a new technology LEF, Liberty
# copy or trunk rule lays the level again.
setup_view = $(sort $(wildcard $(SETUP)/*.lef $(SETUP)/*.tcl $(SETUP)/*.csv $(SETUP)/lib/*.lib))
PART_VIEWS := $(PART)/rsd_part.lef $(PART)/models/rsd_part_slow.lib $(PART)/models/rsd_part_typ.lib \
	$(PART)/models/rsd_part_fast.lib

.PHONY: all setup synth floorplan place clock route final gds abstract views pictures check checks \
	test-check ci ci-eco ci-layout ci-function ci-early ci-checks ci-verify ci-handoff clean-layout antenna test-antenna FORCE
.DELETE_ON_ERROR:

ifeq ($(ECO),)
all: final gds views pictures check checks
	$(MAKE) --no-print-directory ECO=eco1 all
else
all: final gds views pictures checks
endif

# Set-up
$(SETUP)/setup.stamp: FORCE
	@$(STAMP) $@ setup/derive.py

$(SETUP)/derate.tcl: $(SETUP)/setup.stamp
	python3 setup/derive.py $(SETUP)

setup: $(SETUP)/derate.tcl

# Synthesis
# An ECO's levels are synthesized from the patched sources, as the reference of its equivalence.
synth_sources = $(if $(ECO),design=$(2) source_root=$(ECO_SOURCES))
$(PART)/synth.stamp: $(SETUP)/derate.tcl $(if $(ECO),$(ECO_SOURCES)/sources.stamp) FORCE
	@$(STAMP) $@ $(SETUP)/derate.tcl tools/synth.tcl $(PART_RTL) $(PART_DESIGN) constraints/rsd_part.func.sdc -- \
	  $(call synth,rsd_part,out=$(PART) $(call synth_sources,rsd_part,$(PART_DESIGN)))

$(PART)/synth.v $(PART)/synth.counts &: $(PART)/synth.stamp
	@mkdir -p $(PART)
	$(call synth,rsd_part,out=$(PART) $(call synth_sources,rsd_part,$(PART_DESIGN))) > $(PART)/synth.log

$(TOP)/synth.stamp: $(SETUP)/derate.tcl $(if $(ECO),$(ECO_SOURCES)/sources.stamp) FORCE
	@$(STAMP) $@ $(SETUP)/derate.tcl tools/synth.tcl $(TOP_RTL) $(TOP_DESIGN) constraints/rsd_top.func.sdc -- \
	  $(call synth,rsd_top,out=$(TOP) $(call synth_sources,rsd_top,$(TOP_DESIGN)))

$(TOP)/synth.v $(TOP)/synth.counts &: $(TOP)/synth.stamp
	@mkdir -p $(TOP)
	$(call synth,rsd_top,out=$(TOP) $(call synth_sources,rsd_top,$(TOP_DESIGN))) > $(TOP)/synth.log

synth: $(PART)/synth.v $(TOP)/synth.v

# Layout stages
level_env = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1)$(ECO_SUFFIX) PART_RESULTS_DIR=$(PART)
# Each stage has a stamp holding the hash of its inputs, so a stage runs again only when the
# content of a script, a netlist, a constraint file or the stage before it has changed.
# $(call stage,LEVEL,STAGE,SCRIPT,INPUTS)
define stage
$(BUILD)/$(1)/$(2).stamp: $(4) FORCE
	@$$(STAMP) $$@ $$(FLOW_LIB) flow/$(1)/setup.tcl $(3) $(4) $$(setup_view) -- $$(PNR_LINE)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call level_env,$(1)) $$(call pnr,$(3),$(BUILD)/$(1)/logs/$(2).log)
endef

ifeq ($(ECO),)
$(eval $(call stage,rsd_part,floorplan,flow/rsd_part/floorplan.tcl,$(PART)/synth.v $(SETUP)/derate.tcl))
$(eval $(call stage,rsd_part,grid,flow/rsd_part/grid.tcl,$(PART)/floorplan.odb))
$(eval $(call stage,rsd_part,place,flow/lib/place.tcl,$(PART)/grid.odb constraints/rsd_part.func.sdc))
$(eval $(call stage,rsd_part,clock,flow/rsd_part/clock.tcl,$(PART)/place.odb flow/lib/clock.tcl))
$(eval $(call stage,rsd_part,route,flow/lib/route.tcl,$(PART)/clock.odb))
$(eval $(call stage,rsd_part,final,flow/rsd_part/eco.tcl,$(PART)/route.odb flow/lib/eco.tcl))
$(eval $(call stage,rsd_top,floorplan,flow/rsd_top/floorplan.tcl,$(TOP)/synth.v $(PART_VIEWS)))
$(eval $(call stage,rsd_top,grid,flow/rsd_top/grid.tcl,$(TOP)/floorplan.odb))
$(eval $(call stage,rsd_top,place,flow/lib/place.tcl,$(TOP)/grid.odb constraints/rsd_top.func.sdc))
$(eval $(call stage,rsd_top,clock,flow/rsd_top/clock.tcl,$(TOP)/place.odb flow/lib/clock.tcl $(PART)/clock_insertion.txt))
$(eval $(call stage,rsd_top,route,flow/lib/route.tcl,$(TOP)/clock.odb))
$(eval $(call stage,rsd_top,final,flow/rsd_top/eco.tcl,$(TOP)/route.odb flow/lib/eco.tcl))
else
include scripts/eco.mk
endif

# Partition views for the top
# The LEF comes from the final database. The timing views are the hand-off package's models
# (scripts/handoff.mk), each written in a session of its own from that corner's parasitics, so
# that the top is laid out and signed off on the views that the package delivers. The final
# stage writes the registers' insertion delay beside them.
$(PART)/clock_insertion.txt: $(PART)/final.odb ;

$(PART)/abstract.stamp: $(PART)/final.odb FORCE
	@$(STAMP) $@ $(FLOW_LIB) flow/rsd_part/setup.tcl flow/lib/abstract.tcl $(PART)/final.odb $(setup_view) -- $(PNR_LINE)

$(PART)/rsd_part.lef: $(PART)/abstract.stamp
	$(call level_env,rsd_part) $(call pnr,flow/lib/abstract.tcl,$(PART)/logs/abstract.log)

floorplan: $(PART)/floorplan.odb $(TOP)/floorplan.odb
place: $(PART)/place.odb $(TOP)/place.odb
clock: $(PART)/clock.odb $(TOP)/clock.odb
route: $(PART)/route.odb $(TOP)/route.odb
final: $(PART)/final.odb $(TOP)/final.odb
abstract views: $(PART_VIEWS)

# GDS
# Level of a layout folder, which an ECO's folders name with a suffix
level_name = $(patsubst %$(ECO_SUFFIX),%,$(notdir $(1)))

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

# An ECO's picture of its spares and the wires that it routed, for the run record
%/eco_patch.png: %/final.odb flow/eco/patch_picture.py
	klayout -b -r flow/eco/patch_picture.py -rd def=$*/final.def -rd inputs=$*/gds_inputs.txt -rd reports=$*/reports \
	  -rd out=$@ > $*/logs/patch_picture.log 2>&1 || { tail -5 $*/logs/patch_picture.log; exit 1; }

pictures: $(if $(ECO),$(PART)/eco_patch.png $(TOP)/eco_patch.png,$(PART)/place.png $(TOP)/place.png) $(PART)/final.png $(TOP)/final.png $(PART)/layout.png $(TOP)/layout.png

# Floorplan check
check_floorplan = $(call level_env,$(1)) CHECK_SETTINGS=$(2) CHECK_DEF=$(3) CHECK_CHAINS=$(4) \
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

check: $(PART)/place.odb $(TOP)/place.odb
	$(call check_floorplan,rsd_part,flow/rsd_part/setup.tcl,$(PART)/place.def,$(PART)/place_chains.txt)
	$(call check_floorplan,rsd_top,flow/rsd_top/setup.tcl,$(TOP)/place.def,$(TOP)/place_chains.txt)

# Layout checks
# Each prints one line with its figure and PASS or FAIL, and exits non-zero on FAIL. The clock
# check reads the router's own parasitics, so the router runs it.
layout_check = $(call level_env,$(1)) CHECK_SETTINGS=flow/$(1)/setup.tcl $(OPENROAD) -exit -no_splash scripts/$(2)
clock_check = $(call level_env,$(1)) CHECK_SETTINGS=flow/$(1)/setup.tcl $(call pnr,scripts/check_clock.tcl)
tie_check = $(call level_env,$(1)) CHECK_SETTINGS=flow/$(1)/setup.tcl CHECK_REPORT=$(BUILD)/$(1)$(ECO_SUFFIX)/reports/ties.rpt \
	$(OPENROAD) -exit -no_splash scripts/check_ties.tcl
spare_check = $(if $(ECO),CHECK_USED=$(BUILD)/$(1)$(ECO_SUFFIX)/reports/eco_spares_used.txt \
	CHECK_FREED=$(BUILD)/$(1)$(ECO_SUFFIX)/reports/eco_freed_cells.txt) $(call layout_check,$(1),check_spares.tcl)

# The tool's log of each check goes to a file, and its last line, the verdict, is printed. The
# verdict's own exit status must not be lost in a pipe.
run_check = $(1) > $(2) 2>&1 || status=1; tail -1 $(2)

checks: $(PART)/final.odb $(TOP)/final.odb $(PART_VIEWS)
	@status=0; \
	$(call run_check,$(call layout_check,rsd_part,check_utilization.tcl),$(PART)/logs/check_utilization.log); \
	python3 scripts/check_channels.py $(TOP)/final.def $(PART)/rsd_part.lef || status=1; \
	$(call run_check,$(call clock_check,rsd_part),$(PART)/logs/check_clock.log); \
	$(call run_check,$(call clock_check,rsd_top),$(TOP)/logs/check_clock.log); \
	$(call run_check,$(call layout_check,rsd_part,check_hold_buffers.tcl),$(PART)/logs/check_hold_buffers.log); \
	$(call run_check,$(call layout_check,rsd_top,check_hold_buffers.tcl),$(TOP)/logs/check_hold_buffers.log); \
	$(call run_check,$(call tie_check,rsd_part),$(PART)/logs/check_ties.log); \
	$(call run_check,$(call tie_check,rsd_top),$(TOP)/logs/check_ties.log); \
	$(call run_check,$(call spare_check,rsd_part),$(PART)/logs/check_spares.log); \
	$(call run_check,$(call spare_check,rsd_top),$(TOP)/logs/check_spares.log); \
	python3 scripts/check_trunks.py $(PART)/final.def $(PART)/clock_trunks.txt $(SETUP)/sg13g2_tech.lef || status=1; \
	python3 scripts/check_trunks.py $(TOP)/final.def $(TOP)/clock_trunks.txt $(SETUP)/sg13g2_tech.lef || status=1; \
	$(if $(ECO),python3 scripts/check_clock_views.py $(BASE_PART) $(PART) || status=1;) \
	$(current_checks) \
	exit $$status

# Stricter antenna deck
# The kit's antenna deck counts a diode for a whole net, even where only a higher metal joins it
# to the gate, so the gates behind a partition's pins pass it on the strength of diodes at the
# top. The strict copy, made from the installed deck at build time, counts a diode only at the
# layers where it is joined. It runs on the top's merged GDS (about 16 minutes at 4 threads) and
# is not part of make all or CI. The bad case is.
ANTENNA := $(BUILD)/antenna$(ECO_SUFFIX)
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
strict_antenna = klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3)) \
	-rd threads=$(TOOL_THREADS) > $(3:.lyrdb=.log) 2>&1 || { tail -5 $(3:.lyrdb=.log); exit 1; }

$(ANTENNA)/strict.drc: scripts/antenna/strict_deck.py $(KIT_ANTENNA_DECK)
	@mkdir -p $(ANTENNA)
	python3 scripts/antenna/strict_deck.py $(KIT_ANTENNA_DECK) $@

antenna: $(TOP)/final.gds $(ANTENNA)/strict.drc
	$(call strict_antenna,$(TOP)/final.gds,rsd_top,$(ANTENNA)/rsd_top.lyrdb)
	python3 scripts/antenna/markers.py $(ANTENNA)/rsd_top.lyrdb rsd_top > $(ANTENNA)/rsd_top.txt; \
	  status=$$?; tail -1 $(ANTENNA)/rsd_top.txt; exit $$status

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
	$(call level_env,rsd_part) TECH_LEF=$(SETUP)/sg13g2_tech.lef ROUTER_RUN="$(call pnr,)" \
	  scripts/test_layout_checks tests/cases

# The same checks for CI, each under its key in signoff/pending. Inside the gate a check keeps
# its own exit status while its log goes to a file.
listed = scripts/run_listed $(1) sh -c '$(2)'
logged = $(1) > $(2) 2>&1; result=$$?; tail -1 $(2); exit $$result

ci-checks: $(PART)/final.odb $(TOP)/final.odb $(PART_VIEWS)
	@status=0; \
	$(call listed,rsd_part_utilization,$(call logged,$(call layout_check,rsd_part,check_utilization.tcl),$(PART)/logs/check_utilization.log)) || status=1; \
	$(call listed,rsd_top_channels,python3 scripts/check_channels.py $(TOP)/final.def $(PART)/rsd_part.lef) || status=1; \
	$(call listed,rsd_part_clock,$(call logged,$(call clock_check,rsd_part),$(PART)/logs/check_clock.log)) || status=1; \
	$(call listed,rsd_top_clock,$(call logged,$(call clock_check,rsd_top),$(TOP)/logs/check_clock.log)) || status=1; \
	$(call listed,rsd_part_hold_buffers,$(call logged,$(call layout_check,rsd_part,check_hold_buffers.tcl),$(PART)/logs/check_hold_buffers.log)) || status=1; \
	$(call listed,rsd_top_hold_buffers,$(call logged,$(call layout_check,rsd_top,check_hold_buffers.tcl),$(TOP)/logs/check_hold_buffers.log)) || status=1; \
	$(call listed,rsd_part_ties,$(call logged,$(call tie_check,rsd_part),$(PART)/logs/check_ties.log)) || status=1; \
	$(call listed,rsd_top_ties,$(call logged,$(call tie_check,rsd_top),$(TOP)/logs/check_ties.log)) || status=1; \
	$(call listed,rsd_part_spares,$(call logged,$(call spare_check,rsd_part),$(PART)/logs/check_spares.log)) || status=1; \
	$(call listed,rsd_top_spares,$(call logged,$(call spare_check,rsd_top),$(TOP)/logs/check_spares.log)) || status=1; \
	$(call listed,rsd_part_trunks,python3 scripts/check_trunks.py $(PART)/final.def $(PART)/clock_trunks.txt $(SETUP)/sg13g2_tech.lef) || status=1; \
	$(call listed,rsd_top_trunks,python3 scripts/check_trunks.py $(TOP)/final.def $(TOP)/clock_trunks.txt $(SETUP)/sg13g2_tech.lef) || status=1; \
	$(if $(ECO),$(call listed,rsd_part$(ECO_SUFFIX)_clock_views,python3 scripts/check_clock_views.py $(BASE_PART) $(PART)) || status=1;) \
	$(MAKE) --no-print-directory workload-activity || status=1; \
	$(MAKE) --no-print-directory selftest-activity || status=1; \
	$(call current_lanes,ci_current_lane) \
	exit $$status

# The current-density checks of one basis under their keys, the partition first
ci_current_key = $(1)_current_density$(if $(filter vectorless,$(2)),,_$(2))
ci_current_lane = ( status=0; $(foreach level,rsd_part rsd_top,\
	$(call listed,$(call ci_current_key,$(level),$(1)),$(call logged,$(call current_check,$(level),$(1)),$(call current_log,$(level),$(1)))) || status=1;) \
	exit $$status )

# CI runs the flow at full size through the final stage at both levels, then fails on router
# violations or negative slack that signoff/pending does not list.
ci-layout: final
	python3 scripts/check_route_results signoff/pending $(PART) $(TOP)

# Sign-off's function checks and its early check of each level's placed layout
SIGNOFF ?= signoff
CI := $(BUILD)/ci
LEVELS := rsd_part rsd_top

# The base levels' RTL and bench are frozen at release 1.2, and their whole function checks run
# in make signoff. CI runs the function checks in full on the ECO's patched sources.
ci_function_checks = $(if $(ECO),lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage,lock$(comma)design)
ci_function_vars = $(if $(ECO),-D eco=$(signoff_build)/$(ECO))
comma := ,

ci-function: $(if $(ECO),$(ECO_SOURCES)/copied)
	$(SIGNOFF) lock
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level)$(ECO_SUFFIX).toml --only $(ci_function_checks) \
	  $(ci_function_vars) --out $(CI)/$(level)$(ECO_SUFFIX)_function &&) true

ci-early: $(PART)/place.odb $(TOP)/place.odb
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --early $(BUILD)/$(level)/place.def --out $(CI)/$(level)_early &&) true

ci-verify: final
	@status=0; \
	$(MAKE) --no-print-directory equiv || status=1; \
	scripts/run_listed scan_shift $(MAKE) --no-print-directory scan-shift || status=1; \
	scripts/run_listed reset_xcheck $(MAKE) --no-print-directory reset-xcheck || status=1; \
	scripts/run_listed flat_timing $(MAKE) --no-print-directory flat-timing || status=1; \
	$(if $(ECO),scripts/run_listed mbist_ports $(MAKE) --no-print-directory mbist-ports || status=1; \
	  scripts/run_listed mbist_escape $(MAKE) --no-print-directory mbist-escape || status=1;) \
	exit $$status

# The hand-off package and its checks, once the checks above have written their reports
ci-handoff: final
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory check-handoff
	$(MAKE) --no-print-directory test-handoff

# The base layout is built and checked as far as the ECO needs it, and its failing cases run; the
# ECO's levels then get the function checks, the layout, the checks and the package. The base
# levels' own checks (make checks, make verify) run in make and make verify.
ci: ci-function ci-layout ci-early check test-check test-verify test-antenna
	$(MAKE) --no-print-directory ECO=eco1 ci-eco

ci-eco: ci-function ci-layout ci-checks ci-verify test-eco ci-handoff

clean-layout:
	rm -f $(PART)/*.stamp $(TOP)/*.stamp
	rm -f $(PART)/floorplan.* $(PART)/grid.* $(PART)/place.* $(TOP)/floorplan.* $(TOP)/grid.* $(TOP)/place.*
	rm -f $(PART)/clock.* $(PART)/route.* $(PART)/final.* $(TOP)/clock.* $(TOP)/route.* $(TOP)/final.*

FORCE:
