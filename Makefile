# Magnesite-CCU implementation flow
#
#   make place LEVEL=ccu_port      or   make ccu_port.place
#   make ccu_top.place             builds the partition's abstract first
#
# Each stage keeps a stamp with the hash of its inputs, and reruns only when
# that hash changes.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVELS := ccu_port ccu_top
LEVEL ?= ccu_port
STAGES := synth floorplan place abstract image equiv early check
QUEUES ?=

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_DIR ?= /opt/signoff

include tools/flow.mk

# Kit views

VT_FLAVOURS := LVT RVT SLVT
cell_libs = $(foreach vt,$(VT_FLAVOURS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call cell_libs,SS)
LIBS_TT := $(call cell_libs,TT)
LIBS_FF := $(call cell_libs,FF)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_NAMES := fakeram_256x128 fakeram7_256x32
SRAM_LEFS := $(foreach sram,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAM_NAMES),$(LIB_DIR)/$(sram).lib)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

# Cells barred in synthesis and layout. The platform bars the weakest sizes,
# scan flops and clock gates (both come in by script). DFFHQx4 has no scan
# twin, and flops stay LVT, as the timing budget assumes.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
	$(foreach vt,R SL,DFF*_ASAP7_75t_$(vt) DH*_ASAP7_75t_$(vt) DL*_ASAP7_75t_$(vt))

# In layout the scan flops and clock gates may be sized, and the flops may
# change flavour where timing asks for it.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQx4*

export FLOW_HOME PLATFORM_DIR SIGNOFF_DIR TECH_LEF CELL_LEFS DONT_USE LAYOUT_DONT_USE \
	LIBS_SS LIBS_TT LIBS_FF

# Design

WRAPPERS := $(filter-out rtl/ccu_port.v rtl/ccu_top.v,$(sort $(wildcard rtl/ccu_*.v)))
RTL_ccu_port := rtl/ccu_port.v $(sort $(wildcard rtl/port_*.v)) $(WRAPPERS)
RTL_ccu_top := rtl/ccu_top.v $(sort $(wildcard rtl/top_*.v)) $(WRAPPERS) rtl/ccu_port.v
PARAMS_ccu_port := $(if $(QUEUES),QUEUES=$(QUEUES))
PARAMS_ccu_top :=
BLACKBOXES_ccu_port :=
BLACKBOXES_ccu_top := ccu_port
CLOCKS_ccu_port := core_clk rx_clk tx_clk
CLOCKS_ccu_top := core_clk ring_clk scan_clk $(foreach port,0 1 2 3 4 5 6 7,pcs$(port)_rx_clk pcs$(port)_tx_clk)

SDC_FUNC_ccu_port ?= constraints/ccu_port.func.sdc
SDC_FUNC_ccu_top ?= constraints/ccu_top.func.sdc
SDC_SHIFT_ccu_port ?= constraints/ccu_port.shift.sdc
SDC_SHIFT_ccu_top ?= constraints/ccu_top.shift.sdc
SDC_VIEWS_ccu_port ?= constraints/ccu_port.views.sdc
SDC_VIEWS_ccu_top ?= constraints/ccu_top.views.sdc
SDC_COMMON_ccu_port := constraints/ccu_port.common.sdc
SDC_COMMON_ccu_top := constraints/ccu_top.common.sdc

# The stage of each level whose netlist the equivalence check in CI takes:
# the partition's last, and the top's detailed route, the last stage that CI
# runs at the top (run 007)
EQUIV_STAGE_ccu_port := final
EQUIV_STAGE_ccu_top ?= route

# Repairs after placement time both modes at the slow and fast corners
REPAIR_CORNERS := SS FF

PORT := build/ccu_port
VIEW_CORNERS := SS TT FF
PORT_VIEWS := $(PORT)/ccu_port.lef $(foreach corner,$(VIEW_CORNERS),$(PORT)/ccu_port_$(corner).lib)

MACRO_LEFS_ccu_port :=
MACRO_LEFS_ccu_top := $(SRAM_LEFS) $(PORT)/ccu_port.lef
MACRO_LIBS_ccu_port :=
MACRO_LIBS_ccu_top := $(SRAM_LIBS) $(PORT)/ccu_port_SS.lib

# The top's own band and channel figures
FLOORPLAN_FILES_ccu_port :=
FLOORPLAN_FILES_ccu_top := flow/ccu_top/band.tcl

# A level's own script of a stage, where it has one, else the common one
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)

# Stage stamps

# $(1): files, $(2): settings. The stamp is rewritten only when the hash of
# their content changes, so a stage that depends on it reruns only then.
stamp = @mkdir -p $(@D) && { sha256sum $(1) | cut -d' ' -f1; echo '$(strip $(2))'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl)) $(sort $(wildcard tools/hooks/*.tcl))

# Procedures of a level that its clock tree and ECO stages source
CTS_PROCS_ccu_port :=
CTS_PROCS_ccu_top := flow/ccu_top/scan_clock.tcl flow/ccu_top/clock_gates.tcl
ECO_PROCS_ccu_port :=
ECO_PROCS_ccu_top := $(CTS_PROCS_ccu_top) flow/ccu_top/hold_cells.tcl

# Environment of a layout session for level $(1), stage $(2)
layout_env = LEVEL=$(1) BUILD_DIR=build/$(1) STAGE=$(2) THREADS=$(THREADS) \
	SDC_FUNC=$(SDC_FUNC_$(1)) SDC_SHIFT=$(SDC_SHIFT_$(1)) MACRO_LEFS='$(MACRO_LEFS_$(1))' MACRO_LIBS='$(MACRO_LIBS_$(1))' \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(if $(DATA_CHANNEL),DATA_CHANNEL=$(DATA_CHANNEL))

.PHONY: FORCE
FORCE:

# Placed setup slack at SS may miss by 5% of the core period (specification,
# "Timing budget")
PLACED_SETUP_GOAL := -37

# $(1): placed or routed, $(2): level, $(3): flow log, $(4): pending list
slack_check = tclsh scripts/slack_check.tcl $(1) $(2) $(3) $(4) $(PLACED_SETUP_GOAL)

define level_rules
build/$(1)/synth.stamp: FORCE
	$$(call stamp,$$(RTL_$(1)) $$(SDC_FUNC_$(1)) $$(SDC_COMMON_$(1)) tools/synth.tcl,\
		$$(PARAMS_$(1)) $$(BLACKBOXES_$(1)) $$(DONT_USE) $$(LIBS_SS) $$(MACRO_LIBS_$(1)))

build/$(1)/synth.v: build/$(1)/synth.stamp
	rm -rf build/$(1)/stages
	SYNTH_MACRO_LIBS='$$(filter-out $$(PORT_VIEWS),$$(MACRO_LIBS_$(1)))' \
		$$(call synth_cmd,$(1),build/$(1),$$(RTL_$(1)),$$(SDC_FUNC_$(1)),$$(PARAMS_$(1)),$$(BLACKBOXES_$(1)))
	$$(call strip_box_parameters,$$(BLACKBOXES_$(1)),build/$(1)/synth.v)
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' build/$(1)/synth.log

build/$(1)/floorplan.stamp: build/$(1)/synth.v FORCE
	$$(call stamp,build/$(1)/synth.v build/ccu_top/synth.v $$(SDC_FUNC_$(1)) $$(SDC_COMMON_$(1)) $$(FLOW_COMMON) \
		flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $$(FLOORPLAN_FILES_$(1)) $$(MACRO_LEFS_$(1)) $$(MACRO_LIBS_$(1)),\
		$$(call synth_figures,build/ccu_top) $$(DATA_CHANNEL))

build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp
	TOP_SYNTH='$$(call synth_figures,build/ccu_top)' $$(call layout_env,$(1),floorplan) $$(call layout_cmd,flow/$(1)/floorplan.tcl,build/$(1)/floorplan.log)
	grep -E '^(utilization|core|die)' build/$(1)/floorplan.log

build/$(1)/place.stamp: build/$(1)/floorplan.odb FORCE
	$$(call stamp,build/$(1)/floorplan.odb $$(SDC_FUNC_$(1)) $$(SDC_COMMON_$(1)) $$(FLOW_COMMON) \
		flow/$(1)/setup.tcl flow/$(1)/place.tcl $$(MACRO_LEFS_$(1)) $$(MACRO_LIBS_$(1)))

build/$(1)/place.odb: build/$(1)/place.stamp
	$$(call layout_env,$(1),place) $$(call layout_cmd,flow/$(1)/place.tcl,build/$(1)/place.log)
	grep -E '^(wns|tns|utilization|cells)' build/$(1)/place.log

SDC_$(1) := $$(SDC_FUNC_$(1)) $$(SDC_SHIFT_$(1)) $$(SDC_COMMON_$(1))

build/$(1)/cts.stamp: build/$(1)/place.odb FORCE
	$$(call stamp,build/$(1)/place.odb $$(SDC_$(1)) $$(FLOW_COMMON) \
		flow/$(1)/setup.tcl flow/$(1)/cts.tcl $$(CTS_PROCS_$(1)) $$(MACRO_LEFS_$(1)) $$(MACRO_LIBS_$(1)))

build/$(1)/cts.odb: build/$(1)/cts.stamp
	CORNERS='$$(REPAIR_CORNERS)' $$(call layout_env,$(1),cts) $$(call layout_cmd,flow/$(1)/cts.tcl,build/$(1)/cts.log)
	grep -E '^(wns|tns|whs|ths|utilization|cells)' build/$(1)/cts.log

build/$(1)/route.stamp: build/$(1)/cts.odb FORCE
	$$(call stamp,build/$(1)/cts.odb $$(SDC_$(1)) $$(FLOW_COMMON) \
		flow/$(1)/setup.tcl $$(wildcard flow/$(1)/route.tcl) $$(MACRO_LEFS_$(1)) $$(MACRO_LIBS_$(1)))

build/$(1)/route.odb: build/$(1)/route.stamp
	CORNERS='$$(REPAIR_CORNERS)' $$(call layout_env,$(1),route) $$(call layout_cmd,$$(call stage_script,$(1),route),build/$(1)/route.log)
	grep -E '^(wns|tns|whs|ths|utilization|cells|router)' build/$(1)/route.log

build/$(1)/eco.stamp: build/$(1)/route.odb FORCE
	$$(call stamp,build/$(1)/route.odb $$(SDC_$(1)) $$(FLOW_COMMON) \
		flow/$(1)/setup.tcl $$(wildcard flow/$(1)/eco.tcl) $$(ECO_PROCS_$(1)) $$(MACRO_LEFS_$(1)) $$(MACRO_LIBS_$(1)))

build/$(1)/eco.odb: build/$(1)/eco.stamp
	CORNERS='$$(REPAIR_CORNERS)' $$(call layout_env,$(1),eco) $$(call layout_cmd,$$(call stage_script,$(1),eco),build/$(1)/eco.log)
	grep -E '^(wns|tns|whs|ths|cells)' build/$(1)/eco.log

build/$(1)/final.stamp: build/$(1)/eco.odb FORCE
	$$(call stamp,build/$(1)/eco.odb $$(SDC_$(1)) $$(FLOW_COMMON) \
		flow/$(1)/setup.tcl $$(MACRO_LEFS_$(1)) $$(MACRO_LIBS_$(1)))

build/$(1)/final.odb: build/$(1)/final.stamp
	CORNERS='$$(REPAIR_CORNERS)' $$(call layout_env,$(1),final) $$(call layout_cmd,flow/common/final.tcl,build/$(1)/final.log)
	grep -E '^(wns|tns|whs|ths|utilization|cells)' build/$(1)/final.log

# The top's GDS takes in the partition's, so that is built first
build/$(1)/gds.stamp: build/$(1)/final.odb $$(if $$(filter ccu_top,$(1)),$(PORT)/final.gds) FORCE
	$$(call stamp,build/$(1)/final.def scripts/def_to_gds.py $$(MACRO_LEFS_$(1)) \
		$$(if $$(filter ccu_top,$(1)),$(PORT)/final.gds))

build/$(1)/final.gds: build/$(1)/gds.stamp
	$$(PYTHON_EXE) scripts/def_to_gds.py --def build/$(1)/final.def --out $$@ \
		--lef $$(TECH_LEF) $$(foreach lef,$$(CELL_LEFS) $$(MACRO_LEFS_$(1)),--lef $$(lef)) \
		$$(foreach gds,$$(CELL_GDS) $$(if $$(filter ccu_top,$(1)),$(PORT)/final.gds),--gds $$(gds)) \
		--allow-empty 'fakeram*' > build/$(1)/gds.log 2>&1

build/$(1)/image.stamp: build/$(1)/place.odb FORCE
	$$(call stamp,build/$(1)/place.def flow/common/image.tcl)

build/$(1)/place.png: build/$(1)/image.stamp
	$$(call layout_env,$(1),image) $$(call viewer_cmd,flow/common/image.tcl,build/$(1)/image.log)

build/$(1)/equiv.stamp: build/$(1)/$$(EQUIV_STAGE_$(1)).odb FORCE
	$$(call stamp,build/$(1)/$$(EQUIV_STAGE_$(1)).odb build/$(1)/synth.v $$(RTL_$(1)) flow/common/equiv_netlist.tcl \
		tools/equiv.yaml.in)

build/$(1)/equiv/report.json: build/$(1)/equiv.stamp
	rm -rf build/$(1)/equiv
	mkdir -p build/$(1)/equiv/in
	$$(call equiv_ref_cmd,$(1),build/$(1)/equiv/in)
	EQUIV_STAGE=$$(EQUIV_STAGE_$(1)) EQUIV_NETLIST=build/$(1)/equiv/in/net.v $$(call layout_env,$(1),equiv) \
		$$(call layout_cmd,flow/common/equiv_netlist.tcl,build/$(1)/equiv/netlist.log)
	cp -r build/$(1)/stages build/$(1)/equiv/in/stages
	$$(call equiv_job_cmd,$(1),build/$(1)/equiv)
	$$(call equiv_cmd,build/$(1)/equiv)

# Floorplan and scan check on the DEF of each stage
$(1).check: build/$(1)/floorplan.odb build/$(1)/place.odb
	for stage in floorplan place ; do \
		$$(call layout_env,$(1),check) CHECK_STAGE=$$$$stage \
		$$(call viewer_cmd,scripts/check_floorplan.tcl,build/$(1)/check_$$$$stage.log) ; status=$$$$? ; \
		grep -E '^(PASS|FAIL|LISTED|[0-9]+ passed)' build/$(1)/check_$$$$stage.log ; \
		test $$$$status -eq 0 || exit 1 ; \
	done

# Placed setup slack at SS against the placed goal, or the figure that the
# level's row in scripts/open_items lists
$(1).slack: build/$(1)/place.odb
	$$(call slack_check,placed,$(1),build/$(1)/place.log,scripts/open_items)

# Setup and hold of the finished layout, both modes at SS and FF on extracted
# wires, against 0 or the figures of the level's slack row in signoff/pending
$(1).routed-slack: build/$(1)/final.odb
	$$(call slack_check,routed,$(1),build/$(1)/final.log,signoff/pending)

# Sign-off's constraint and tap checks on the placed DEF
$(1).early: build/$(1)/place.odb
	signoff run signoff/$(1).toml --early build/$(1)/place.def --out build/signoff_early_$(1)

$(1).synth: build/$(1)/synth.v
$(1).floorplan: build/$(1)/floorplan.odb
$(1).place: build/$(1)/place.odb
$(1).cts: build/$(1)/cts.odb
$(1).route: build/$(1)/route.odb
$(1).eco: build/$(1)/eco.odb
$(1).final: build/$(1)/final.odb
$(1).gds: build/$(1)/final.gds
build/$(1)/final.png: build/$(1)/final.odb scripts/final_image.tcl
	$$(call layout_env,$(1),image) $$(call viewer_cmd,scripts/final_image.tcl,build/$(1)/image_final.log)

$(1).image: build/$(1)/place.png
$(1).final-image: build/$(1)/final.png
$(1).equiv: build/$(1)/equiv/report.json
.PHONY: $(1).synth $(1).floorplan $(1).place $(1).cts $(1).route $(1).eco $(1).final $(1).gds $(1).image $(1).final-image $(1).equiv $(1).check $(1).early $(1).slack $(1).routed-slack
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Abstract LEF and one timing view per corner of a routed level, each corner
# in a session of its own
views_cmd = $(foreach corner,$(VIEW_CORNERS),\
	$(call layout_env,$(1),abstract) CORNER=$(corner) SDC_VIEWS=$(SDC_VIEWS_$(1)) \
	$(call layout_cmd,flow/common/abstract.tcl,build/$(1)/abstract_$(corner).log) &&) true

# Partition views for the top
$(PORT)/abstract.stamp: $(PORT)/final.odb FORCE
	$(call stamp,$(PORT)/final.odb $(SDC_VIEWS_ccu_port) $(SDC_FUNC_ccu_port) $(SDC_COMMON_ccu_port) \
		flow/common/setup.tcl flow/common/abstract.tcl scripts/abstract_pin_access.py)

# The abstract's obstruction is notched round the pins, where the top's
# router reaches them
$(PORT_VIEWS) &: $(PORT)/abstract.stamp
	$(call views_cmd,ccu_port)
	python3 scripts/abstract_pin_access.py --lef $(PORT)/ccu_port.lef --tech $(TECH_LEF) --out $(PORT)/ccu_port.notched.lef
	mv $(PORT)/ccu_port.notched.lef $(PORT)/ccu_port.lef

ccu_port.abstract: $(PORT_VIEWS)
.PHONY: ccu_port.abstract

build/ccu_top/floorplan.stamp build/ccu_top/place.stamp: $(PORT_VIEWS)

# The top's area sets the logic band, and with it the partition's shape
build/ccu_port/floorplan.stamp: build/ccu_top/synth.v

# Top views for chip integration, timed through the partition's view of the
# same corner
TOP := build/ccu_top
TOP_VIEWS := $(TOP)/ccu_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP)/ccu_top_$(corner).lib)

$(TOP)/abstract.stamp: $(TOP)/final.odb $(PORT_VIEWS) FORCE
	$(call stamp,$(TOP)/final.odb $(SDC_VIEWS_ccu_top) $(SDC_FUNC_ccu_top) $(SDC_COMMON_ccu_top) \
		flow/common/setup.tcl flow/common/abstract.tcl $(SRAM_LEFS) $(SRAM_LIBS) $(PORT_VIEWS))

$(TOP_VIEWS) &: $(TOP)/abstract.stamp
	$(call views_cmd,ccu_top)

ccu_top.abstract: $(TOP_VIEWS)
.PHONY: ccu_top.abstract

# Hand-off views for chip integration: GDS, netlist, parasitics, the
# constraints of both modes, and the abstract and timing views at each level
HANDOFF := build/handoff
VIEWS_ccu_port := $(PORT_VIEWS)
VIEWS_ccu_top := $(TOP_VIEWS)

define handoff_rules
handoff-$(1): $(1).gds $(1).abstract
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp build/$(1)/final.gds build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.def $(HANDOFF)/$(1)/
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/$(1).common.sdc $(HANDOFF)/$(1)/
	cp $(VIEWS_$(1)) $(SDC_VIEWS_$(1)) $(HANDOFF)/$(1)/
	ls -l $(HANDOFF)/$(1)
.PHONY: handoff-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: $(foreach level,$(LEVELS),handoff-$(level))
.PHONY: handoff

# Targets for LEVEL

$(filter-out check,$(STAGES)): %: $(LEVEL).%
.PHONY: $(STAGES) all check check-cases model bench four-state ci

all: ccu_port.place ccu_top.place ccu_port.image ccu_top.image

# The floorplan check at both levels, and on its own bad inputs under
# tests/cases, each of which must fail the check that it names
check: ccu_port.check ccu_top.check check-cases

check-cases: ccu_port.place ccu_top.place
	$(foreach level,$(LEVELS),\
	for case in $(sort $(wildcard tests/cases/check_floorplan/$(level)/*.tcl)) ; do \
		stage=$$(sed -n 's/^# stage: //p' $$case) ; fails=$$(sed -n 's/^# fails: //p' $$case) ; \
		log=build/$(level)/check_case_$$(basename $$case .tcl).log ; \
		$(call layout_env,$(level),check) CHECK_STAGE=$$stage CHECK_CASE=$$case \
		$(call viewer_cmd,scripts/check_floorplan.tcl,$$log) && { echo "$$case passed the check" ; exit 1 ; } ; \
		grep -q "^FAIL $$fails:" $$log || { echo "$$case did not fail $$fails" ; exit 1 ; } ; \
		echo "$$case fails $$fails as it should" ; \
	done ;) true

# Measurements that sign-off does not make, on each level's layout at
# SCRIPT_STAGE. Figures and logs go to build/scripts.

SCRIPT_STAGE ?= final
SCRIPT_DIR := build/scripts
SCRIPT_THREADS := 2
SCRIPT_MODES := func shift
TCL_SCRIPTS := clock_report hold_buffers vt_share utilization
IR_REPORT_ccu_port ?= build/signoff/ccu_port/report.json
IR_REPORT_ccu_top ?= build/signoff/ccu_top/report.json

script_env = $(call layout_env,$(1),scripts) SCRIPT_STAGE=$(SCRIPT_STAGE) SCRIPT_DIR=$(SCRIPT_DIR) \
	FIGURES_DIR=$(SCRIPT_DIR) SCRIPT_THREADS=$(SCRIPT_THREADS)

# $(1): level, $(2): script, $(3): log name, $(4): more settings. Prints the
# log without the tool's notes, and sets status to 1 if the script fails.
run_script = log=$(SCRIPT_DIR)/$(3).log ; mkdir -p $$(dirname $$log) ; \
	$(call script_env,$(1)) $(4) $(call viewer_cmd,scripts/$(2).tcl,$$log) || status=1 ; \
	grep -vE '^\[(INFO|WARNING) ' $$log

# Clock report, each mode and corner in a session of its own, up to
# SCRIPT_JOBS at once. The top takes the partition's own insertion from the
# partition's report of each corner, so the partition goes first.
SCRIPT_JOBS ?= 3
clock_sessions = $(foreach mode,$(SCRIPT_MODES),$(foreach corner,$(VIEW_CORNERS),$(1).clocks.$(mode).$(corner)))
CLOCK_SESSIONS := $(foreach level,$(LEVELS),$(call clock_sessions,$(level)))

$(LEVELS:%=%.clocks): %.clocks:
	$(MAKE) -k -j $(SCRIPT_JOBS) --output-sync=target --no-print-directory $(call clock_sessions,$*)

$(CLOCK_SESSIONS):
	@status=0 ; $(call run_script,$(word 1,$(subst ., ,$@)),clock_report,$(subst .,_,$(subst .clocks.,_,clock_$@)),\
		MODE=$(word 3,$(subst ., ,$@)) CORNER=$(word 4,$(subst ., ,$@))) ; exit $$status

# Hold-buffer area, listed with the hold slack of the clock reports
$(LEVELS:%=%.hold_buffers): %.hold_buffers:
	@status=0 ; $(call run_script,$*,hold_buffers,hold_buffers_$*) ; exit $$status

$(LEVELS:%=%.vt_share): %.vt_share:
	@status=0 ; $(call run_script,$*,vt_share,vt_share_$*) ; exit $$status

# Utilization at floorplan, placement and SCRIPT_STAGE
$(LEVELS:%=%.utilization): %.utilization:
	@status=0 ; $(call run_script,$*,utilization,utilization_$*) ; exit $$status

# The top's measurements at the last stage it reaches
$(foreach measure,clocks hold_buffers vt_share utilization,ccu_top.$(measure)@cts): ccu_top.%@cts:
	$(MAKE) ccu_top.$* SCRIPT_STAGE=cts

# Static IR drop of both levels added per rail, from their sign-off reports
ir-drop:
	python3 scripts/ir_drop.py $(IR_REPORT_ccu_port) $(IR_REPORT_ccu_top) \
		--layouts $(foreach level,$(LEVELS),build/$(level)/final.def)

# The IR check alone, on one level's final layout
$(LEVELS:%=%.ir): %.ir:
	signoff run signoff/$*.toml --only ir --out $(SCRIPT_DIR)/ir_$*

# Every measurement, in order, going on past a failure so that all are seen
scripts:
	$(MAKE) -k ccu_port.clocks ccu_top.clocks $(foreach level,$(LEVELS),$(level).hold_buffers $(level).vt_share \
		$(level).utilization) ir-drop

# Bad inputs under tests/cases/SCRIPT/LEVEL, each of which must fail the
# check that its header names. A case's figures stay in build/scripts/cases.
scripts-cases:
	@$(foreach script,$(TCL_SCRIPTS),$(foreach level,$(LEVELS),\
	for case in $(sort $(wildcard tests/cases/$(script)/$(level)/*.tcl)) ; do \
		header() { sed -n "s/^# $$1: //p" $$case ; } ; \
		fails=$$(header fails) ; stage=$$(header stage) ; mode=$$(header mode) ; corner=$$(header corner) ; \
		status=0 ; \
		$(call run_script,$(level),$(script),cases/$(script)_$$(basename $$case .tcl),\
			SCRIPT_STAGE=$${stage:-$(SCRIPT_STAGE)} MODE=$${mode:-func} CORNER=$${corner:-SS} \
			SCRIPT_DIR=$(SCRIPT_DIR)/cases CHECK_CASE=$$case) ; \
		test $$status -ne 0 || { echo "$$case passed the check" ; exit 1 ; } ; \
		grep -q "^FAIL $$fails:" $$log || { echo "$$case did not fail $$fails" ; exit 1 ; } ; \
		echo "$$case fails $$fails as it should" ; \
	done ;)) \
	for case in $(sort $(patsubst %/,%,$(wildcard tests/cases/ir_drop/*/))) ; do \
		fails=$$(cat $$case/fails) ; log=$(SCRIPT_DIR)/cases/ir_drop_$$(basename $$case).log ; \
		mkdir -p $(SCRIPT_DIR)/cases ; \
		python3 scripts/ir_drop.py $$case/ccu_port.json $$case/ccu_top.json > $$log 2>&1 && \
			{ cat $$log ; echo "$$case passed the check" ; exit 1 ; } ; \
		cat $$log ; \
		grep -q "^FAIL $$fails:" $$log || { echo "$$case did not fail $$fails" ; exit 1 ; } ; \
		echo "$$case fails $$fails as it should" ; \
	done

# Flow logs under tests/cases/slack/LEVEL that the slack steps must fail, each
# with the comparison that its fails file names. A case without a list of
# its own is read against signoff/pending (routed) or scripts/open_items
# (placed).
slack-cases:
	@for case in $(sort $(patsubst %/,%,$(wildcard tests/cases/slack/*/*/))) ; do \
		level=$$(basename $$(dirname $$case)) ; fails=$$(cat $$case/fails) ; \
		stage=routed ; log=$$case/final.log ; list=signoff/pending ; \
		if [ -e $$case/place.log ] ; then stage=placed ; log=$$case/place.log ; list=scripts/open_items ; fi ; \
		pending=$$case/pending ; [ -e $$pending ] || pending=$$list ; \
		output=$$($(call slack_check,$$stage,$$level,$$log,$$pending)) && \
			{ echo "$$output" ; echo "$$case passed the check" ; exit 1 ; } ; \
		echo "$$output" ; \
		echo "$$output" | grep -q "^FAIL $$fails:" || { echo "$$case did not fail $$fails" ; exit 1 ; } ; \
		echo "$$case fails $$fails as it should" ; \
	done

.PHONY: $(CLOCK_SESSIONS) $(foreach level,$(LEVELS),$(level).clocks $(level).hold_buffers $(level).vt_share $(level).utilization $(level).ir) ir-drop scripts scripts-cases slack-cases

# Flat timing: the top's final netlist with the partition's in each of its
# eight instances, and the parasitics of both levels. Setup at SS and hold at
# SS, TT and FF, each mode and corner in a session of its own.
FLAT_DIR := build/flat_timing
FLAT_CORNERS := SS TT FF

# $(1): mode, $(2): corner, $(3): folder of the reports and the summary
flat_env = MODE=$(1) CORNER=$(2) THREADS=$(THREADS) LEVEL=ccu_top BUILD_DIR=build/ccu_top SCRIPT_DIR=$(3) \
	SRAM_LIBS='$(SRAM_LIBS)' TOP_NETLIST=build/ccu_top/final.v TOP_SPEF=build/ccu_top/final.spef \
	PORT_NETLIST=$(PORT)/final.v PORT_SPEF=$(PORT)/final.spef

# A session that ends without its count of checks has crashed, and gets a
# failing row of its own
flat-timing: THREADS = 4
flat-timing:
	@rm -f $(FLAT_DIR)/summary.txt ; mkdir -p $(FLAT_DIR) ; status=0 ; \
	for mode in $(SCRIPT_MODES) ; do for corner in $(FLAT_CORNERS) ; do \
		log=$(FLAT_DIR)/$${mode}_$$corner.log ; \
		$(call flat_env,$$mode,$$corner,$(FLAT_DIR)) $(call layout_cmd,scripts/flat_timing.tcl,$$log) || status=1 ; \
		grep -E '^(PASS|FAIL) ' $$log | sed "s/^/$$mode $$corner /" ; \
		grep -qE '^[0-9]+ passed, ' $$log || echo "$$mode $$corner session - - - FAIL" >> $(FLAT_DIR)/summary.txt ; \
	done ; done ; \
	echo ; cat $(FLAT_DIR)/summary.txt ; exit $$status

# Bad inputs under tests/cases/flat_timing, each of which must fail with the
# reason that its header names
flat-timing-cases: THREADS = 4
flat-timing-cases:
	@for case in $(sort $(wildcard tests/cases/flat_timing/*.tcl)) ; do \
		header() { sed -n "s/^# $$1: //p" $$case ; } ; \
		mode=$$(header mode) ; corner=$$(header corner) ; fails=$$(header fails) ; \
		dir=$(FLAT_DIR)/cases/$$(basename $$case .tcl) ; log=$$dir/$${mode}_$$corner.log ; \
		rm -rf $$dir ; mkdir -p $$dir ; \
		$(call flat_env,$$mode,$$corner,$$dir) CHECK_CASE=$$case \
			$(call layout_cmd,scripts/flat_timing.tcl,$$log) && { echo "$$case passed flat timing" ; exit 1 ; } ; \
		grep -E '^(PASS|FAIL) ' $$log ; \
		grep -qE "^FAIL $$fails" $$log || { echo "$$case did not fail with: $$fails" ; exit 1 ; } ; \
		echo "$$case fails as it should" ; \
	done

.PHONY: flat-timing flat-timing-cases

model:
	$(MAKE) -C model

bench:
	signoff run signoff/ccu_top.toml --only lock,design,bench --out build/signoff_bench_top

# Four-state simulation from unknown state: no control output unknown after reset
four-state:
	sh tools/four_state_sim.sh build/four_state 1

ci:
	bash .ci/run

# Scan flush: every chain shifted through at the partition, at the top with
# stand-ins for the partitions, and flat (LEVEL=partition, top or flat). A
# level's final netlist is used once the flow has written it, and until then
# one written here from its latest database (placed, with its clock tree, or
# routed), since the top's chains are reordered behind the clock tree.
SCAN_DIR := build/scan_sim
SCAN_LEVEL := $(patsubst ccu_port,partition,$(patsubst ccu_top,top,$(LEVEL)))
scan_netlist = $(or $(wildcard build/$(1)/final.v),$(SCAN_DIR)/$(1).v)
scan_db = $(lastword $(wildcard build/$(1)/place.odb build/$(1)/cts.odb build/$(1)/route.odb))

$(SCAN_DIR)/ccu_port.v $(SCAN_DIR)/ccu_top.v: THREADS = 4
$(SCAN_DIR)/ccu_port.v $(SCAN_DIR)/ccu_top.v: $(SCAN_DIR)/%.v: FORCE
	@mkdir -p $(@D)
	if [ ! -e build/$*/final.v ] && [ ! $@ -nt "$(call scan_db,$*)" ] ; then \
		$(call layout_env,$*,scan) SCAN_NETLIST=$@ SCAN_DB=$(call scan_db,$*) \
		$(call layout_cmd,tb/scan/write_netlist.tcl,$(SCAN_DIR)/$*.log) ; \
	fi

scan-flush: scan-flush-$(SCAN_LEVEL)

scan-flush-partition: $(SCAN_DIR)/ccu_port.v
	sh tb/scan/prepare.sh partition $(SCAN_DIR)/partition $(call scan_netlist,ccu_port) -
	sh tools/scan_flush.sh partition $(SCAN_DIR)/partition

# The stand-ins take the chain lengths that the partition's flush measures
scan-flush-top: scan-flush-partition $(SCAN_DIR)/ccu_top.v
	sh tb/scan/prepare.sh top $(SCAN_DIR)/top - $(call scan_netlist,ccu_top)
	sh tools/scan_flush.sh top $(SCAN_DIR)/top

scan-flush-flat: $(SCAN_DIR)/ccu_port.v $(SCAN_DIR)/ccu_top.v
	sh tb/scan/prepare.sh flat $(SCAN_DIR)/flat $(call scan_netlist,ccu_port) $(call scan_netlist,ccu_top)
	sh tools/scan_flush.sh flat $(SCAN_DIR)/flat

# The partition's flush on its own broken copies under tests/cases, each of
# which must fail with the reason that it names
scan-flush-cases: scan-flush-partition
	for case in $(sort $(wildcard tests/cases/scan_flush/*.case)) ; do \
		dir=$(SCAN_DIR)/case_$$(basename $$case .case) ; fails=$$(sed -n 's/^# fails: //p' $$case) ; \
		mkdir -p $$dir && cp $(SCAN_DIR)/partition/chains.txt $$dir/ && \
		python3 tests/cases/scan_flush/break_chain.py $$(sed -n 's/^# break: //p' $$case) \
			$(SCAN_DIR)/partition/netlist.v $$dir/netlist.v || exit 1 ; \
		sh tools/scan_flush.sh partition $$dir && { echo "$$case passed the scan flush" ; exit 1 ; } ; \
		grep -qE "FAIL $$fails" $$dir/sim.log || { echo "$$case did not fail with: $$fails" ; exit 1 ; } ; \
		echo "$$case fails as it should" ; \
	done

.PHONY: scan-flush scan-flush-partition scan-flush-top scan-flush-flat scan-flush-cases

# Global-route trial of the placed top: overflow by region, to judge a
# floorplan before its clock tree and detailed route (runs 006h and 006i)
ccu_top.groute-trial: build/ccu_top/place.odb
	$(call layout_env,ccu_top,trial) $(call layout_cmd,scripts/groute_trial.tcl,build/ccu_top/groute_trial.log)
	python3 scripts/congestion_regions.py build/ccu_top/groute_trial.rpt build/ccu_top/floorplan.log
.PHONY: ccu_top.groute-trial

# QUEUES trial: the partition at each candidate value, synthesis only

QUEUE_TRIALS ?= 64 48 32 16
build/queues/q%/synth.v: $(RTL_ccu_port) $(SDC_FUNC_ccu_port) tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_MACRO_LIBS='' $(call synth_cmd,ccu_port,$(@D),$(RTL_ccu_port),$(SDC_FUNC_ccu_port),QUEUES=$*,)
	grep -E '^(cells|registers|area|worst slack) ' $(@D)/synth.log

queues: $(foreach q,$(QUEUE_TRIALS),build/queues/q$(q)/synth.v)
.PHONY: queues
