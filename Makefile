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

.PHONY: all setup synth floorplan place abstract pictures check test-check ci clean-layout FORCE
.DELETE_ON_ERROR:

all: place pictures check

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
$(eval $(call stage,rsd_top,floorplan,flow/rsd_top/floorplan.tcl,$(TOP)/synth.v $(PART)/rsd_part.lef))
$(eval $(call stage,rsd_top,grid,flow/rsd_top/grid.tcl,$(TOP)/floorplan.odb))
$(eval $(call stage,rsd_top,place,flow/lib/place.tcl,$(TOP)/grid.odb $(PART)/rsd_part_slow.lib constraints/rsd_top.func.sdc))

# Partition views for the top
$(PART)/abstract.stamp: $(PART)/place.odb FORCE
	@$(STAMP) $@ $(FLOW_LIB) flow/rsd_part/setup.tcl flow/rsd_part/abstract.tcl $(PART)/place.odb constraints/rsd_part.func.sdc -- $(PNR_LINE)

$(PART)/rsd_part.lef $(PART)/rsd_part_slow.lib &: $(PART)/abstract.stamp
	DESIGN_NAME=rsd_part $(call pnr,flow/rsd_part/abstract.tcl,$(PART)/logs/abstract.log)

floorplan: $(PART)/floorplan.odb $(TOP)/floorplan.odb
place: $(PART)/place.odb $(TOP)/place.odb
abstract: $(PART)/rsd_part.lef $(PART)/rsd_part_slow.lib

# Pictures
%/place.png: %/place.odb flow/lib/picture.tcl
	DESIGN_NAME=$(notdir $*) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/lib/picture.tcl > $*/logs/picture.log 2>&1

pictures: $(PART)/place.png $(TOP)/place.png

# Floorplan check
check_floorplan = DESIGN_NAME=$(1) CHECK_SETTINGS=$(2) CHECK_DEF=$(3) CHECK_CHAINS=$(4) \
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

check: $(PART)/place.odb $(TOP)/place.odb
	$(call check_floorplan,rsd_part,flow/rsd_part/setup.tcl,$(PART)/place.def,$(PART)/scan_chains.txt)
	$(call check_floorplan,rsd_top,flow/rsd_top/setup.tcl,$(TOP)/place.def,$(TOP)/scan_chains.txt)

test-check:
	scripts/test_check_floorplan tests/cases

ci: test-check

clean-layout:
	rm -f $(PART)/*.stamp $(TOP)/*.stamp
	rm -f $(PART)/floorplan.* $(PART)/grid.* $(PART)/place.* $(TOP)/floorplan.* $(TOP)/grid.* $(TOP)/place.*

FORCE:
