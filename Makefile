# ------------------------------------------------------------------------------
# Makefile
# Build of the trigger engine from RTL to placement
# ------------------------------------------------------------------------------

DESIGN       := trigger_engine
# A derivative in another outline (VARIANT=wide_notch) is laid out from the
# release's synthesis in a build folder of its own, with the settings of
# flow/settings_VARIANT.tcl over the release's
VARIANT      ?=
BUILD        := build$(if $(VARIANT),/$(VARIANT))
LOGS         := $(BUILD)/logs
REPORTS      := $(BUILD)/reports
# The kit comes from the flow installation that $FLOW_HOME names
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow installation that holds the ASAP7 platform)
endif
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS      ?= 8
export FLOW_VARIANT := $(VARIANT)

# A fresh checkout has no build folder
$(shell mkdir -p $(BUILD))

RELEASE_RTL  := rtl/trigger_pkg.sv $(filter-out rtl/trigger_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL          := $(RELEASE_RTL)
ifeq ($(VARIANT),)
# The layout closes at the clock of the 1.2 GHz grade, and the 1.0625 GHz
# grade is signed off on the same layout
SDC_FUNC     := constraints/$(DESIGN)_1200_func.sdc
SDC_SHIFT    := constraints/$(DESIGN)_1200_shift.sdc
GRADE_SDCS   := $(foreach mode,func shift,constraints/$(DESIGN)_$(mode).sdc constraints/$(DESIGN)_1200_$(mode).sdc)
else
# A derivative serves the 1.0625 GHz grade alone and closes at its clock
SDC_FUNC     := constraints/$(DESIGN)_func.sdc
SDC_SHIFT    := constraints/$(DESIGN)_shift.sdc
GRADE_SDCS   := $(foreach mode,func shift,constraints/$(DESIGN)_$(mode).sdc)
GRADE        ?= standard
endif

# Speed grade of the own checks that time the block: fast (1.2 GHz) or
# standard (1.0625 GHz)
GRADE        ?= fast
GRADE_TAG    := $(if $(filter fast,$(GRADE)),_1200,)
GRADE_PERIOD := $(if $(filter fast,$(GRADE)),0.833,0.941)
SETTINGS     := flow/settings.tcl flow/load.tcl $(if $(VARIANT),flow/settings_$(VARIANT).tcl)
FLOORPLAN_ARGS := $(addprefix --settings ,$(filter flow/settings%,$(SETTINGS))) $(if $(VARIANT),--outline $(VARIANT))

# ------------------------------------------------------------------------------
# Stage results
# ------------------------------------------------------------------------------

SYNTH        := $(if $(VARIANT),build,$(BUILD))/synth/$(DESIGN).v
FLOORPLAN    := $(BUILD)/floorplan/2_1_floorplan.odb
MACROS       := $(BUILD)/floorplan/2_2_macros.odb
PINS         := $(BUILD)/floorplan/2_3_pins.odb
SCAN_SWAP    := $(BUILD)/floorplan/2_4_scan_swap.odb
POWER_GRID   := $(BUILD)/floorplan/2_5_power_grid.odb
GLOBAL_PLACE := $(BUILD)/place/3_1_global_place.odb
SCAN_STITCH  := $(BUILD)/place/3_2_scan_stitch.odb
DETAIL_PLACE := $(BUILD)/place/3_3_detail_place.odb
PICTURE      := $(BUILD)/place/$(DESIGN)_placed.png
CLOCK_TREE   := $(BUILD)/cts/4_1_cts.odb
GLOBAL_ROUTE := $(BUILD)/route/5_1_grt.odb
DETAIL_ROUTE := $(BUILD)/route/5_2_drt.odb
ECO          := $(BUILD)/route/5_3_eco.odb
FINAL        := $(BUILD)/final/6_1_final.odb
FINAL_DEF    := $(BUILD)/final/$(DESIGN).def
FINAL_GDS    := $(BUILD)/final/$(DESIGN).gds
LAYOUT_IMAGE := $(BUILD)/$(DESIGN).png
HANDOFF      := $(BUILD)/handoff

.DEFAULT_GOAL := all

include tools/flow.mk
include tools/sim.mk

.PHONY: all synth floorplan place ci check signoff checks check_floorplan test_check_floorplan equivalence test_equivalence early picture clean
.PHONY: cts route eco final gds handoff layout_picture readme_picture derivative_pictures check_handoff test_check_handoff

all: final gds layout_picture

synth:     $(SYNTH)
floorplan: $(POWER_GRID)
place:     $(DETAIL_PLACE) $(REPORTS)/3_3_detail_place.timing.txt $(REPORTS)/3_3_detail_place.floorplan.txt $(PICTURE)
picture:   $(PICTURE)
cts:       $(CLOCK_TREE)
route:     $(DETAIL_ROUTE)
eco:       $(ECO)
final:     $(FINAL) $(REPORTS)/6_1_final.floorplan.txt
gds:       $(FINAL_GDS)
handoff:   $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v \
           $(foreach corner,slow fast,$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
           $(patsubst constraints/%,$(HANDOFF)/%,$(GRADE_SDCS))
layout_picture: $(LAYOUT_IMAGE)

# CI: the flow through global placement and scan stitching, its checks, and
# the proof of its netlist against the RTL
ci: checks check_floorplan test_check_floorplan test_compare_lef test_hold_buffers equivalence

# Every check of the project in CI order, with a summary line
check:
	scripts/run_checks.sh

# Sign-off: the layout to GDS and the hand-off views, the sign-off command
# for each speed grade, and the project's own checks on the final netlist,
# those that time the block once for each grade. The own checks run even
# when the command fails, so that every miss is reported. A new layout's
# figures are written to the run table with SIGNOFF_ARGS=--record.
SIGNOFF_OUT  ?= $(BUILD)/signoff/$(DESIGN)
SIGNOFF_ARGS ?=
GRADE_CHECKS := check_handoff_sdc trial_top_timing flat_timing power
OWN_CHECKS   := check_floorplan check_handoff compare_lef clock_gating hold_buffers scan_sim reset_sim $(GRADE_CHECKS)

DERIVATIVE   := wide_notch

signoff:
	$(MAKE) all handoff
	$(MAKE) VARIANT=$(DERIVATIVE) all handoff
	@status=0; \
	signoff run signoff/$(DESIGN)_1200.toml -j $(THREADS) --out $(SIGNOFF_OUT)_1200 $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(DESIGN)_$(DERIVATIVE).toml -j $(THREADS) --out $(SIGNOFF_OUT)_$(DERIVATIVE) \
	  $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) GRADE=fast || status=1; \
	$(MAKE) -k $(GRADE_CHECKS) GRADE=standard || status=1; \
	$(MAKE) -k $(OWN_CHECKS) VARIANT=$(DERIVATIVE) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/hash \
	       $(BUILD)/logs $(BUILD)/reports $(BUILD)/equivalence \
	       $(BUILD)/cts $(BUILD)/route $(BUILD)/final $(HANDOFF) $(HANDOFF_CHECK) $(LAYOUT_IMAGE)

# ------------------------------------------------------------------------------
# Content of the inputs
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates: the
# hashes are rewritten only when they differ. Each make writes its own
# temporary file, since a derivative's make checks the release's synthesis.
.SECONDEXPANSION:
$(BUILD)/hash/%.sha256: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(INPUTS_$*) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

INPUTS_synth        := $(RTL) $(SDC_FUNC) tools/synth.tcl
INPUTS_floorplan    := $(SYNTH) $(SDC_FUNC) $(SETTINGS) flow/floorplan.tcl
INPUTS_macros       := $(FLOORPLAN) $(SDC_FUNC) $(SETTINGS) flow/macros.tcl
INPUTS_pins         := $(MACROS) $(SDC_FUNC) $(SETTINGS) flow/pins.tcl flow/released_pins.tcl
INPUTS_scan_swap    := $(PINS) $(SDC_FUNC) $(SETTINGS) flow/scan_swap.tcl
INPUTS_power_grid   := $(SCAN_SWAP) $(SDC_FUNC) $(SETTINGS) flow/power_grid.tcl
INPUTS_global_place := $(POWER_GRID) $(SDC_FUNC) $(SETTINGS) flow/global_place.tcl
INPUTS_scan_stitch  := $(GLOBAL_PLACE) $(SDC_FUNC) $(SETTINGS) flow/scan_stitch.tcl flow/scan_rules.tcl
INPUTS_detail_place := $(SCAN_STITCH) $(SDC_FUNC) $(SETTINGS) flow/detail_place.tcl flow/spare_cells.tcl flow/macro_ties.tcl flow/clock_nets.tcl
INPUTS_reports      := $(DETAIL_PLACE) $(SDC_FUNC) $(SETTINGS) flow/reports.tcl
INPUTS_checks       := $(SCAN_STITCH) $(SDC_FUNC) $(SDC_SHIFT) $(SETTINGS) flow/checks.tcl
INPUTS_picture      := $(DETAIL_PLACE) flow/picture.tcl
INPUTS_cts          := $(DETAIL_PLACE) $(SDC_FUNC) $(SETTINGS) flow/clock_tree.tcl flow/clock_nets.tcl flow/stage_reports.tcl \
                       flow/scan_order.tcl flow/scan_rules.tcl
INPUTS_grt          := $(CLOCK_TREE) $(SDC_FUNC) $(SETTINGS) flow/global_route.tcl flow/stage_reports.tcl
INPUTS_drt          := $(GLOBAL_ROUTE) $(SDC_FUNC) $(SETTINGS) flow/detail_route.tcl flow/pin_strips.tcl flow/stage_reports.tcl
INPUTS_eco          := $(DETAIL_ROUTE) $(SDC_FUNC) $(SETTINGS) flow/eco.tcl flow/misses.tcl flow/pin_strips.tcl \
                       flow/clock_trim.tcl flow/clock_nets.tcl \
                       flow/stage_reports.tcl
INPUTS_final        := $(ECO) $(SDC_FUNC) $(SETTINGS) flow/final.tcl flow/stage_reports.tcl
INPUTS_gds          := $(FINAL) scripts/merge_gds.py
INPUTS_image        := $(FINAL) flow/layout_picture.tcl
INPUTS_handoff      := $(FINAL) $(SDC_FUNC) $(SETTINGS) flow/handoff.tcl
INPUTS_handoff_sdc  := $(FINAL) $(GRADE_SDCS) $(SETTINGS) flow/handoff_sdc.tcl flow/stage_reports.tcl
INPUTS_equivalence  := $(SCAN_STITCH) $(SYNTH) $(RTL) $(EQ_JOB)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

ifeq ($(VARIANT),)
$(SYNTH): $(BUILD)/hash/synth.sha256
	$(call synthesize,$(BUILD)/synth,$(RTL),1_synth)
else
# The release's own build keeps the netlist current
$(SYNTH): FORCE
	$(MAKE) VARIANT= synth
endif

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

$(FLOORPLAN): $(BUILD)/hash/floorplan.sha256
	$(call layout,floorplan,$(SYNTH),$(SDC_FUNC))

$(MACROS): $(BUILD)/hash/macros.sha256
	$(call layout,macros,$(FLOORPLAN),$(SDC_FUNC))

$(PINS): $(BUILD)/hash/pins.sha256
	$(call layout,pins,$(MACROS),$(SDC_FUNC))

$(SCAN_SWAP): $(BUILD)/hash/scan_swap.sha256
	$(call layout,scan_swap,$(PINS),$(SDC_FUNC))

$(POWER_GRID): $(BUILD)/hash/power_grid.sha256
	$(call layout,power_grid,$(SCAN_SWAP),$(SDC_FUNC))

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

$(GLOBAL_PLACE): $(BUILD)/hash/global_place.sha256
	$(call layout,global_place,$(POWER_GRID),$(SDC_FUNC))

$(SCAN_STITCH): $(BUILD)/hash/scan_stitch.sha256
	$(call layout,scan_stitch,$(GLOBAL_PLACE),$(SDC_FUNC))

$(DETAIL_PLACE): $(BUILD)/hash/detail_place.sha256
	$(call layout,detail_place,$(SCAN_STITCH),$(SDC_FUNC))

$(REPORTS)/3_3_detail_place.timing.txt: $(BUILD)/hash/reports.sha256
	$(call layout,reports,$(DETAIL_PLACE),$(SDC_FUNC))

$(PICTURE): $(BUILD)/hash/picture.sha256
	$(draw)

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

$(CLOCK_TREE): $(BUILD)/hash/cts.sha256
	$(call layout,clock_tree,$(DETAIL_PLACE),$(SDC_FUNC))

$(GLOBAL_ROUTE): $(BUILD)/hash/grt.sha256
	$(call layout,global_route,$(CLOCK_TREE),$(SDC_FUNC))

$(DETAIL_ROUTE): $(BUILD)/hash/drt.sha256
	$(call layout,detail_route,$(GLOBAL_ROUTE),$(SDC_FUNC))

$(ECO): $(BUILD)/hash/eco.sha256
	$(call layout,eco,$(DETAIL_ROUTE),$(SDC_FUNC))

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

$(FINAL): $(BUILD)/hash/final.sha256
	$(call layout,final,$(ECO),$(SDC_FUNC))

# Signals on M1 to M7 and supply straps on M8 and M9, with the floorplan targets
$(REPORTS)/6_1_final.floorplan.txt: $(FINAL) $(MACROS) scripts/check_floorplan.py $(SETTINGS)
	python3 scripts/check_floorplan.py $(FLOORPLAN_ARGS) \
	  --def $(FINAL_DEF) --floorplan-def $(MACROS:.odb=.def) > $@.new; \
	status=$$?; cat $@.new; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else rm $@.new; exit 1; fi

$(FINAL_GDS): $(BUILD)/hash/gds.sha256
	$(call timed,gds,klayout -zz -r scripts/merge_gds.py -rd design=$(FINAL_DEF) -rd output=$@ \
	  -rd platform=$(PLATFORM_DIR))

$(LAYOUT_IMAGE): $(BUILD)/hash/image.sha256
	$(call timed,layout_picture,QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FINAL_DEF) FLOW_IMAGE=$@ \
	  openroad -exit -no_init flow/layout_picture.tcl)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views are timed without the port driver, which the top level supplies
MODEL_SDC    := $(BUILD)/final/$(DESIGN)_func_model.sdc

$(MODEL_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Each corner's timing view and parasitics come from a session of their own
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/hash/handoff.sha256 $(MODEL_SDC)
	@mkdir -p $(HANDOFF)
	$(call timed,handoff_$*,FLOW_IN=$(FINAL) FLOW_SDC=$(MODEL_SDC) FLOW_OUT=$(HANDOFF) FLOW_CORNER=$* \
	  FLOW_REPORTS=$(REPORTS) $(LAYOUT) flow/handoff.tcl)

# The abstract, rewritten with the L outline and an open notch
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF)/$(DESIGN)_slow.lib scripts/handoff_lef.py
	python3 scripts/handoff_lef.py --def $(FINAL_DEF) \
	  --abstract $(BUILD)/final/$(DESIGN)_abstract.lef --output $@

# The hand-off abstract: the L outline, an open notch and reachable pins
check_handoff: $(HANDOFF)/$(DESIGN).lef scripts/check_handoff_lef.py
	python3 scripts/check_handoff_lef.py $< $(if $(VARIANT),--outline $(VARIANT))

# The check must fail on an abstract that breaks those targets
test_check_handoff: scripts/check_handoff_lef.py
	@mkdir -p $(LOGS)
	python3 scripts/check_handoff_lef.py tests/cases/check_handoff_bad/trigger_engine.lef \
	  > $(LOGS)/test_check_handoff.log 2>&1; \
	status=$$?; cat $(LOGS)/test_check_handoff.log; \
	if [ $$status -ne 1 ]; then echo "the hand-off check passed a bad abstract"; exit 1; fi
	python3 scripts/check_handoff_lef.py $(RELEASE_PINS) --outline wide_notch > $(LOGS)/test_check_handoff_notch.log 2>&1; \
	status=$$?; grep -E '^(FAIL|FAILED)' $(LOGS)/test_check_handoff_notch.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL notch' $(LOGS)/test_check_handoff_notch.log; then \
	  echo "the hand-off check passed release 1.5's notch as the derivative's"; exit 1; fi

$(HANDOFF)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(FINAL)
	@mkdir -p $(HANDOFF)
	cp $(FINAL_DEF:.def=.v) $@

# Each grade's and mode's constraints with the port budgets resolved on the
# routed tree, so that they stand alone. The session also writes the timing
# report of its grade and mode.
$(HANDOFF)/$(DESIGN)_%.sdc: $(BUILD)/hash/handoff_sdc.sha256
	@mkdir -p $(HANDOFF)
	$(call timed,handoff_sdc_$*,FLOW_IN=$(FINAL) FLOW_SDC=constraints/$(DESIGN)_$*.sdc FLOW_OUT=$@ \
	  FLOW_REPORTS=$(REPORTS) $(LAYOUT) flow/handoff_sdc.tcl)

# ------------------------------------------------------------------------------
# Hand-off constraints alone
# ------------------------------------------------------------------------------

.PHONY: check_handoff_sdc test_check_handoff_sdc

# Each mode's hand-off constraints of the grade are read alone with the
# hand-off netlist and parasitics, one corner a session, and their worst slack
# is held to the report of the session that wrote them, which timed the
# routed layout with the project's constraints of that grade and mode.
HANDOFF_CHECK        := $(BUILD)/handoff_check$(GRADE_TAG)
HANDOFF_SDC          := $(HANDOFF)/$(DESIGN)$(GRADE_TAG)
HANDOFF_REPORT       := $(REPORTS)/$(DESIGN)$(GRADE_TAG)
HANDOFF_SESSIONS     := func_slow func_fast shift_slow shift_fast
HANDOFF_VIEWS        := $(HANDOFF)/$(DESIGN).v $(foreach corner,slow fast,$(HANDOFF)/$(DESIGN)_$(corner).spef)

# Constraints, corner, report and log of one session
define check_sdc
	HANDOFF_SDC=$(1) HANDOFF_CORNER=$(2) HANDOFF_REPORT=$(3) HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v \
	  HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef $(LAYOUT) scripts/check_handoff_sdc.tcl > $(4) 2>&1
endef

# The timer runs on one thread, so the sessions run side by side
check_handoff_sdc: $(foreach mode,func shift,$(HANDOFF_SDC)_$(mode).sdc) $(HANDOFF_VIEWS)
	$(MAKE) -j$(THREADS) $(addprefix check_handoff_sdc_,$(HANDOFF_SESSIONS))

check_handoff_sdc_%: mode   = $(firstword $(subst _, ,$*))
check_handoff_sdc_%: corner = $(lastword $(subst _, ,$*))
check_handoff_sdc_%: scripts/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK)
	@$(call check_sdc,$(HANDOFF_SDC)_$(mode).sdc,$(corner),$(HANDOFF_REPORT)_$(mode).timing.txt,$(HANDOFF_CHECK)/$*.log); \
	status=$$?; grep -E "^(PASS|FAIL) |flow's report" $(HANDOFF_CHECK)/$*.log; exit $$status

# The check must fail on a copy of the functional constraints with one port
# misspelt, and name that port
HANDOFF_BAD := $(HANDOFF_CHECK)/misspelt

test_check_handoff_sdc: $(HANDOFF_SDC)_func.sdc $(HANDOFF_VIEWS) scripts/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_BAD)
	sed 's/trg_rec_ready/trg_rec_redy/' $< > $(HANDOFF_BAD)/$(DESIGN)_func.sdc
	@if cmp -s $< $(HANDOFF_BAD)/$(DESIGN)_func.sdc; then echo "no port was misspelt"; exit 1; fi
	@$(call check_sdc,$(HANDOFF_BAD)/$(DESIGN)_func.sdc,slow,$(HANDOFF_REPORT)_func.timing.txt,$(HANDOFF_BAD)/check.log); \
	status=$$?; grep -E '^(PASS|FAIL) ' $(HANDOFF_BAD)/check.log; \
	if [ $$status -eq 0 ]; then echo "the check passed a misspelt port"; exit 1; fi; \
	if ! grep -q "^FAIL .*'trg_rec_redy' not found" $(HANDOFF_BAD)/check.log; then \
	  tail -20 $(HANDOFF_BAD)/check.log; echo "the check failed without naming the misspelt port"; exit 1; fi
	@echo "PASS test_check_handoff_sdc: the check fails on a misspelt port"

# ------------------------------------------------------------------------------
# Setup ends of the placed layout at the fast grade's clock
# ------------------------------------------------------------------------------

.PHONY: grade_trial

# By unit and class, on the stitched placement before setup repair and on the
# detailed placement after it
grade_trial: $(SCAN_STITCH) $(DETAIL_PLACE)
	$(call timed,grade_trial_stitched,FLOW_IN=$(SCAN_STITCH) FLOW_SDC=$(SDC_FUNC) \
	  FLOW_OUT=$(REPORTS)/grade_trial.3_2_scan_stitch.txt $(LAYOUT) flow/grade_trial.tcl)
	$(call timed,grade_trial_placed,FLOW_IN=$(DETAIL_PLACE) FLOW_SDC=$(SDC_FUNC) \
	  FLOW_OUT=$(REPORTS)/grade_trial.3_3_detail_place.txt $(LAYOUT) flow/grade_trial.tcl)
	@cat $(REPORTS)/grade_trial.3_2_scan_stitch.txt $(REPORTS)/grade_trial.3_3_detail_place.txt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Constraints, macros and supplies in both modes
checks: $(BUILD)/hash/checks.sha256
	$(call layout,checks,$(SCAN_STITCH),$(SDC_FUNC))
	$(call layout,checks,$(SCAN_STITCH),$(SDC_SHIFT))
	$(unmatched_constraints)

# Floorplan and scan targets on the stitched placement
check_floorplan: $(SCAN_STITCH) $(MACROS)
	python3 scripts/check_floorplan.py $(FLOORPLAN_ARGS) \
	  --def $(SCAN_STITCH:.odb=.def) --floorplan-def $(MACROS:.odb=.def)

# The same on the detailed placement
$(REPORTS)/3_3_detail_place.floorplan.txt: $(DETAIL_PLACE) $(MACROS) scripts/check_floorplan.py $(SETTINGS)
	python3 scripts/check_floorplan.py $(FLOORPLAN_ARGS) \
	  --def $(DETAIL_PLACE:.odb=.def) --floorplan-def $(MACROS:.odb=.def) > $@.new; \
	status=$$?; cat $@.new; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else rm $@.new; exit 1; fi

# The check must fail on a placement that breaks the targets
test_check_floorplan:
	@mkdir -p $(LOGS)
	python3 scripts/check_floorplan.py --settings tests/cases/check_floorplan_bad/settings.tcl \
	  --def tests/cases/check_floorplan_bad/placed.def \
	  --floorplan-def tests/cases/check_floorplan_bad/placed.def \
	  > $(LOGS)/test_check_floorplan.log 2>&1; \
	status=$$?; cat $(LOGS)/test_check_floorplan.log; \
	if [ $$status -ne 1 ]; then echo "the floorplan check passed a bad placement"; exit 1; fi
ifneq ($(VARIANT),)
	python3 scripts/check_floorplan.py $(FLOORPLAN_ARGS) --def build/place/3_2_scan_stitch.def \
	  --floorplan-def build/floorplan/2_2_macros.def > $(LOGS)/test_check_floorplan_outline.log 2>&1; \
	status=$$?; grep -E '^FAIL (aspect|notch|utilization)' $(LOGS)/test_check_floorplan_outline.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL notch:' $(LOGS)/test_check_floorplan_outline.log; then \
	  echo "the floorplan check passed the release's placement as the derivative's"; exit 1; fi
endif

equivalence: $(EQ_DIR)/passed

test_equivalence: $(EQ_DIR)/passed
	$(equivalence_bad_input)

# Early sign-off on the stitched placement
early: $(SCAN_STITCH)
	signoff run signoff/$(DESIGN)$(if $(VARIANT),_$(VARIANT),_1200).toml --early $(SCAN_STITCH:.odb=.def)

# ------------------------------------------------------------------------------
# Power, clock gating, scan and reset on the netlist
# ------------------------------------------------------------------------------

include tools/power.mk

.PHONY: power clock_gating hold_buffers scan_sim reset_sim test_power test_clock_gating test_hold_buffers test_scan_sim test_reset_sim

# The final netlist and database once they exist, else the placed ones; they
# are read here and never built
VERIFY_BUILD   ?= $(BUILD)/verify
FINAL_NETLIST  := $(FINAL_DEF:.def=.v)
VERIFY_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(BUILD)/place/3_3_detail_place.v)
VERIFY_DB      ?= $(if $(filter $(FINAL_NETLIST),$(VERIFY_NETLIST)),$(FINAL),$(VERIFY_NETLIST:.v=.odb))
SCAN_REPORT    ?= $(REPORTS)/scan_chains.txt

NETLIST_CELLS  := $(VERIFY_BUILD)/cells/cells_L.v $(VERIFY_BUILD)/cells/cells_SL.v
CELL_LEFS      := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64 fakeram_256x64 fakeram7_64x28,\
                    $(PLATFORM_DIR)/lef/$(macro).lef)
POWER_LOADS    := workload idle mask_alone
POWER_DIR      := $(VERIFY_BUILD)/power/$(GRADE)
POWER_SDC      := constraints/$(DESIGN)$(GRADE_TAG)_func.sdc
NETLIST_PERIOD := $(GRADE_PERIOD)

# The fast grade's loads come from cases of their own, generated at 9.6 GS/s
# with that grade's NCO_FREQ, so that their bit rates are those of the
# standard grade's loads
BENCH_CASE_DIR ?= $(if $(filter fast,$(GRADE)),tests/cases/fast/)
POWER_CASES    := $(or $(BENCH_CASE_DIR),tests/cases/)
SCAN_DIR       := $(VERIFY_BUILD)/scan
RESET_DIR      := $(VERIFY_BUILD)/reset

$(VERIFY_BUILD)/cells/cells_%.v: $(STDCELL_MODELS)
	$(call cell_models,$*)

# ------------------------------------------------------------------------------
# Power of the three loads
# ------------------------------------------------------------------------------

.PRECIOUS: $(POWER_DIR)/%.log $(POWER_DIR)/%.saif $(POWER_DIR)/%.pins.saif

# The whole run must pass; it gives the load window
$(POWER_DIR)/%.log: $(VERIFY_NETLIST) $(NETLIST_CELLS) $(MACRO_MODELS) $(BENCH_SOURCES) $(POWER_CASES)%.hex
	@mkdir -p $(@D)
	$(call netlist_bench,$*,$(VERIFY_NETLIST),$@.new); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $@.new | tail -1); \
	if [ "$$verdict" != "BENCH PASS" ]; then tail -20 $@.new; echo "FAIL power: the $* run fails on the netlist"; exit 1; fi
	mv $@.new $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.log
	begin=$$(awk '$$1 == "FIGURE" && $$2 == "load_begin_ns" { printf "%d", $$3 * 1000 }' $<); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "load_end_ns" { printf "%d", $$3 * 1000 }' $<); \
	if [ -z "$$begin" ] || [ -z "$$end" ]; then echo "FAIL power: no load window in $<"; exit 1; fi; \
	rm -f $@; \
	$(call load_activity,$*,$(VERIFY_NETLIST),$(@:.saif=.activity.log),$@,$$begin,$$end); \
	if [ ! -s $@ ]; then tail -20 $(@:.saif=.activity.log); echo "FAIL power: no activity from the $* run"; exit 1; fi

$(POWER_DIR)/%.pins.saif: $(POWER_DIR)/%.saif scripts/activity_pins.py scripts/netlist.py
	python3 scripts/activity_pins.py --netlist $(VERIFY_NETLIST) $(addprefix --lef ,$(CELL_LEFS)) \
	  --activity $< --scope $(BENCH_TOP)/dut --output $@

$(POWER_DIR)/%.instances.json: $(POWER_DIR)/%.pins.saif flow/power.tcl
	$(call power_analysis,$(VERIFY_DB),$<,$(POWER_DIR)/$*)

power: $(foreach load,$(POWER_LOADS),$(POWER_DIR)/$(load).instances.json) scripts/power_report.py
	python3 scripts/power_report.py --netlist $(VERIFY_NETLIST) $(addprefix --lef ,$(CELL_LEFS)) \
	  --folder $(POWER_DIR) --output $(POWER_DIR)/power.txt --grade $(GRADE) $(if $(VARIANT),--derivative $(VARIANT))

# Without its activity file the power run must fail
test_power:
	@mkdir -p $(POWER_DIR)/missing
	@rm -f $(POWER_DIR)/missing/none.saif
	@if python3 scripts/activity_pins.py --netlist $(VERIFY_NETLIST) $(addprefix --lef ,$(CELL_LEFS)) \
	  --activity $(POWER_DIR)/missing/none.saif --scope $(BENCH_TOP)/dut --output $(POWER_DIR)/missing/none.pins.saif; then \
	  echo "the activity step passed without an activity file"; exit 1; fi
	@if $(call power_analysis,$(VERIFY_DB),$(POWER_DIR)/missing/none.saif,$(POWER_DIR)/missing/none); then \
	  echo "the power run passed without an activity file"; exit 1; fi
	@echo "PASS test_power: both steps fail without an activity file"

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------

clock_gating: $(VERIFY_NETLIST) scripts/clock_gating.py
	python3 scripts/clock_gating.py --netlist $(VERIFY_NETLIST) $(addprefix --lef ,$(CELL_LEFS))

test_clock_gating:
	@if python3 scripts/clock_gating.py --netlist tests/cases/clock_gating_bad/netlist.v $(addprefix --lef ,$(CELL_LEFS)); then \
	  echo "the clock gating check passed a netlist with too few gated flops"; exit 1; fi
	@echo "PASS test_clock_gating: the check fails on too few gated flops"

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# Most hold-buffer cells allowed in the final layout
HOLD_BUFFER_LIMIT := 1500

hold_buffers: $(VERIFY_NETLIST) scripts/hold_buffers.py
	python3 scripts/hold_buffers.py --netlist $(VERIFY_NETLIST) $(addprefix --lef ,$(CELL_LEFS)) \
	  --limit $(HOLD_BUFFER_LIMIT)

# Five hold buffers against a limit of four must end in the check's own FAIL line
test_hold_buffers:
	@mkdir -p $(LOGS)
	@python3 scripts/hold_buffers.py --netlist tests/cases/hold_buffers_bad/netlist.v $(addprefix --lef ,$(CELL_LEFS)) \
	  --limit 4 > $(LOGS)/test_hold_buffers.log; \
	status=$$?; cat $(LOGS)/test_hold_buffers.log; \
	if [ $$status -eq 0 ]; then echo "the hold buffer check passed five hold buffers"; exit 1; fi; \
	if ! grep -q '^FAIL hold_buffers: 5 hold-buffer cells' $(LOGS)/test_hold_buffers.log; then \
	  echo "the hold buffer check stopped before its count"; exit 1; fi
	@echo "PASS test_hold_buffers: the check fails above its limit"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Chain lengths of the stitching, one a line in chain order
$(SCAN_DIR)/chains.hex: $(SCAN_REPORT)
	@mkdir -p $(@D)
	awk 'NR > 1 { flops[$$1] = $$3 } END { for (chain = 0; chain < 32; chain++) printf "%x\n", flops[chain] }' $< > $@

scan_sim: $(VERIFY_NETLIST) $(SCAN_DIR)/chains.hex $(NETLIST_CELLS) tests/scan/scan_tb.sv
	$(call scan_shift,$(VERIFY_NETLIST),$(SCAN_DIR)/chains.hex,$(SCAN_DIR)/scan_sim.log); \
	grep -E '^(PASS|FAIL) ' $(SCAN_DIR)/scan_sim.log; grep -q '^PASS scan_sim' $(SCAN_DIR)/scan_sim.log

# A copy of the netlist whose last flop of chain 1 takes a constant for its scan input
test_scan_sim: $(VERIFY_NETLIST) $(SCAN_DIR)/chains.hex $(NETLIST_CELLS) tests/scan/scan_tb.sv
	last=$$(awk '$$1 == 1 { print $$NF }' $(SCAN_REPORT) | sed 's/\\\([][]\)/\1/g'); \
	name="\\$$last " awk 'index($$0, ENVIRON["name"]) { inside = 1 } \
	  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0 } { print }' $(VERIFY_NETLIST) > $(SCAN_DIR)/broken.v
	@if cmp -s $(VERIFY_NETLIST) $(SCAN_DIR)/broken.v; then echo "no scan connection was cut"; exit 1; fi
	@$(call scan_shift,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/chains.hex,$(SCAN_DIR)/broken.log); \
	grep -E '^(PASS|FAIL) ' $(SCAN_DIR)/broken.log; \
	if grep -q '^PASS scan_sim' $(SCAN_DIR)/broken.log; then echo "the scan simulation passed a broken chain"; exit 1; fi
	@echo "PASS test_scan_sim: the simulation fails on a cut chain"

# ------------------------------------------------------------------------------
# Reset in four states
# ------------------------------------------------------------------------------

reset_sim: $(VERIFY_NETLIST) $(RTL) $(NETLIST_CELLS) tests/reset/reset_tb.sv
	@mkdir -p $(RESET_DIR)
	$(call reset_run,$(RTL),$(RESET_DIR)/rtl.log); grep -E '^(PASS|FAIL) ' $(RESET_DIR)/rtl.log
	$(call reset_run,$(VERIFY_NETLIST),$(RESET_DIR)/netlist.log); grep -E '^(PASS|FAIL) ' $(RESET_DIR)/netlist.log
	grep -q '^PASS reset_sim' $(RESET_DIR)/rtl.log && grep -q '^PASS reset_sim' $(RESET_DIR)/netlist.log

# A copy of the RTL whose trigger output register has lost its reset
test_reset_sim: $(RTL) $(NETLIST_CELLS) tests/reset/reset_tb.sv
	@mkdir -p $(RESET_DIR)/broken
	sed "/^ *trg_out *<= *1'b0;/d" rtl/trigger_unit.sv > $(RESET_DIR)/broken/trigger_unit.sv
	@if cmp -s rtl/trigger_unit.sv $(RESET_DIR)/broken/trigger_unit.sv; then echo "no reset was removed"; exit 1; fi
	@$(call reset_run,$(filter-out rtl/trigger_unit.sv,$(RTL)) $(RESET_DIR)/broken/trigger_unit.sv,$(RESET_DIR)/broken.log); \
	grep -E '^(PASS|FAIL) ' $(RESET_DIR)/broken.log; \
	if grep -q '^PASS reset_sim' $(RESET_DIR)/broken.log; then echo "the reset simulation passed a missing reset"; exit 1; fi
	@echo "PASS test_reset_sim: the simulation fails on a missing reset"

# ------------------------------------------------------------------------------
# Trial top
# ------------------------------------------------------------------------------

.PHONY: trial_top test_trial_top trial_top_timing test_trial_top_timing

# Registers in the notch drive the engine's sample pins, and a register at
# the left edge takes trg_out, all on a small clock tree from the top's clk
# port. The thread count is fixed so that the route repeats.
TRIAL         := $(BUILD)/trial_top
TRIAL_BAD     := $(BUILD)/trial_top_bad
TRIAL_THREADS := 4
TRIAL_INPUTS  := scripts/trial_top.py flow/trial_top.tcl flow/settings.tcl

trial_top: $(HANDOFF)/$(DESIGN).lef $(TRIAL_INPUTS)
	@mkdir -p $(TRIAL)
	python3 scripts/trial_top.py --engine-lef $< --netlist $(TRIAL)/trial_top.v
	$(call timed,trial_top,THREADS=$(TRIAL_THREADS) FLOW_ENGINE_LEF=$< \
	  FLOW_NETLIST=$(TRIAL)/trial_top.v FLOW_OUT=$(TRIAL) $(LAYOUT) flow/trial_top.tcl)
	@tail -1 $(TRIAL)/summary.txt

# The same trial on a copy of the abstract with obstructions over the whole
# bounding box, notch included, must end in the trial's own FAIL line
test_trial_top: $(HANDOFF)/$(DESIGN).lef $(TRIAL_INPUTS)
	@mkdir -p $(TRIAL_BAD) $(LOGS)
	awk '$$1 == "SIZE" { size = $$2 " " $$4 } { print } \
	  $$1 == "OBS" { for (layer = 1; layer <= 7; layer++) printf "    LAYER M%d ;\n      RECT 0 0 %s ;\n", layer, size }' \
	  $< > $(TRIAL_BAD)/$(DESIGN).lef
	python3 scripts/trial_top.py --engine-lef $(TRIAL_BAD)/$(DESIGN).lef --netlist $(TRIAL_BAD)/trial_top.v
	@THREADS=$(TRIAL_THREADS) FLOW_ENGINE_LEF=$(TRIAL_BAD)/$(DESIGN).lef \
	  FLOW_NETLIST=$(TRIAL_BAD)/trial_top.v FLOW_OUT=$(TRIAL_BAD) $(LAYOUT) flow/trial_top.tcl \
	  > $(LOGS)/test_trial_top.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) trial_top' $(LOGS)/test_trial_top.log; \
	if [ $$status -eq 0 ]; then echo "the trial top passed an obstructed notch"; exit 1; fi; \
	if ! grep -q '^FAIL trial_top' $(LOGS)/test_trial_top.log; then \
	  tail -20 $(LOGS)/test_trial_top.log; echo "the trial top stopped before its check"; exit 1; fi
	@echo "PASS test_trial_top: the trial fails on an obstructed notch"

# ------------------------------------------------------------------------------
# Timing across the boundary at the trial top
# ------------------------------------------------------------------------------

# One timing session from the corner, the result folder and the engine,
# which is the hand-off netlist with that corner's parasitics or the
# corner's timing view
TRIAL_GRADE   := $(TRIAL)/$(GRADE)
TRIAL_SDC     := flow/trial_top$(GRADE_TAG)_func.sdc
TRIAL_TIMING  := flow/trial_top_timing.tcl flow/corner_libraries.tcl $(TRIAL_SDC) scripts/trial_top_timing.py
TRIAL_VIEWS   := $(HANDOFF)/$(DESIGN).v $(foreach corner,slow fast,$(HANDOFF)/$(DESIGN)_$(corner).lib \
                   $(HANDOFF)/$(DESIGN)_$(corner).spef)

trial_timing = THREADS=$(TRIAL_THREADS) FLOW_CORNER=$(1) FLOW_OUT=$(2) FLOW_ENGINE=$(3) \
  FLOW_ENGINE_SPEF=$(HANDOFF)/$(DESIGN)_$(1).spef FLOW_NETLIST=$(TRIAL)/trial_top_routed.v \
  FLOW_SPEF=$(TRIAL)/trial_top.spef FLOW_SDC=$(TRIAL_SDC) $(LAYOUT) flow/trial_top_timing.tcl

# Worst setup and hold slack of each boundary group at SS and FF, flat and
# with the views in place of the netlist, at the grade's clock
trial_top_timing: trial_top $(TRIAL_TIMING) $(TRIAL_VIEWS)
	@mkdir -p $(TRIAL_GRADE)/flat $(TRIAL_GRADE)/view
	$(call timed,trial_top_flat_slow,$(call trial_timing,slow,$(TRIAL_GRADE)/flat,$(HANDOFF)/$(DESIGN).v))
	$(call timed,trial_top_view_slow,$(call trial_timing,slow,$(TRIAL_GRADE)/view,$(HANDOFF)/$(DESIGN)_slow.lib))
	$(call timed,trial_top_flat_fast,$(call trial_timing,fast,$(TRIAL_GRADE)/flat,$(HANDOFF)/$(DESIGN).v))
	$(call timed,trial_top_view_fast,$(call trial_timing,fast,$(TRIAL_GRADE)/view,$(HANDOFF)/$(DESIGN)_fast.lib))
	python3 scripts/trial_top_timing.py --flat $(TRIAL_GRADE)/flat --view $(TRIAL_GRADE)/view \
	  --output $(TRIAL_GRADE)/timing.txt

# The fast view in place of the slow one at SS must fail the comparison
test_trial_top_timing: trial_top $(TRIAL_TIMING) $(TRIAL_VIEWS)
	@mkdir -p $(TRIAL_BAD)/flat $(TRIAL_BAD)/view
	$(call timed,test_trial_top_flat,$(call trial_timing,slow,$(TRIAL_BAD)/flat,$(HANDOFF)/$(DESIGN).v))
	$(call timed,test_trial_top_view,$(call trial_timing,slow,$(TRIAL_BAD)/view,$(HANDOFF)/$(DESIGN)_fast.lib))
	@python3 scripts/trial_top_timing.py --flat $(TRIAL_BAD)/flat --view $(TRIAL_BAD)/view --corners slow \
	  > $(LOGS)/test_trial_top_timing.log 2>&1; \
	status=$$?; cat $(LOGS)/test_trial_top_timing.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL trial_top_timing' $(LOGS)/test_trial_top_timing.log; then \
	  echo "the boundary timing passed a view of the wrong corner"; exit 1; fi
	@echo "PASS test_trial_top_timing: the comparison fails on the fast view at SS"

# ------------------------------------------------------------------------------
# Every engine endpoint in flat timing at the trial top
# ------------------------------------------------------------------------------

.PHONY: flat_timing test_flat_timing

# Each session times one view (flat at the trial top, or the block alone
# on the same netlist and parasitics) in one mode at one corner
FLAT          := $(BUILD)/flat_timing/$(GRADE)
FLAT_BAD      := $(BUILD)/flat_timing_bad
FLAT_INPUTS   := flow/flat_timing.tcl flow/corner_libraries.tcl flow/endpoint_class.tcl \
                 flow/trial_top$(GRADE_TAG)_func.sdc flow/trial_top$(GRADE_TAG)_shift.sdc \
                 scripts/flat_timing.py $(TIMING_HOOK)
FLAT_SESSIONS := $(foreach view,flat alone,$(foreach mode,func shift,$(foreach corner,slow fast,$(view)_$(mode)_$(corner))))

# View, mode, corner, constraints and result folder of one session
flat_session = THREADS=2 FLOW_TIMING_HOOK=$(TIMING_HOOK) FLOW_VIEW=$(1) FLOW_MODE=$(2) FLOW_CORNER=$(3) FLOW_SDC=$(4) FLOW_OUT=$(5) \
  FLOW_ENGINE=$(HANDOFF)/$(DESIGN).v FLOW_ENGINE_SPEF=$(HANDOFF)/$(DESIGN)_$(3).spef \
  FLOW_NETLIST=$(TRIAL)/trial_top_routed.v FLOW_SPEF=$(TRIAL)/trial_top.spef $(LAYOUT) flow/flat_timing.tcl

flat_timing: trial_top $(FLAT_INPUTS) $(TRIAL_VIEWS)
	@mkdir -p $(FLAT)/flat $(FLAT)/alone
	$(MAKE) -j$(THREADS) $(addprefix flat_session_,$(FLAT_SESSIONS))
	python3 scripts/flat_timing.py --flat $(FLAT)/flat --alone $(FLAT)/alone --output $(FLAT)/summary.txt

flat_session_%: view   = $(word 1,$(subst _, ,$*))
flat_session_%: mode   = $(word 2,$(subst _, ,$*))
flat_session_%: corner = $(word 3,$(subst _, ,$*))
flat_session_%: sdc    = $(if $(filter flat,$(view)),flow/trial_top$(GRADE_TAG)_$(mode).sdc,constraints/$(DESIGN)$(GRADE_TAG)_$(mode).sdc)
flat_session_%:
	$(call timed,flat_timing_$*,$(call flat_session,$(view),$(mode),$(corner),$(sdc),$(FLAT)/$(view)))

# A copy of the trial top's constraints with 30 ps of hold uncertainty in
# place of 8 must fail at FF and name an engine endpoint
test_flat_timing: trial_top $(FLAT_INPUTS) $(TRIAL_VIEWS)
	@mkdir -p $(FLAT_BAD)/flat $(FLAT_BAD)/alone $(LOGS)
	sed 's/-hold   8 /-hold  30 /' flow/trial_top_func.sdc > $(FLAT_BAD)/trial_top_func.sdc
	@if cmp -s flow/trial_top_func.sdc $(FLAT_BAD)/trial_top_func.sdc; then echo "the uncertainty was not raised"; exit 1; fi
	$(call timed,test_flat_timing_flat,$(call flat_session,flat,func,fast,$(FLAT_BAD)/trial_top_func.sdc,$(FLAT_BAD)/flat))
	$(call timed,test_flat_timing_alone,$(call flat_session,alone,func,fast,constraints/$(DESIGN)_func.sdc,$(FLAT_BAD)/alone))
	@python3 scripts/flat_timing.py --flat $(FLAT_BAD)/flat --alone $(FLAT_BAD)/alone --sessions func_fast \
	  > $(LOGS)/test_flat_timing.log 2>&1; \
	status=$$?; tail -3 $(LOGS)/test_flat_timing.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL flat_timing: [1-9].*first: func fast hold ' $(LOGS)/test_flat_timing.log; then \
	  echo "the flat check passed a hold uncertainty of 30 ps"; exit 1; fi
	@echo "PASS test_flat_timing: the check fails on a raised hold uncertainty and names the endpoint"

# ------------------------------------------------------------------------------
# Functional change on the routed layout
# ------------------------------------------------------------------------------

.PHONY: change change_sources change_final change_handoff change_checks

# A change named CHANGE comes as eco/CHANGE.patch on the sources and
# eco/CHANGE.registers, the release registers whose next state it changes.
# The patch is applied to a copy, whose cases are generated anew from the
# patched model, so that the release stays buildable as it is. Its sign-off
# configuration is signoff/$(DESIGN)_CHANGE.toml.
CHANGE        ?=
ECO_PATCH     := eco/$(CHANGE).patch
ECO_REGISTERS := eco/$(CHANGE).registers
ECO_BUILD     := $(BUILD)/change
ECO_SOURCE    := $(ECO_BUILD)/src
ECO_SYNTH     := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_CHANGES   := $(ECO_BUILD)/layout/changes.tcl
ECO_ROUTE     := $(ECO_BUILD)/route/5_3_eco.odb
ECO_FINAL     := $(ECO_BUILD)/final/6_1_final.odb
ECO_NEW_RTL   := $(if $(CHANGE),$(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' $(ECO_PATCH)))
ECO_RTL       := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(sort $(RELEASE_RTL) $(ECO_NEW_RTL)))
ECO_COPIED    := rtl tb model tests design.json

INPUTS_eco_source  := $(ECO_PATCH) $(RELEASE_RTL) $(sort $(wildcard tb/*.sv tb/macros/*.v model/*.py tests/*.py tests/*/*.sv)) \
                      design.json scripts/eco_design.py
INPUTS_eco_synth   := $(ECO_SOURCE)/patched $(SDC_FUNC) tools/synth.tcl
INPUTS_eco_changes := $(SYNTH) $(ECO_SYNTH) $(FINAL) $(ECO_REGISTERS) scripts/eco_patch.py scripts/netlist.py
INPUTS_eco_route   := $(FINAL) $(ECO_CHANGES) $(REPORTS)/scan_chains.txt $(SDC_FUNC) $(SETTINGS) \
                      flow/functional_eco.tcl flow/release_cells.tcl flow/clock_nets.tcl flow/misses.tcl flow/pin_strips.tcl \
                      flow/eco_reports.tcl flow/stage_reports.tcl

change_sources: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/patched: $(BUILD)/hash/eco_source.sha256
	@if [ -z "$(CHANGE)" ] || [ ! -f $(ECO_PATCH) ]; then echo "name a change in eco/: make change CHANGE=name"; exit 1; fi
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO_SOURCE) && python3 tests/gen_cases.py > /dev/null
	python3 scripts/eco_design.py --design $(ECO_SOURCE)/design.json --source $(ECO_SOURCE) \
	  --output $(ECO_BUILD)/design.json
	cd $(ECO_SOURCE) && sha256sum $(patsubst $(ECO_SOURCE)/%,%,$(ECO_RTL)) > patched

$(ECO_RTL): $(ECO_SOURCE)/patched ;

$(ECO_SYNTH): $(BUILD)/hash/eco_synth.sha256
	$(call synthesize,$(ECO_BUILD)/synth,$(ECO_RTL),eco_synth)

# Cells and connections that the new netlist needs in the routed layout: the
# new registers and the release registers whose next state the patch changes,
# which the patch's register list names, each with its fan-in cone
$(ECO_CHANGES): $(BUILD)/hash/eco_changes.sha256
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(SYNTH) --new $(ECO_SYNTH) --layout $(FINAL_DEF:.def=.v) \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --changed ,$(file < $(ECO_REGISTERS))) \
	  --output $@ | tee $(@D)/changes.txt

# The change on the routed layout, with its repair and routing
$(ECO_ROUTE): $(BUILD)/hash/eco_route.sha256
	@mkdir -p $(@D) $(ECO_BUILD)/reports
	$(call timed,eco_functional,FLOW_IN=$(FINAL) FLOW_OUT=$@ FLOW_SDC=$(SDC_FUNC) \
	  FLOW_REPORTS=$(ECO_BUILD)/reports FLOW_PATCH=$(ECO_CHANGES) FLOW_SCAN_REPORT=$(REPORTS)/scan_chains.txt \
	  $(LAYOUT) flow/functional_eco.tcl)
	$(call timed,eco_reports,FLOW_IN=$@ FLOW_OUT=$@ FLOW_SDC=$(SDC_FUNC) FLOW_REPORTS=$(ECO_BUILD)/reports \
	  $(LAYOUT) flow/eco_reports.tcl)

# Fill, GDS, picture and hand-off views come from the release stages run on
# the changed layout. The floorplan check compares it with the release
# floorplan, which the change keeps.
ECO_MAKE := $(MAKE) BUILD=$(ECO_BUILD) -o $(ECO_ROUTE) -o $(ECO_BUILD)/floorplan/2_2_macros.odb

change_final: $(ECO_ROUTE) $(MACROS)
	@mkdir -p $(ECO_BUILD)/floorplan
	cp $(MACROS) $(MACROS:.odb=.def) $(ECO_BUILD)/floorplan/
	$(ECO_MAKE) final gds layout_picture

change_handoff: change_final
	$(ECO_MAKE) handoff

change: change_handoff

# The own checks of the changed layout, with the patched RTL and bench
change_checks: change_handoff
	@status=0; \
	python3 scripts/compare_lef.py --reference $(HANDOFF)/$(DESIGN).lef \
	  --changed $(ECO_BUILD)/handoff/$(DESIGN).lef || status=1; \
	$(ECO_MAKE) -k check_handoff check_handoff_sdc trial_top_timing clock_gating scan_sim reset_sim power GRADE=standard \
	  RTL="$(ECO_RTL)" BENCH_SOURCES="$(addprefix $(ECO_SOURCE)/,$(BENCH_SOURCES))" \
	  BENCH_CASE_DIR=$(ECO_SOURCE)/tests/cases/ || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# README picture
# ------------------------------------------------------------------------------

# The layout picture, reduced in size and colours
README_IMAGE := doc/images/$(DESIGN)_1_6.png

readme_picture: $(LAYOUT_IMAGE)
	convert $< -resize 640x440 -colors 256 PNG8:$(README_IMAGE)

# The derivative's placed and routed pictures for its run records, reduced
# in the same way
DERIVATIVE_IMAGES := runs/images/$(DERIVATIVE)_placed.png runs/images/$(DERIVATIVE)_routed.png

derivative_pictures:
	$(MAKE) VARIANT=$(DERIVATIVE) picture layout_picture
	@mkdir -p runs/images
	convert build/$(DERIVATIVE)/place/$(DESIGN)_placed.png -resize 640x440 -colors 256 PNG8:runs/images/$(DERIVATIVE)_placed.png
	convert build/$(DERIVATIVE)/$(DESIGN).png -resize 640x440 -colors 256 PNG8:runs/images/$(DERIVATIVE)_routed.png

# ------------------------------------------------------------------------------
# Earlier releases
# ------------------------------------------------------------------------------

.PHONY: release

# make release RELEASE=1.2 checks out the release commit in a work tree under
# the build folder and runs its own make there, the sign-off by default
RELEASE_COMMIT_1.0 := 15a5a2cdcff7fbda602d3feccfe87049309d9fad
RELEASE_COMMIT_1.1 := 82d20b30aa9703dc1304f8807760acb4ef36c108
RELEASE_COMMIT_1.2 := 5a32ef78c497744e00fea799807e86c38db6eb8c
RELEASE_COMMIT_1.3 := bb06a553b83150b14a5c5f79102b9451a4963b71
RELEASE_COMMIT_1.4 := 32df4a4789aae1ee54ea4934730103e0c285bf51
RELEASE_COMMIT_1.5 := 8c48b6b0f5c04a28348712914434d7e7f0ab241e
RELEASE_COMMIT_1.6 := 4ff353cc3b9228485121b94ea24a0f60c63a61e5
RELEASE_COMMIT_1.7 := 01262538e5a1679c89745ca296f3a28a34392879
RELEASE            ?=
RELEASE_GOALS      ?= signoff
RELEASE_TREE       := $(BUILD)/releases/$(RELEASE)

release:
	@if [ -z "$(RELEASE_COMMIT_$(RELEASE))" ]; then echo "name a release: make release RELEASE=1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 1.6 or 1.7"; exit 1; fi
	rm -rf $(RELEASE_TREE)
	git worktree prune
	git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT_$(RELEASE))
	$(MAKE) -C $(RELEASE_TREE) $(RELEASE_GOALS)

$(BUILD)/releases/%/build/handoff/$(DESIGN).lef:
	$(MAKE) release RELEASE=$* RELEASE_GOALS="all handoff"

# ------------------------------------------------------------------------------
# Pins and outline against release 1.5
# ------------------------------------------------------------------------------

.PHONY: compare_lef test_compare_lef release_pins

# Release 1.5's abstract without its obstructions, as make release_pins
# writes it from that release's own build. The derivative's pins keep
# release 1.6's edges and their order along each edge.
RELEASE_PINS := tests/cases/release_1_5_pins.lef
ORDER_PINS   := tests/cases/release_1_6_pins.lef

ifeq ($(VARIANT),)
compare_lef: $(HANDOFF)/$(DESIGN).lef $(RELEASE_PINS) scripts/compare_lef.py
	python3 scripts/compare_lef.py --reference $(RELEASE_PINS) --changed $<
else
compare_lef: $(HANDOFF)/$(DESIGN).lef $(ORDER_PINS) scripts/compare_lef.py
	python3 scripts/compare_lef.py --reference $(ORDER_PINS) --changed $< --order
endif

# The pins of release 1.5 stand at its places
flow/released_pins.tcl: $(RELEASE_PINS) scripts/pin_table.py
	python3 scripts/pin_table.py --lef $< --ports 'apb_*' rst_n 'trg_*' --output $@

# make release_pins PINS_RELEASE=1.6 writes the pins of another release
PINS_RELEASE ?= 1.5

release_pins: $(BUILD)/releases/$(PINS_RELEASE)/build/handoff/$(DESIGN).lef
	{ echo "# Pins and outline of the release $(PINS_RELEASE) abstract, written by make release_pins"; \
	  awk '$$1 == "OBS" { inside = 1 } inside && $$1 == "LAYER" { layer = $$2 } \
	    !inside || layer == "OVERLAP" || $$1 == "OBS" || $$1 == "END" { print }' $<; } \
	  > tests/cases/release_$(subst .,_,$(PINS_RELEASE))_pins.lef

# The comparison must fail on a copy of an abstract with one pin moved
COMPARE_LEF_CASE := tests/cases/check_handoff_bad/$(DESIGN).lef

test_compare_lef: $(COMPARE_LEF_CASE) $(ORDER_PINS) scripts/compare_lef.py
	@mkdir -p $(LOGS)
	sed -E '0,/^( *RECT +)([0-9.]+)/s//\11\2/' $< > $(LOGS)/moved_pin.lef
	@if cmp -s $< $(LOGS)/moved_pin.lef; then echo "no pin was moved"; exit 1; fi
	@if python3 scripts/compare_lef.py --reference $< --changed $(LOGS)/moved_pin.lef; then \
	  echo "the comparison passed a moved pin"; exit 1; fi
	sed 's/smp_data\[0\]/@/g; s/smp_data\[1\]/smp_data[0]/g; s/@/smp_data[1]/g' $(ORDER_PINS) > $(LOGS)/swapped_pins.lef
	@if python3 scripts/compare_lef.py --reference $(ORDER_PINS) --changed $(LOGS)/swapped_pins.lef --order; then \
	  echo "the order comparison passed two swapped pins"; exit 1; fi
	@echo "PASS test_compare_lef: the comparison fails on a moved pin, and the order comparison on two swapped pins"
