# Metal-only ECO of both levels on the release 1.2 layout (ECO=eco1).
# Included by the top-level Makefile in place of the flow's stages.

ECO_DIR := eco/$(ECO)
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
BASE_SOURCES := $(sort $(shell git ls-files rtl tb designs design.json 2>/dev/null || find rtl tb designs design.json -type f))

# Patched sources
# The base sources are copied into the build folder and the ECO's patches applied to the copy.
# The design files of the copy keep their paths relative to it, for synthesis and equivalence;
# the sign-off reads a second pair whose paths count from the project's root.
eco_root = $(shell realpath -s -m --relative-to=$(CURDIR) $(ECO_SOURCES))

$(ECO_SOURCES)/sources.stamp: FORCE
	@$(STAMP) $@ $(BASE_SOURCES) $(ECO_PATCHES) scripts/eco_design.py -- $(eco_root)

$(ECO_SOURCES)/copied: $(ECO_SOURCES)/sources.stamp
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/designs $(ECO_SOURCES)/design.json
	@cp --parents $(BASE_SOURCES) $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCES) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py $(ECO_SOURCES)/designs/rsd_part.json $(eco_root) $(BUILD)/$(ECO)/rsd_part.json
	python3 scripts/eco_design.py $(ECO_SOURCES)/design.json $(eco_root) $(BUILD)/$(ECO)/design.json
	@touch $@

$(PART)/synth.stamp $(TOP)/synth.stamp: $(ECO_SOURCES)/copied

# The release the ECO starts from
$(BASE_PART)/final.odb $(BASE_TOP)/final.odb $(BASE_PART)/scan_chains.txt $(BASE_TOP)/scan_chains.txt: FORCE
	@$(MAKE) --no-print-directory ECO= $(BASE_PART)/final.odb $(BASE_TOP)/final.odb

# ECO stages
# Each runs on the base level's final database and writes the ECO level's own. The files of the
# base that the checks read beside the layout (clock trunks, scan chains) are copied, since the
# ECO changes neither. The top's stage reads the partition's new views.
eco_files = clock_trunks.txt scan_chains.txt place_chains.txt

# $(call eco_stage,LEVEL,BASE,INPUTS)
define eco_stage
$(BUILD)/$(1)$(ECO_SUFFIX)/final.stamp: $(2)/final.odb $(3) FORCE
	@$$(STAMP) $$@ $$(FLOW_LIB) $$(wildcard flow/eco/*.tcl) flow/$(1)/setup.tcl flow/$(1)/$(ECO).tcl $(2)/final.odb $(3) $$(setup_view) -- $$(PNR_LINE)

# The stage writes into a staging folder, and a file that comes out as it was keeps its date, so
# that the views, parasitics and GDS made from an unchanged database stay current for the package.
# A marker of its own records that the stage ran.
$(BUILD)/$(1)$(ECO_SUFFIX)/final.odb: $(BUILD)/$(1)$(ECO_SUFFIX)/final.done ;

$(BUILD)/$(1)$(ECO_SUFFIX)/final.done: $(BUILD)/$(1)$(ECO_SUFFIX)/final.stamp
	@rm -rf $(BUILD)/$(1)$(ECO_SUFFIX).new
	@mkdir -p $(BUILD)/$(1)$(ECO_SUFFIX).new/logs
	@cp $(addprefix $(2)/,$(eco_files)) $(BUILD)/$(1)$(ECO_SUFFIX).new/
	$$(call level_env,$(1)) RESULTS_DIR=$(BUILD)/$(1)$(ECO_SUFFIX).new ECO_BASE_DIR=$(2) \
	  $$(call pnr,flow/$(1)/$(ECO).tcl,$(BUILD)/$(1)$(ECO_SUFFIX).new/logs/$(ECO).log) \
	  > /dev/null || { tail -5 $(BUILD)/$(1)$(ECO_SUFFIX).new/logs/$(ECO).log; exit 1; }
	@scripts/install_changed $(BUILD)/$(1)$(ECO_SUFFIX).new $(abspath $(BUILD)/$(1)$(ECO_SUFFIX))
	@touch $$@
endef
$(eval $(call eco_stage,rsd_part,$(BASE_PART),$(PART)/synth.v))
$(eval $(call eco_stage,rsd_top,$(BASE_TOP),$(TOP)/synth.v $(PART_VIEWS)))

$(PART)/final.def $(PART)/final.v $(PART)/final.spef: $(PART)/final.odb ;
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;

# Checks that read the patched sources
workload-activity selftest-activity reset-xcheck equiv ci-function: $(ECO_SOURCES)/copied

# Failing case of the ECO's own check: partition views with a clock path 10 ps later than the
# base's must fail the clock view check.
.PHONY: test-eco
test-eco: $(PART_VIEWS)
	@rm -rf $(VERIFY)/cases/clock_view_shift
	@mkdir -p $(VERIFY)/cases
	@python3 tests/cases/clock_view_shift.py $(PART) $(VERIFY)/cases/clock_view_shift
	$(call expect_fail,clock_view_shift,clock views: .*limit,python3 scripts/check_clock_views.py $(BASE_PART) $(VERIFY)/cases/clock_view_shift)

# The spare check on the ECO's partition with the used spares left out of its list must fail: a
# wired spare then counts as an untied spare with a loaded output.
test-eco: eco-spares-unlisted
.PHONY: eco-spares-unlisted
eco-spares-unlisted: $(PART)/final.odb
	@mkdir -p $(VERIFY)/cases
	@: > $(VERIFY)/cases/no_spares_used.txt
	$(call expect_fail,eco_spares_unlisted,spares: rsd_part,CHECK_USED=$(VERIFY)/cases/no_spares_used.txt \
	  CHECK_FREED=$(PART)/reports/eco_freed_cells.txt $(call layout_check,rsd_part,check_spares.tcl))

# Self-test timing at the partition's ports
# The exact cycle of DONE and the refusal window after a fragment's last word are checked at the
# partition's cfg and fragment ports, which the sign-off's bench may not reach into. The run is
# built with RSD_PART_PORTS, on the patched RTL and on the ECO's final netlists.
ports_options = +define+RSD_PART_PORTS +test=mbist +mbist_case=ports +period_ns=$(workload_period)
rtl_files = $(bench_models) $(TOP_RTL) $(bench_files)

.PHONY: mbist-ports test-mbist-ports
mbist-ports: $(ECO_SOURCES)/copied $(PART)/final.v $(TOP)/final.v
	@status=0; \
	$(call verify_sim,$(VERIFY)/ports_rtl,rsd_tb,$(rtl_files),$(ports_options),BENCH) || status=1; \
	$(call verify_sim,$(VERIFY)/ports_final,rsd_tb,$(workload_files),$(ports_options),BENCH) || status=1; \
	exit $$status

# Escape of release 1.2
# The address sweep on the release 1.2 RTL, told to expect release 1.2, must find none of the 50
# stuck functional address bits and show that each changed the accesses of elements 13 and 14.
escape_files = $(filter-out %/sg13g2_sram/verilog/%,$(KIT_MODELS)) $(ECO_SOURCES)/tb/rsd_sram_models.sv \
	$(call design_files,design.json) $(bench_files)

.PHONY: mbist-escape
mbist-escape: $(ECO_SOURCES)/copied
	$(call verify_sim,$(VERIFY)/escape,rsd_tb,$(escape_files),+test=mbist +mbist_case=address +release=1.2 +period_ns=$(workload_period),BENCH)
	@grep '^mbist escape shown' $(VERIFY)/escape/sim.log || { echo "mbist escape: no escape line, FAIL"; exit 1; }

# The ports run must fail on a controller whose drain takes one cycle less, so that DONE comes
# one cycle early.
test-mbist-ports: $(ECO_SOURCES)/copied
	@rm -rf $(VERIFY)/cases/ports_rtl
	@mkdir -p $(VERIFY)/cases/ports_rtl
	@cd $(ECO_SOURCES) && cp --parents $(patsubst $(ECO_SOURCES)/%,%,$(TOP_RTL)) $(abspath $(VERIFY)/cases/ports_rtl)
	@patch -s -p1 -d $(VERIFY)/cases/ports_rtl < $(CASES)/mbist_done_early.patch
	@if $(call verify_sim,$(VERIFY)/cases/ports_sim,rsd_tb,$(bench_models) $(addprefix $(VERIFY)/cases/ports_rtl/,$(patsubst $(ECO_SOURCES)/%,%,$(TOP_RTL))) $(bench_files),$(ports_options),BENCH) > /dev/null; then \
	  echo "fail: mbist_done_early passed"; exit 1; \
	elif grep -q 'expected BUSY up to cycle 16,392' $(VERIFY)/cases/ports_sim/sim.log; then \
	  echo "pass: mbist_done_early fails with: $$(grep 'expected BUSY up to cycle' $(VERIFY)/cases/ports_sim/sim.log | head -1)"; \
	else \
	  echo "fail: mbist_done_early failed for another reason"; tail -3 $(VERIFY)/cases/ports_sim/sim.log; exit 1; \
	fi

test-eco: test-mbist-ports

verify: mbist-ports mbist-escape

# Timing through the changed cones, before and after, for the run record: the paths through the
# nets that the ECO routed, on the base level and on the ECO level, each with its own parasitics.
.PHONY: cone-timing
cone-timing: $(PART)/final.odb $(TOP)/final.odb
	@for level in rsd_part rsd_top; do \
	  for side in base eco; do \
	    folder=$(BUILD)/$${level}$$( [ $$side = eco ] && echo $(ECO_SUFFIX) ); \
	    part=$$( [ $$side = eco ] && echo $(PART) || echo $(BASE_PART) ); \
	    DESIGN_NAME=$$level RESULTS_DIR=$$folder PART_RESULTS_DIR=$$part \
	      CONE_NETS=$(BUILD)/$${level}$(ECO_SUFFIX)/reports/eco_nets.txt \
	      CONE_REPORT=$(BUILD)/$${level}$(ECO_SUFFIX)/reports/cone_timing_$$side.txt \
	      $(call pnr,flow/eco/cone_timing.tcl,$(BUILD)/$${level}$(ECO_SUFFIX)/logs/cone_timing_$$side.log) > /dev/null \
	      || { echo "cone timing: $$level $$side failed"; exit 1; }; \
	    echo "$$level $$side:"; cat $(BUILD)/$${level}$(ECO_SUFFIX)/reports/cone_timing_$$side.txt; \
	  done; \
	done
