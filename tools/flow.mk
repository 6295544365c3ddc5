# ------------------------------------------------------------------------------
# flow.mk
# Commands of gatesyn, laypnr and eqcheck for the build
# ------------------------------------------------------------------------------

SYNTHESIS    := gatesyn
LAYOUT       := laypnr -exit
TIMING_HOOK  := tools/timing_hook.tcl
EQUIVALENCE  := eqcheck
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Each run's wall time goes to the log folder
define timed
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	( $(2) ) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Result folder, RTL files and log name
define synthesize
	rm -rf $(1)
	@mkdir -p $(1)/reports
	$(call timed,$(3),$(SYNTHESIS) tools/synth.tcl $(1) $(SDC_FUNC) $(2))
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Stage script, input, constraints; the log is named after the stage and mode
define layout
	@mkdir -p $(dir $@)
	$(call timed,$(1)_$(lastword $(subst _, ,$(basename $(notdir $(3))))),\
	  FLOW_IN=$(2) FLOW_OUT=$@ FLOW_SDC=$(3) FLOW_REPORTS=$(REPORTS) $(LAYOUT) flow/$(1).tcl)
endef

# A constraint that names nothing leaves one of these warnings in the log
define unmatched_constraints
	@if grep -E 'STA-(0349|0350|0351|0352|0366|0367|0471)' $(LOGS)/checks_func.log $(LOGS)/checks_shift.log; then \
	  echo "constraints name objects that the design lacks"; exit 1; fi
endef

# Picture of the placement, drawn by OpenROAD from the DEF
define draw
	$(call timed,picture,QT_QPA_PLATFORM=offscreen FLOW_DEF=$(DETAIL_PLACE:.odb=.def) FLOW_IMAGE=$@ \
	  openroad -exit -no_init flow/picture.tcl)
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The stitched netlist against the RTL, with the scan enable held low; the job
# runs in the real folder with its inputs one folder below.
EQ_DIR       := $(BUILD)/equivalence
EQ_JOB       := tools/equivalence.yaml
EQ_LIBS      := $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
EQ_MACROS    := $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64 fakeram_256x64 fakeram7_64x28,\
                  $(LIB_DIR)/$(macro).lib)

$(EQ_DIR)/passed: $(BUILD)/hash/equivalence.sha256
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call timed,equivalence_reference,$(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS) $(EQ_MACROS)) \
	  -o $(EQ_DIR)/in/reference.v --findings $(EQ_DIR)/in/findings.txt $(RTL))
	cp $(SCAN_STITCH:.odb=.v) $(EQ_DIR)/in/netlist.v
	cp -r $(dir $(SYNTH))hints $(EQ_DIR)/in/hints
	cp $(EQ_LIBS) $(EQ_MACROS) $(EQ_DIR)/in/
	sed -e 's|@DESIGN@|$(DESIGN)|g' \
	    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(addprefix in/,$(notdir $(EQ_LIBS) $(EQ_MACROS))))|' \
	    -e 's|@THREADS@|$(THREADS)|' $(EQ_JOB) > $(EQ_DIR)/job.yaml
	$(call timed,equivalence,cd "$$(realpath $(EQ_DIR))" && $(EQUIVALENCE) --config job.yaml)
	touch $@

empty :=
space := $(empty) $(empty)
comma := ,

# The proof must fail on a netlist with one AND gate turned into an OR gate:
# any verdict but EQUIVALENT (exit 0) is a failure of the check, and this
# run takes about a quarter of an hour before it gives up.
EQ_BAD_DIR   := $(BUILD)/equivalence_bad

define equivalence_bad_input
	rm -rf $(EQ_BAD_DIR) && mkdir -p $(EQ_BAD_DIR)
	cp -r $(EQ_DIR)/in $(EQ_DIR)/job.yaml $(EQ_BAD_DIR)/
	sed -i '0,/^ *AND2x2_ASAP7_75t_L /s//  OR2x2_ASAP7_75t_L /' $(EQ_BAD_DIR)/in/netlist.v
	! cmp -s $(EQ_DIR)/in/netlist.v $(EQ_BAD_DIR)/in/netlist.v
	@mkdir -p $(LOGS)
	log=$$(realpath $(LOGS))/test_equivalence.log; \
	cd "$$(realpath $(EQ_BAD_DIR))" && $(EQUIVALENCE) --config job.yaml > $$log 2>&1; \
	status=$$?; grep "Verdict" $$log | tail -1; \
	if [ $$status -eq 0 ]; then echo "the proof passed the changed netlist"; exit 1; fi
endef
