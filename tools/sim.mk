# ============================================================================
# sim.mk  Testbench build and runs on the simulator
# ============================================================================

# Sources
BENCH_DIR       ?= build/bench
BENCH_RTL       ?= rtl/mce_pkg.sv $(filter-out rtl/mce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES   ?= $(BENCH_RTL) $(sort $(wildcard tb/models/*.sv)) model/mce_model_pkg.sv \
                   $(sort $(wildcard tb/*.sv))
BENCH_TOP       ?= mce_tb
BENCH_JOBS      ?= 8

BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# Runs: the plusargs entries of each design description, at the period of
# its first clock, as sign-off runs them. Sign-off puts +verilator+seed+1
# before an entry and +period_ns last, so an entry's own start state wins.
BENCH_DESIGNS   ?= design.json design_1200.json
BENCH_SEED_ARGS := +verilator+seed+1

# One line a run: period, name (the test, and -SEED with a seed) and plusargs
BENCH_LIST = python3 -c 'import json, sys; \
  [print(json.load(open(path))["clocks"][0]["period_ns"], \
         "-".join(word.split("=", 1)[1] for word in entry.split() if word.startswith(("+test=", "+seed="))), \
         entry, sep="\t") \
   for path in sys.argv[1:] for entry in json.load(open(path))["bench"]["plusargs"]]' $(1)

# Single runs (make bench-NAME) take the entry of that name in the first
# design, or +test=NAME alone, at this period
BENCH_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("$(firstword $(BENCH_DESIGNS))"))["clocks"][0]["period_ns"])')

# Build
$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# One run, from the shell variables period, name and arguments: its last line
# before the simulator's report must be BENCH PASS, with no failure anywhere
# in its log
define bench_run
mkdir -p $(BENCH_DIR)/$$period; \
log=$(BENCH_DIR)/$$period/$$name.log; \
start=$$(date +%s.%N); \
$(BENCH_BINARY) $(BENCH_SEED_ARGS) $$arguments +period_ns=$$period > $$log 2>&1; \
status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v -E '^(- |FIGURE )' $$log | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
   ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
  printf '%-6s %-22s pass  %6.2f s\n' $$period $$name $$seconds; \
else \
  printf '%-6s %-22s FAIL  %6.2f s  (exit %s, %s)\n' $$period $$name $$seconds $$status $$log; \
  grep -m 5 -E '^ERROR|BENCH FAIL|%Error' $$log; \
  false; \
fi
endef

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

# Every run at every period, each even after a failure
bench: $(BENCH_BINARY)
	@list=$$($(call BENCH_LIST,$(BENCH_DESIGNS))) || { echo "bench: no run list from $(BENCH_DESIGNS)"; exit 1; }; \
	for period in $$(cut -f 1 <<< "$$list" | uniq); do rm -rf $(BENCH_DIR)/$$period; done; \
	passed=0; failed=0; \
	while IFS=$$'\t' read -r period name arguments; do \
	  if { $(bench_run); }; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done <<< "$$list"; \
	for period in $$(cut -f 1 <<< "$$list" | uniq); do \
	  grep -h '^FIGURE' $(BENCH_DIR)/$$period/*.log | sed "s/^/$$period  /"; \
	done; \
	echo "bench: $$passed runs passed and $$failed failed"; \
	test $$passed -gt 0 && test $$failed -eq 0

bench-%: $(BENCH_BINARY)
	@period=$(BENCH_PERIOD_NS); name='$*'; \
	arguments=$$($(call BENCH_LIST,$(firstword $(BENCH_DESIGNS))) | awk -F '\t' -v name='$*' '$$2 == name {print $$3}'); \
	arguments=$${arguments:-+test=$*}; \
	{ $(bench_run); }; \
	status=$$?; \
	grep -h '^FIGURE' $$log; \
	exit $$status
