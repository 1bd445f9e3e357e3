# Tool names and command lines, included by the top-level Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
TOOL_THREADS ?= 4
SETUP_DIR ?= build/setup

# Synthesis of one level: $(call synth,LEVEL[,key=value ..])
# Writes build/LEVEL/synth.v, synth.counts and synth_stages/ and reports on standard output.
synth = $(SYNTH) tools/synth.tcl $(1) setup=$(SETUP_DIR) threads=$(TOOL_THREADS) $(2)
synth_outputs = build/$(1)/synth.v build/$(1)/synth.counts

# Layout script run by the router: $(call pnr,SCRIPT[,LOG])
pnr = $(PNR) -threads $(TOOL_THREADS) -no_splash $(if $(2),-log $(2)) -exit $(1)

# Four-state simulation of a file list: $(call sim,FILELIST,TOP[,OPTIONS])
sim = $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(TOOL_THREADS) $(3)

# Value-change dump of every signal of a simulation, as options of sim: $(call sim_dump,FILE)
sim_dump = -vcd $(1)

# A macro defined for a simulation, as options of sim: $(call sim_define,NAME)
sim_define = +define+$(1)
