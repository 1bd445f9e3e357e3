# Bankura-RSD build: set-up, synthesis and layout of rsd_part and rsd_top

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PART := build/rsd_part
TOP := build/rsd_top
SETUP := $(SETUP_DIR)
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
STAMP := scripts/stamp
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL := $(call design_files,designs/rsd_part.json)
TOP_RTL := $(call design_files,design.json)
PNR_LINE := $(call pnr,SCRIPT,LOG)
PART_VIEWS := $(PART)/rsd_part.lef $(PART)/rsd_part_slow.lib $(PART)/rsd_part_typ.lib $(PART)/rsd_part_fast.lib

.PHONY: all setup synth floorplan place clock route final gds abstract views pictures check checks \
	test-check ci ci-layout clean-layout FORCE
.DELETE_ON_ERROR:

all: final gds views pictures check checks

# Set-up
$(SETUP)/setup.stamp: FORCE
	@$(STAMP) $@ setup/derive.py

$(SETUP)/derate.tcl: $(SETUP)/setup.stamp
	python3 setup/derive.py $(SETUP)

setup: $(SETUP)/derate.tcl

# Synthesis
$(PART)/synth.stamp: $(SETUP)/derate.tcl FORCE
	@$(STAMP) $@ $(SETUP)/derate.tcl tools/synth.tcl $(PART_RTL) designs/rsd_part.json constraints/rsd_part.func.sdc -- $(call synth,rsd_part)

$(call synth_outputs,rsd_part) &: $(PART)/synth.stamp
	$(call synth,rsd_part) > $(PART)/synth.log

$(TOP)/synth.stamp: $(SETUP)/derate.tcl FORCE
	@$(STAMP) $@ $(SETUP)/derate.tcl tools/synth.tcl $(TOP_RTL) design.json constraints/rsd_top.func.sdc -- $(call synth,rsd_top)

$(call synth_outputs,rsd_top) &: $(TOP)/synth.stamp
	@mkdir -p $(TOP)
	$(call synth,rsd_top) > $(TOP)/synth.log

synth: $(PART)/synth.v $(TOP)/synth.v

# Layout stages
# Each stage has a stamp holding the hash of its inputs, so a stage runs again only when the
# content of a script, a netlist, a constraint file or the stage before it has changed.
# $(call stage,LEVEL,STAGE,SCRIPT,INPUTS)
define stage
build/$(1)/$(2).stamp: $(4) FORCE
	@$$(STAMP) $$@ $$(FLOW_LIB) flow/$(1)/setup.tcl $(3) $(4) -- $$(PNR_LINE)

build/$(1)/$(2).odb: build/$(1)/$(2).stamp
	@mkdir -p build/$(1)/logs
	DESIGN_NAME=$(1) $$(call pnr,$(3),build/$(1)/logs/$(2).log)
endef

$(eval $(call stage,rsd_part,floorplan,flow/rsd_part/floorplan.tcl,$(PART)/synth.v $(SETUP)/derate.tcl))
$(eval $(call stage,rsd_part,grid,flow/rsd_part/grid.tcl,$(PART)/floorplan.odb))
$(eval $(call stage,rsd_part,place,flow/lib/place.tcl,$(PART)/grid.odb constraints/rsd_part.func.sdc))
$(eval $(call stage,rsd_part,clock,flow/rsd_part/clock.tcl,$(PART)/place.odb flow/lib/clock.tcl))
$(eval $(call stage,rsd_part,route,flow/lib/route.tcl,$(PART)/clock.odb))
$(eval $(call stage,rsd_part,final,flow/rsd_part/eco.tcl,$(PART)/route.odb flow/lib/eco.tcl))
$(eval $(call stage,rsd_top,floorplan,flow/rsd_top/floorplan.tcl,$(TOP)/synth.v $(PART_VIEWS)))
$(eval $(call stage,rsd_top,grid,flow/rsd_top/grid.tcl,$(TOP)/floorplan.odb))
$(eval $(call stage,rsd_top,place,flow/lib/place.tcl,$(TOP)/grid.odb constraints/rsd_top.func.sdc))
$(eval $(call stage,rsd_top,clock,flow/rsd_top/clock.tcl,$(TOP)/place.odb flow/lib/clock.tcl))
$(eval $(call stage,rsd_top,route,flow/lib/route.tcl,$(TOP)/clock.odb))
$(eval $(call stage,rsd_top,final,flow/rsd_top/eco.tcl,$(TOP)/route.odb flow/lib/eco.tcl))

# Partition views for the top
# The LEF and each timing view come from the final database, one corner a session.
$(PART)/abstract.stamp: $(PART)/final.odb FORCE
	@$(STAMP) $@ $(FLOW_LIB) flow/rsd_part/setup.tcl flow/rsd_part/abstract.tcl $(PART)/final.odb constraints/rsd_part.func.sdc -- $(PNR_LINE)

$(PART_VIEWS) &: $(PART)/abstract.stamp
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner DESIGN_NAME=rsd_part $(call pnr,flow/rsd_part/abstract.tcl,$(PART)/logs/abstract_$$corner.log) || exit 1; \
	done

floorplan: $(PART)/floorplan.odb $(TOP)/floorplan.odb
place: $(PART)/place.odb $(TOP)/place.odb
clock: $(PART)/clock.odb $(TOP)/clock.odb
route: $(PART)/route.odb $(TOP)/route.odb
final: $(PART)/final.odb $(TOP)/final.odb
abstract views: $(PART_VIEWS)

# GDS
# KLayout merges the kit's cell and SRAM layouts, and at the top the partition's own GDS, into
# the final DEF. The eco stage lists the layouts and LEFs that it used.
%/final.gds: %/final.odb flow/lib/gds.py
	klayout -b -r flow/lib/gds.py -rd def=$*/final.def -rd out=$@ -rd top=$(notdir $*) \
	  -rd inputs=$*/gds_inputs.txt > $*/logs/gds.log 2>&1 || { tail -5 $*/logs/gds.log; exit 1; }

$(TOP)/final.gds: $(PART)/final.gds

gds: $(PART)/final.gds $(TOP)/final.gds

# Pictures
%/place.png: %/place.odb flow/lib/picture.tcl
	DESIGN_NAME=$(notdir $*) PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/lib/picture.tcl > $*/logs/picture.log 2>&1

%/final.png: %/final.odb flow/lib/picture.tcl
	DESIGN_NAME=$(notdir $*) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/lib/picture.tcl > $*/logs/picture.log 2>&1

pictures: $(PART)/place.png $(TOP)/place.png $(PART)/final.png $(TOP)/final.png

# Floorplan check
check_floorplan = DESIGN_NAME=$(1) CHECK_SETTINGS=$(2) CHECK_DEF=$(3) CHECK_CHAINS=$(4) \
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

check: $(PART)/place.odb $(TOP)/place.odb
	$(call check_floorplan,rsd_part,flow/rsd_part/setup.tcl,$(PART)/place.def,$(PART)/scan_chains.txt)
	$(call check_floorplan,rsd_top,flow/rsd_top/setup.tcl,$(TOP)/place.def,$(TOP)/scan_chains.txt)

# Layout checks
# Each prints one line with its figure and PASS or FAIL, and exits non-zero on FAIL. The clock
# check reads the router's own parasitics, so the router runs it.
layout_check = DESIGN_NAME=$(1) CHECK_SETTINGS=flow/$(1)/setup.tcl $(OPENROAD) -exit -no_splash scripts/$(2)
clock_check = DESIGN_NAME=$(1) CHECK_SETTINGS=flow/$(1)/setup.tcl $(call pnr,scripts/check_clock.tcl)

checks: $(PART)/final.odb $(TOP)/final.odb $(PART_VIEWS)
	@status=0; \
	$(call layout_check,rsd_part,check_utilization.tcl) | tail -1 || status=1; \
	python3 scripts/check_channels.py $(TOP)/final.def $(PART)/rsd_part.lef || status=1; \
	$(call clock_check,rsd_part) | tail -1 || status=1; \
	$(call clock_check,rsd_top) | tail -1 || status=1; \
	$(call layout_check,rsd_part,check_hold_buffers.tcl) | tail -1 || status=1; \
	$(call layout_check,rsd_top,check_hold_buffers.tcl) | tail -1 || status=1; \
	python3 scripts/check_trunks.py $(PART)/final.def $(PART)/clock_trunks.txt $(SETUP)/sg13g2_tech.lef || status=1; \
	python3 scripts/check_trunks.py $(TOP)/final.def $(TOP)/clock_trunks.txt $(SETUP)/sg13g2_tech.lef || status=1; \
	$(call layout_check,rsd_part,check_current.tcl) | tail -1 || status=1; \
	$(call layout_check,rsd_top,check_current.tcl) | tail -1 || status=1; \
	exit $$status

# The current density case reads the final partition.
test-check: $(PART)/final.odb
	scripts/test_check_floorplan tests/cases
	ROUTER_RUN="$(call pnr,)" scripts/test_layout_checks tests/cases

# CI runs the flow at full size through the final stage at both levels, then fails on router
# violations or negative slack that signoff/pending does not list.
ci-layout: final
	python3 scripts/check_route_results signoff/pending build/rsd_part build/rsd_top

ci: ci-layout test-check

clean-layout:
	rm -f $(PART)/*.stamp $(TOP)/*.stamp
	rm -f $(PART)/floorplan.* $(PART)/grid.* $(PART)/place.* $(TOP)/floorplan.* $(TOP)/grid.* $(TOP)/place.*
	rm -f $(PART)/clock.* $(PART)/route.* $(PART)/final.* $(TOP)/clock.* $(TOP)/route.* $(TOP)/final.*

FORCE:
