# Netlist checks of both levels: scan shift, four-state reset, equivalence and flat timing.
# Included by the top-level Makefile, after tools/tools.mk.

VERIFY ?= $(BUILD)/verify$(SUFFIX)
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CASES ?= tests/cases
KIT_MODELS := \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

.PHONY: verify scan-shift reset-xcheck equiv flat-timing workload-activity selftest-activity current-density \
	mbist-ports test-verify test-mbist-ports

# The checks read what the flow has left and never start a flow stage, because the layout may be
# rebuilt beside them. A missing input stops the check.
need = $(foreach file,$(1),$(if $(wildcard $(file)),,$(error $(file) is missing, build it first)))

verify: scan-shift reset-xcheck equiv flat-timing mbist-ports

# A simulation writes its file list and log into a folder, prints the closing line of its bench
# and fails unless that line ends in PASS. The derivative's RTL and benches are read with the
# define of its design descriptions.
# $(call verify_sim,FOLDER,BENCH_TOP,FILES,PLUSARGS,PATTERN)
product_defines = $(if $(PRODUCT),$(call sim_define,RSD_DEEP))
verify_sim = { mkdir -p $(1) && printf '%s\n' $(3) > $(1)/files.f && \
	{ $(call sim,$(1)/files.f,$(2),$(product_defines) $(4)) > $(1)/sim.log 2>&1; sim_status=$$?; \
	grep '$(5)' $(1)/sim.log | tail -1; \
	grep -q '$(5).*PASS$$' $(1)/sim.log && [ $$sim_status -eq 0 ]; }; }

# Scan shift
# The partition's own chains, then the flat top, where chains 0 to 15 run through the partitions.
scan_part_files = $(KIT_MODELS) $(PART)/final.v scripts/scan_shift/scan_shift_check.sv \
	scripts/scan_shift/scan_shift_part.sv
scan_top_files = $(KIT_MODELS) $(PART)/final.v $(TOP)/final.v scripts/scan_shift/scan_shift_check.sv \
	scripts/scan_shift/scan_shift_top.sv
scan_line = scan shift: rsd_

scan-shift:
	$(call need,$(PART)/final.v $(TOP)/final.v $(PART)/scan_chains.txt $(TOP)/scan_chains.txt)
	@mkdir -p $(VERIFY)/scan_part $(VERIFY)/scan_top
	@python3 scripts/scan_shift/chain_lengths.py $(PART)/scan_chains.txt > $(VERIFY)/scan_part/chains.txt
	@python3 scripts/scan_shift/chain_lengths.py $(TOP)/scan_chains.txt $(PART)/scan_chains.txt 4 \
	  > $(VERIFY)/scan_top/chains.txt
	@status=0; \
	$(call verify_sim,$(VERIFY)/scan_part,scan_shift_part,$(scan_part_files),+chains=$(VERIFY)/scan_part/chains.txt,$(scan_line)) || status=1; \
	$(call verify_sim,$(VERIFY)/scan_top,scan_shift_top,$(scan_top_files),+chains=$(VERIFY)/scan_top/chains.txt,$(scan_line)) || status=1; \
	exit $$status

# Four-state reset
# RTL of both levels, and the synthesized partition.
xcheck_line = reset xcheck: rsd_

reset-xcheck:
	$(call need,$(PART)/synth.v)
	@status=0; \
	$(call verify_sim,$(VERIFY)/xcheck_part_rtl,reset_xcheck_part,$(KIT_MODELS) $(PART_RTL) scripts/reset_xcheck/reset_xcheck_part.sv,,$(xcheck_line)) || status=1; \
	$(call verify_sim,$(VERIFY)/xcheck_top_rtl,reset_xcheck_top,$(KIT_MODELS) $(TOP_RTL) scripts/reset_xcheck/reset_xcheck_top.sv,,$(xcheck_line)) || status=1; \
	$(call verify_sim,$(VERIFY)/xcheck_part_synth,reset_xcheck_part,$(KIT_MODELS) $(PART)/synth.v scripts/reset_xcheck/reset_xcheck_part.sv,+view=synth.v,$(xcheck_line)) || status=1; \
	exit $$status

# Equivalence
# Each netlist of the flow against the RTL, with the stages of its own synthesis as hints.
equiv_check = SYNTH=$(SYNTH) EQUIV=$(EQUIV) TOOL_THREADS=$(TOOL_THREADS) tools/equiv/check

equiv:
	$(call need,$(foreach level,$(PART) $(TOP),$(level)/synth.v $(level)/final.v $(level)/synth_stages))
	@status=0; \
	for level in $(PART_LEVEL) $(TOP_LEVEL); do \
	  for netlist in synth final; do \
	    $(equiv_check) $$level $(BUILD)/$$level/$$netlist.v $(BUILD)/$$level/synth_stages \
	      $(VERIFY)/equiv_$${level}_$$netlist $(SETUP) || status=1; \
	  done; \
	done; \
	exit $$status

# Flat timing
# Each level alone and the top flat, in the sign-off's two modes and in scan capture, which the
# sign-off's configuration does not name (see constraints/README.rst).
TIMING_MODES := func shift capture
flat_timing = FLAT_TOP_DIR=$(TOP) FLAT_PART_DIR=$(PART) SETUP_DIR=$(SETUP)

flat-timing:
	$(call need,$(PART)/final.v $(PART)/final.spef $(TOP)/final.v $(TOP)/final.spef)
	@mkdir -p $(VERIFY)/flat
	@status=0; \
	for level in $(PART_LEVEL) $(TOP_LEVEL); do \
	  for mode in $(TIMING_MODES); do \
	    $(flat_timing) FLAT_LEVEL=$$level FLAT_MODE=$$mode FLAT_REPORT=$(VERIFY)/flat/$$level.$$mode.rpt \
	      $(call pnr,scripts/flat_timing.tcl,$(VERIFY)/flat/$$level.$$mode.log) > /dev/null 2>&1 || status=1; \
	    grep '^flat timing:' $(VERIFY)/flat/$$level.$$mode.log | tail -1 \
	      || { echo "flat timing: $$level $$mode, no verdict, FAIL"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Workload activity
# The bench's workload runs on both final netlists at the SDC's clock period, and every signal is
# dumped, so that each level reads its own scope: the top at the bench's instance and the partition
# at u_part0, the first of the four, each of which samples its own channels. The dump is written
# under a temporary name and renamed once the bench has passed, so that a failed or cut-off run
# leaves no activity behind.
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(TOP_DESIGN))
# The bench's own SRAM models stand in for the kit's, as in the sign-off's runs, because the bench
# checks that each model has registered with its fault package.
bench_models = $(filter-out %/sg13g2_sram/verilog/%,$(KIT_MODELS)) tb/rsd_sram_models.sv
workload_files = $(bench_models) $(PART)/final.v $(TOP)/final.v $(bench_files)
workload_period = $(shell awk '$$1 == "set" && $$2 == "clk_period" {print $$3}' constraints/rsd_top.func.sdc)
workload_dump = $(VERIFY)/workload/activity.vcd
workload_scope_rsd_top := rsd_tb/dut
workload_scope_rsd_part := rsd_tb/dut/u_part0
workload_scope_rsd_top_deep := rsd_tb/dut
workload_scope_rsd_part_deep := rsd_tb/dut/u_top.u_part0

# The dump is kept while it is newer than the stamp of its inputs' content, which changes only
# when a netlist, the bench, the SDC or the simulation's options do.
workload_options = +test=workload +period_ns=$(workload_period) $(call sim_dump,$(workload_dump).part)

workload-activity:
	$(call need,$(PART)/final.v $(TOP)/final.v)
	$(if $(workload_period),,$(error constraints/rsd_top.func.sdc sets no clk_period))
	@$(STAMP) $(workload_dump).stamp $(workload_files) constraints/rsd_top.func.sdc -- $(product_defines) $(workload_options)
	@if [ -f $(workload_dump) ] && [ $(workload_dump) -nt $(workload_dump).stamp ]; then \
	  echo "workload activity: $(workload_dump) is up to date"; \
	else \
	  rm -f $(workload_dump) $(workload_dump).part; \
	  $(call verify_sim,$(VERIFY)/workload,rsd_tb,$(workload_files),$(workload_options),BENCH) \
	    || { rm -f $(workload_dump).part; exit 1; }; \
	  mv $(workload_dump).part $(workload_dump); \
	fi

# Self-test activity
# The bench's good-chip self-test, all four partitions at once, on both final netlists. The run
# ends soon after the test, so its activity is nearly all the test's own.
selftest_dump = $(VERIFY)/selftest/activity.vcd
selftest_options = +test=mbist +mbist_case=good +period_ns=$(workload_period) $(call sim_dump,$(selftest_dump).part)

selftest-activity:
	$(call need,$(PART)/final.v $(TOP)/final.v)
	$(if $(workload_period),,$(error constraints/rsd_top.func.sdc sets no clk_period))
	@$(STAMP) $(selftest_dump).stamp $(workload_files) constraints/rsd_top.func.sdc -- $(product_defines) $(selftest_options)
	@if [ -f $(selftest_dump) ] && [ $(selftest_dump) -nt $(selftest_dump).stamp ]; then \
	  echo "self-test activity: $(selftest_dump) is up to date"; \
	else \
	  rm -f $(selftest_dump) $(selftest_dump).part; \
	  $(call verify_sim,$(VERIFY)/selftest,rsd_tb,$(workload_files),$(selftest_options),BENCH) \
	    || { rm -f $(selftest_dump).part; exit 1; }; \
	  mv $(selftest_dump).part $(selftest_dump); \
	fi

# Self-test timing at the partition's ports
# The exact cycle of DONE and the refusal window after a fragment's last word are checked at the
# partition's cfg and fragment ports, which the sign-off's bench may not reach into. The run is
# built with RSD_PART_PORTS, on the RTL and on the final netlists.
ports_options = $(call sim_define,RSD_PART_PORTS) +test=mbist +mbist_case=ports +period_ns=$(workload_period)
rtl_files = $(bench_models) $(TOP_RTL) $(bench_files)

mbist-ports:
	$(call need,$(PART)/final.v $(TOP)/final.v)
	@status=0; \
	$(call verify_sim,$(VERIFY)/ports_rtl,rsd_tb,$(rtl_files),$(ports_options),BENCH) || status=1; \
	$(call verify_sim,$(VERIFY)/ports_final,rsd_tb,$(workload_files),$(call sim_define,RSD_TB_FLAT) $(ports_options),BENCH) || status=1; \
	exit $$status

# The ports run must fail on a controller whose drain takes one cycle less, so that DONE comes
# one cycle early.
test-mbist-ports:
	@rm -rf $(VERIFY)/cases/ports_rtl
	@mkdir -p $(VERIFY)/cases/ports_rtl
	@cp --parents $(TOP_RTL) $(VERIFY)/cases/ports_rtl
	@patch -s -p1 -d $(VERIFY)/cases/ports_rtl < $(CASES)/mbist_done_early.patch
	@if $(call verify_sim,$(VERIFY)/cases/ports_sim,rsd_tb,$(bench_models) $(addprefix $(VERIFY)/cases/ports_rtl/,$(TOP_RTL)) $(bench_files),$(ports_options),BENCH) > /dev/null; then \
	  echo "fail: mbist_done_early passed"; exit 1; \
	elif grep -q 'expected BUSY up to cycle' $(VERIFY)/cases/ports_sim/sim.log; then \
	  echo "pass: mbist_done_early fails with: $$(grep 'expected BUSY up to cycle' $(VERIFY)/cases/ports_sim/sim.log | head -1)"; \
	else \
	  echo "fail: mbist_done_early failed for another reason"; tail -3 $(VERIFY)/cases/ports_sim/sim.log; exit 1; \
	fi

# Current density
# $(call current_check,LEVEL,BASIS) checks the grid of one level on vectorless, workload or
# self-test activity and writes build/LEVEL/reports/current_density_BASIS.rpt.
current_activity_vectorless =
current_activity_workload = CHECK_ACTIVITY=$(workload_dump) CHECK_SCOPE=$(workload_scope_$(1))
current_activity_selftest = CHECK_ACTIVITY=$(selftest_dump) CHECK_SCOPE=$(workload_scope_$(1)) CHECK_BASIS=self-test
# At the top each partition draws the total power of the partition's own check on the same
# basis, so that check runs first.
current_macro_$(PART_LEVEL) =
current_macro_$(TOP_LEVEL) = CHECK_MACRO_POWER=$(PART)/reports/current_density_$(1).rpt
current_check = $(call level_env,$(1)) CHECK_SETTINGS=flow/$(1)/setup.tcl \
	CHECK_REPORT=$(BUILD)/$(1)/reports/current_density_$(2).rpt $(call current_activity_$(2),$(1)) \
	$(call current_macro_$(1),$(2)) $(OPENROAD) -exit -no_splash scripts/check_current.tcl
current_log = $(BUILD)/$(1)/logs/check_current_$(2).log

# The dumps, then the three bases side by side, each a lane of its own with the partition first,
# inside a recipe that keeps a status variable. A lane runs one analysis at a time, and each
# prints its verdict line as it ends, so the lines come in the order the analyses end.
# $(call current_lanes,COMMAND) runs $(call COMMAND,BASIS) for each basis as a background lane.
current_bases := vectorless workload selftest
current_lanes = $(foreach basis,$(current_bases),$(call $(1),$(basis)) & lane_$(basis)=$$!;) \
	$(foreach basis,$(current_bases),wait $$lane_$(basis) || status=1;)
current_lane = ( status=0; $(foreach level,$(PART_LEVEL) $(TOP_LEVEL),\
	$(call run_check,$(call current_check,$(level),$(1)),$(call current_log,$(level),$(1)));) exit $$status )
current_checks = $(MAKE) --no-print-directory workload-activity || status=1; \
	$(MAKE) --no-print-directory selftest-activity || status=1; \
	$(call current_lanes,current_lane)

current-density:
	$(call need,$(PART)/final.def $(PART)/final.spef $(TOP)/final.def $(TOP)/final.spef $(PART_VIEWS))
	@mkdir -p $(PART)/logs $(TOP)/logs
	@status=0; \
	$(current_checks) \
	exit $$status

# Failing cases
# Each check must fail on its own bad input in tests/cases, with its closing line.
# $(call expect_fail,NAME,PATTERN,COMMAND)
define expect_fail
	@if { $(3); } > $(VERIFY)/cases/$(1).out 2>&1; then \
	  echo "fail: $(1) passed"; exit 1; \
	elif grep -q '$(2).*FAIL$$' $(VERIFY)/cases/$(1).out; then \
	  echo "pass: $(1) fails with: $$(grep '$(2).*FAIL$$' $(VERIFY)/cases/$(1).out | tail -1)"; \
	else \
	  echo "fail: $(1) ended without its line"; tail -3 $(VERIFY)/cases/$(1).out; exit 1; \
	fi
endef

case_rtl = $(VERIFY)/cases/rtl

test-verify:
	$(call need,$(PART)/final.v $(PART)/scan_chains.txt $(PART)/synth_stages $(TOP)/final.v $(TOP)/final.spef)
	@rm -rf $(VERIFY)/cases
	@mkdir -p $(VERIFY)/cases/scan $(case_rtl)
	@python3 scripts/scan_shift/chain_lengths.py $(PART)/scan_chains.txt \
	  | awk -f $(CASES)/scan_short_chain.awk > $(VERIFY)/cases/scan/chains.txt
	$(call expect_fail,scan_short_chain,$(scan_line),\
	  $(call verify_sim,$(VERIFY)/cases/scan,scan_shift_part,$(scan_part_files),+chains=$(VERIFY)/cases/scan/chains.txt,$(scan_line)))
	@cp --parents $(PART_RTL) $(case_rtl)
	@patch -s -p1 -d $(case_rtl) < $(CASES)/reset_xcheck_fifo.patch
	$(call expect_fail,reset_fifo_unreset,$(xcheck_line)part,\
	  $(call verify_sim,$(VERIFY)/cases/xcheck,reset_xcheck_part,$(KIT_MODELS) $(addprefix $(case_rtl)/,$(PART_RTL)) scripts/reset_xcheck/reset_xcheck_part.sv,,$(xcheck_line)))
	@sed -f $(CASES)/equiv_nand_as_nor.sed $(PART)/final.v > $(VERIFY)/cases/final.v
	$(call expect_fail,equiv_nand_as_nor,equiv: rsd_part final.v,\
	  $(equiv_check) rsd_part $(VERIFY)/cases/final.v $(PART)/synth_stages $(VERIFY)/cases/equiv $(SETUP))
	$(call expect_fail,sram_idle_rule,sram idle rule,\
	  $(call verify_sim,$(VERIFY)/cases/idle,sram_idle_rule,tb/rsd_sram_fault_pkg.sv tb/rsd_sram_models.sv $(CASES)/sram_idle_rule.sv,,sram idle rule))
	$(call expect_fail,flat_tight_clock,flat timing: rsd_top func.*slow setup -,\
	  $(flat_timing) FLAT_MODE=func FLAT_SDC=$(CASES)/flat_tight_clock.sdc $(call pnr,scripts/flat_timing.tcl))
