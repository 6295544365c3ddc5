# ----------------------------------------------------------------------------
# sim.mk
# Testbench build and runs in Verilator and Poppy
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
BENCH_BUILD    ?= build/bench
BENCH_TOP      := trigger_engine_tb
BENCH_PERIOD   := 0.941

RTL_SOURCES    := rtl/trigger_pkg.sv $(filter-out rtl/trigger_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS   := $(sort $(wildcard tb/macros/*.v))
KIT_CELLS      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS    := $(KIT_CELLS) $(BENCH_BUILD)/icg_lvt.v
BENCH_SOURCES  := tb/apb_master.sv tb/record_monitor.sv tb/trigger_engine_tb.sv
BENCH_CASES    := $(sort $(wildcard tests/cases/*.hex tests/cases/fast/*.hex))

BENCH_TESTS    := workload idle mask_alone cdr_lock spectrum apb_reset core_reset \
                  reset_trigger mask_bounds record_burst registers trigger_irq

# Runs on the fast grade's cases, generated at 9.6 GS/s, at that grade's clock
FAST_PERIOD    := 0.833
FAST_TESTS     := cdr_lock spectrum mask_bounds

BENCH_RUNS     := $(foreach test,$(BENCH_TESTS),$(test):$(BENCH_PERIOD)) \
                  $(foreach test,$(FAST_TESTS),fast/$(test):$(FAST_PERIOD))

# Handshake bench, at the clock of each grade
HANDSHAKE_TOP   := handshake_tb
HANDSHAKE_FILES := tests/handshake/handshake_tb.sv
HANDSHAKE_TESTS := transfer_timing apb_reset_timing core_reset_abandon
HANDSHAKE_RUNS  := $(foreach period,$(BENCH_PERIOD) $(FAST_PERIOD), \
                     $(foreach test,$(HANDSHAKE_TESTS),$(test):$(period)))

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                   --timescale 1ns/1ps -O2

BENCH_BINARY     := $(BENCH_BUILD)/verilator/V$(BENCH_TOP)
HANDSHAKE_BINARY := $(BENCH_BUILD)/handshake/V$(HANDSHAKE_TOP)

# The kit models only the RVT clock gate; the LVT one has the same function
$(BENCH_BUILD)/icg_lvt.v: $(KIT_CELLS)
	@mkdir -p $(BENCH_BUILD)
	sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' $< | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > $@

$(BENCH_BINARY): $(RTL_SOURCES) $(MACRO_MODELS) $(BENCH_SOURCES) $(CELL_MODELS)
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator \
	  $(RTL_SOURCES) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || (tail -20 $(BENCH_BUILD)/verilator.log; exit 1)

$(HANDSHAKE_BINARY): $(RTL_SOURCES) $(MACRO_MODELS) $(HANDSHAKE_FILES) $(CELL_MODELS)
	verilator $(VERILATOR_FLAGS) --top-module $(HANDSHAKE_TOP) -Mdir $(BENCH_BUILD)/handshake \
	  $(RTL_SOURCES) $(MACRO_MODELS) $(CELL_MODELS) $(HANDSHAKE_FILES) > $(BENCH_BUILD)/handshake.log 2>&1 \
	  || (tail -20 $(BENCH_BUILD)/handshake.log; exit 1)

.PHONY: bench bench-build bench-cases bench-poppy

bench-build: $(BENCH_BINARY) $(HANDSHAKE_BINARY)

# One log per run; the verdict is the run's last BENCH line
bench: $(BENCH_BINARY) $(HANDSHAKE_BINARY) $(BENCH_CASES)
	@mkdir -p $(BENCH_BUILD)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(addprefix $(BENCH_BINARY):,$(BENCH_RUNS)) $(addprefix $(HANDSHAKE_BINARY):,$(HANDSHAKE_RUNS)); do \
	  binary=$${run%%:*}; test=$${run#*:}; test=$${test%:*}; period=$${run##*:}; \
	  log=$(BENCH_BUILD)/run.$$(basename $$binary).$$(echo $$test | tr / .).$$period.log; \
	  begin=$$(date +%s.%N); \
	  $$binary +test=$$test +period_ns=$$period > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-18s %-6s %6.2f s  %s\n' $$test $$period $$(echo "$$(date +%s.%N) - $$begin" | bc) "$${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	printf '%-18s %6.2f s\n' total $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

bench-cases:
	python3 tests/gen_cases.py
	python3 tests/gen_cases.py --grade fast

# ----------------------------------------------------------------------------
# Poppy, four states
# ----------------------------------------------------------------------------

POPPY_TEST ?= registers

bench-poppy: $(BENCH_CASES) $(CELL_MODELS)
	@mkdir -p $(BENCH_BUILD)
	@poppy sim --timescale 1ns/1ps --top $(BENCH_TOP) \
	  $(RTL_SOURCES) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_SOURCES) \
	  +test=$(POPPY_TEST) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/poppy.$(POPPY_TEST).log 2>&1; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/poppy.$(POPPY_TEST).log | tail -1); \
	echo "$(POPPY_TEST) $${verdict:-no verdict}"; \
	test "$$verdict" = "BENCH PASS"
