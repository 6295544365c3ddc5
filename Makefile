# ------------------------------------------------------------------------------
# Makefile
# Build of the trigger engine from RTL to placement
# ------------------------------------------------------------------------------

DESIGN       := trigger_engine
BUILD        := build
LOGS         := $(BUILD)/logs
REPORTS      := $(BUILD)/reports
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export THREADS      ?= 8

# A fresh checkout has no build folder
$(shell mkdir -p $(BUILD))

RTL          := rtl/trigger_pkg.sv $(filter-out rtl/trigger_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC     := constraints/$(DESIGN)_func.sdc
SDC_SHIFT    := constraints/$(DESIGN)_shift.sdc
SETTINGS     := flow/settings.tcl flow/load.tcl

# ------------------------------------------------------------------------------
# Stage results
# ------------------------------------------------------------------------------

SYNTH        := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN    := $(BUILD)/floorplan/2_1_floorplan.odb
MACROS       := $(BUILD)/floorplan/2_2_macros.odb
PINS         := $(BUILD)/floorplan/2_3_pins.odb
SCAN_SWAP    := $(BUILD)/floorplan/2_4_scan_swap.odb
POWER_GRID   := $(BUILD)/floorplan/2_5_power_grid.odb
GLOBAL_PLACE := $(BUILD)/place/3_1_global_place.odb
SCAN_STITCH  := $(BUILD)/place/3_2_scan_stitch.odb
DETAIL_PLACE := $(BUILD)/place/3_3_detail_place.odb
PICTURE      := $(BUILD)/place/$(DESIGN)_placed.png

.DEFAULT_GOAL := all

include tools/flow.mk
include tools/sim.mk

.PHONY: all synth floorplan place ci check checks check_floorplan test_check_floorplan eqcheck early picture clean

all: place

synth:     $(SYNTH)
floorplan: $(POWER_GRID)
place:     $(DETAIL_PLACE) $(REPORTS)/3_3_detail_place.timing.txt $(REPORTS)/3_3_detail_place.floorplan.txt $(PICTURE)
picture:   $(PICTURE)

# CI: the flow through global placement and scan stitching, its checks, and
# the proof of its netlist against the RTL
ci: checks check_floorplan test_check_floorplan eqcheck

# Every check of the project in CI order, with a summary line
check:
	scripts/run_checks.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/hash \
	       $(BUILD)/logs $(BUILD)/reports $(BUILD)/eqcheck

# ------------------------------------------------------------------------------
# Content of the inputs
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates: the
# hashes are rewritten only when they differ.
.SECONDEXPANSION:
$(BUILD)/hash/%.sha256: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

INPUTS_synth        := $(RTL) $(SDC_FUNC) tools/synth.tcl
INPUTS_floorplan    := $(SYNTH) $(SDC_FUNC) $(SETTINGS) flow/floorplan.tcl
INPUTS_macros       := $(FLOORPLAN) $(SDC_FUNC) $(SETTINGS) flow/macros.tcl
INPUTS_pins         := $(MACROS) $(SDC_FUNC) $(SETTINGS) flow/pins.tcl
INPUTS_scan_swap    := $(PINS) $(SDC_FUNC) $(SETTINGS) flow/scan_swap.tcl
INPUTS_power_grid   := $(SCAN_SWAP) $(SDC_FUNC) $(SETTINGS) flow/power_grid.tcl
INPUTS_global_place := $(POWER_GRID) $(SDC_FUNC) $(SETTINGS) flow/global_place.tcl
INPUTS_scan_stitch  := $(GLOBAL_PLACE) $(SDC_FUNC) $(SETTINGS) flow/scan_stitch.tcl
INPUTS_detail_place := $(SCAN_STITCH) $(SDC_FUNC) $(SETTINGS) flow/detail_place.tcl
INPUTS_reports      := $(DETAIL_PLACE) $(SDC_FUNC) $(SETTINGS) flow/reports.tcl
INPUTS_checks       := $(SCAN_STITCH) $(SDC_FUNC) $(SDC_SHIFT) $(SETTINGS) flow/checks.tcl
INPUTS_picture      := $(DETAIL_PLACE) flow/picture.tcl
INPUTS_eqcheck      := $(SCAN_STITCH) $(SYNTH) $(RTL) tools/eqcheck.yaml

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(SYNTH): $(BUILD)/hash/synth.sha256
	$(synthesize)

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
# Checks
# ------------------------------------------------------------------------------

# Constraints, macros and supplies in both modes
checks: $(BUILD)/hash/checks.sha256
	$(call layout,checks,$(SCAN_STITCH),$(SDC_FUNC))
	$(call layout,checks,$(SCAN_STITCH),$(SDC_SHIFT))
	$(unmatched_constraints)

# Floorplan and scan targets on the stitched placement
check_floorplan: $(SCAN_STITCH) $(MACROS)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --def $(SCAN_STITCH:.odb=.def) --floorplan-def $(MACROS:.odb=.def)

# The same on the detailed placement
$(REPORTS)/3_3_detail_place.floorplan.txt: $(DETAIL_PLACE) $(MACROS) scripts/check_floorplan.py flow/settings.tcl
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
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

eqcheck: $(BUILD)/eqcheck/passed

# Early sign-off on the stitched placement
early: $(SCAN_STITCH)
	signoff run signoff/$(DESIGN).toml --early $(SCAN_STITCH:.odb=.def)
