# ----------------------------------------------------------------------------
# power.mk
# Netlist runs in Poppy and power in laypnr
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

STDCELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# The kit models only the RVT cells; the LVT and SLVT ones have the same
# function. Every file repeats the primitives, which are kept once.
define cell_models
	@mkdir -p $(@D)
	awk -v flavour=$(1) ' \
	  /^primitive / { name = $$2; sub(/ *\(.*/, "", name); skip = (flavour != "L" || (name in seen)); seen[name] = 1 } \
	  !skip { line = $$0; if (line ~ /^module /) sub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour, line); print line } \
	  /^endprimitive/ { skip = 0 }' $(STDCELL_MODELS) > $@
endef

# ----------------------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------------------

SIMULATE := poppy sim --timescale 1ns/1ps

# A bench run on the netlist: run name, netlist, log, further options. The
# registers start at random values, as in sign-off's netlist runs, because the
# bench ends the core reset before the APB reset has acted, and a four-state
# netlist keeps the unknown request that the core samples then.
define netlist_bench
	$(SIMULATE) -nospecify -initreg random:1 --top $(BENCH_TOP) $(2) $(MACRO_MODELS) $(NETLIST_CELLS) \
	  $(if $(BENCH_CASE_DIR),-DCASE_DIR=\"$(BENCH_CASE_DIR)\") \
	  $(BENCH_SOURCES) +test=$(1) +period_ns=$(NETLIST_PERIOD) $(4) > $(3) 2>&1
endef

# Activity of the load window alone: the run starts writing at its beginning
# and is ended at its end
define load_activity
	$(call netlist_bench,$(1),$(2),$(3),--activity $(4) --activity-from $(5) -timeout $(6))
endef

# Scan shift on a netlist: netlist, chain lengths, log. The bench compares
# the chains with the netlist's flop count, in which spare flops, which no
# chain holds, are not counted.
define scan_shift
	$(SIMULATE) -nospecify --seed 1 --top scan_tb tests/scan/scan_tb.sv $(1) $(MACRO_MODELS) $(NETLIST_CELLS) \
	  +chains=$(2) +flops=$$(grep -E '^ *(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' $(1) | grep -vc ' spare_') > $(3) 2>&1
endef

# Four-state reset run: design sources, log
define reset_run
	$(SIMULATE) -nospecify --top reset_tb tests/reset/reset_tb.sv $(1) $(MACRO_MODELS) $(NETLIST_CELLS) > $(2) 2>&1
endef

# ----------------------------------------------------------------------------
# laypnr
# ----------------------------------------------------------------------------

# Power of one load: database, activity, output prefix
define power_analysis
	FLOW_IN=$(1) FLOW_SDC=$(POWER_SDC) POWER_ACTIVITY=$(2) POWER_OUT=$(3) \
	  $(LAYOUT) flow/power.tcl > $(3).power.log 2>&1 || (tail -5 $(3).power.log; exit 1)
endef
