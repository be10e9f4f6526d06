# Tools of the implementation flow and their command lines

SYNTH    := gatesyn
LAYOUT   := laypnr
EQUIV    := eqcheck
SIM      := poppy
VIEWER   := openroad

THREADS  ?= 8

# Synthesis of one level. The script reads its settings from the environment.
synth_cmd = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES='$(3)' SYNTH_SDC=$(4) SYNTH_PARAMS='$(5)' \
	SYNTH_BLACKBOXES='$(6)' SYNTH_THREADS=$(THREADS) \
	$(SYNTH) --run-record $(2)/synth.record.json tools/synth.tcl > $(2)/synth.log 2>&1

# Layout script in a fresh session, with its own log
layout_cmd = $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# Pictures and checks in the open tool, from DEF
viewer_cmd = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit -log $(2) $(1) > /dev/null

# Hooks that use the layout tool's own commands
LAYOUT_HOOKS := $(CURDIR)/tools/hooks

# Equivalence: reference from the RTL, then the job from tools/eqcheck.yaml.in.
# The checker refuses inputs in its working folder and paths through links, so it
# runs in the real build folder with its inputs one folder below.
equiv_ref_cmd = $(SYNTH) ref --top $(1) $(foreach lib,$(LIBS_SS) $(MACRO_LIBS_$(1)),--lib $(lib)) \
	$(foreach param,$(PARAMS_$(1)),-G $(param)) $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
	--remove-port scan_out --findings $(2)/ref.findings -o $(2)/ref.v $(RTL_$(1)) > $(2)/ref.log 2>&1
equiv_cmd = cd $(1) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1

# Cell area and register count of a synthesized level, from its log
synth_figures = $(shell awk '/^area /{area = $$2} /^registers /{registers = $$2} END {print area, registers}' $(1)/synth.log)
