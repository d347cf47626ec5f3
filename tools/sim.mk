# ============================================================================
# sim.mk  Testbench build and runs on the simulator
# ============================================================================

# Sources
BENCH_DIR       ?= build/bench
BENCH_RTL       ?= rtl/mce_pkg.sv $(filter-out rtl/mce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES   ?= $(BENCH_RTL) $(sort $(wildcard tb/models/*.sv)) model/mce_model_pkg.sv \
                   $(sort $(wildcard tb/*.sv))
BENCH_TOP       ?= mce_tb
BENCH_PERIOD_NS ?= 1
BENCH_JOBS      ?= 8

# Runs: NAME or NAME-SEED
BENCH_RUNS ?= workload reset_core reset_reg edges backpressure registers tiles latency bypass wake \
              random-1 random-2 cold_start-1 cold_start-2 phases

# Tests that start from Verilator's random register and memory contents,
# drawn from the run's seed
BENCH_RANDOM_STATE_TESTS ?= cold_start

BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# Plus-arguments of a run name
bench_plusargs = $(if $(findstring -,$(1)),+test=$(firstword $(subst -, ,$(1))) +seed=$(lastword $(subst -, ,$(1))),+test=$(1))

# Build
$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# One run, named in the shell variable name: its last line before the
# simulator's report must be BENCH PASS, with no failure anywhere in its log
define bench_run
case $$name in \
  *-*) test=$${name%-*}; arguments="+test=$$test +seed=$${name##*-}" ;; \
  *)   test=$$name; arguments="+test=$$name" ;; \
esac; \
if [ "$$test" != "$$name" ] && [[ " $(BENCH_RANDOM_STATE_TESTS) " == *" $$test "* ]]; then \
  arguments="$$arguments +verilator+rand+reset+2 +verilator+seed+$${name##*-}"; \
fi; \
log=$(BENCH_DIR)/$$name.log; \
start=$$(date +%s.%N); \
$(BENCH_BINARY) $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v -E '^(- |FIGURE )' $$log | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
   ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
  printf '%-14s pass  %6.2f s\n' $$name $$seconds; \
else \
  printf '%-14s FAIL  %6.2f s  (exit %s, %s)\n' $$name $$seconds $$status $$log; \
  grep -m 5 -E '^ERROR|BENCH FAIL|%Error' $$log; \
  false; \
fi
endef

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BINARY)

bench: $(BENCH_BINARY)
	@for name in $(BENCH_RUNS); do \
	  { $(bench_run); } || exit 1; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	@name=$*; $(bench_run); \
	grep -h '^FIGURE' $(BENCH_DIR)/$*.log || true
