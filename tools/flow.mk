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

# The layout tool's netlist reader refuses parameters on an instance of a
# black box, so they are taken off the hardened partitions' instances, whose
# views have none anyway
open := (
close := )
strip_box_parameters = $(foreach box,$(1),\
	sed -i -E 's/^( *)$(box) \#[$(open)].*[$(close)] ([^ ]+) [$(open)]$$/\1$(box) \2 $(open)/' $(2) &&) true

# Layout script in a fresh session, with its own log
layout_cmd = $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# Pictures and checks in the open tool, from DEF
viewer_cmd = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit -log $(2) $(1) > /dev/null

# Hooks that use the layout tool's own commands
LAYOUT_HOOKS := $(CURDIR)/tools/hooks

# Equivalence of the placed netlist with the RTL. The reference and the
# job come from the RTL and tools/equiv.yaml.in. The checker refuses inputs
# in its working folder and paths through links, so it runs in the real
# build folder with its inputs one folder below.
EQUIV_WALL ?= 2400
equiv_ref_cmd = $(SYNTH) ref --top $(1) --threads $(THREADS) \
	$(foreach lib,$(LIBS_SS) $(SRAM_LIBS),--lib $(lib)) \
	$(foreach param,$(PARAMS_$(1)),-G $(param)) $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
	--remove-port scan_out --findings $(2)/ref.findings -o $(2)/ref.v $(RTL_$(1)) > $(2)/ref.log 2>&1
# Where the reference holds x (reads past the end of an array that is no
# power of two), the checker is told that x may be any value, as the
# reference's findings ask.
equiv_job_cmd = golden_x=free ; grep -q '^x ' $(2)/in/ref.findings && golden_x=dont_care ; \
	sed -e 's|@TOP@|$(1)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	-e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS_SS) $(SRAM_LIBS),'$(lib)'))|" \
	-e "s|@CLOCKS@|$(subst $(eval) ,$(comma) ,$(foreach clock,$(CLOCKS_$(1)),'$(clock)'))|" \
	-e 's|@WALL@|$(EQUIV_WALL)|' -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml.in > $(2)/job.yaml
equiv_cmd = cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > eqcheck.log 2>&1
comma := ,

# Standard-cell area (without SRAMs and partitions) and register count of a
# synthesized level, from the last section of its cell report, which holds
# the whole hierarchy
synth_figures = $(shell awk '/^===/ {area = 0} $$3 ~ /_ASAP7_75t_/ {area += $$2} END {print area}' $(1)/cells.rpt) \
	$(shell awk '/^registers / {print $$2}' $(1)/synth.log)

# Every tool that the flow, the bench and sign-off call must be installed
check-tools:
	@for tool in $(SYNTH) $(LAYOUT) $(EQUIV) $(SIM) $(VIEWER) signoff ; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool" ; exit 1 ; } ; \
	done
.PHONY: check-tools
