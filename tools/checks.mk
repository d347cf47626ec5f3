# ============================================================================
# checks.mk  The project's own checks beside sign-off
# ============================================================================

# The netlist and layout default to the routed design; an earlier stage is
# checked with CHECK_NETLIST and CHECK_LAYOUT_DEF set to its files.
CHECK_BUILD             := build/checks
CHECK_NETLIST           ?= $(FLOW_BUILD)/final.v
CHECK_CHAINS            ?= $(FLOW_BUILD)/scan_chains.txt
export CHECK_LAYOUT_DEF ?= $(FLOW_BUILD)/final.def
export CHECK_SPEF       ?=
export CHECK_SDC        ?= $(FUNC_SDC)
export CHECK_BANKS      ?= 16
export FLOORPLAN_RECORD ?= $(FLOW_BUILD)/floorplan_record.txt
# Core clock period of the bench runs on the netlist (ns). The 1.2 GHz
# grade's checks run with 0.833 and its constraints (check-own-1200).
CHECK_PERIOD_NS         ?= 1.0
CHECK_THREADS           := 4
SIM_THREADS             := 2

CHECK_CASES := tests/cases

.PHONY: check-own check-scan check-scan-bad check-xprop check-xprop-bad check-idle check-idle-bad \
        check-slvt check-slvt-bad check-clocks check-clocks-bad check-bank-path check-bank-path-bad \
        check-spares check-spares-bad check-spares-eco-bad check-spare-timing check-spare-timing-bad

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# A check passes on exit 0 with its PASS line, fails with its FAIL line,
# and fails as not run without either.
define verdict
status=$$?; \
grep -E '^(PASS|FAIL|$(1) |scan:|clock |cells |utilization|load |idle |record:|parasitics:|clocks:)' $(2); \
if [ $$status -eq 0 ] && grep -q '^$(1) PASS' $(2); then true; \
elif grep -q '^$(1) FAIL' $(2); then false; \
else tail -20 $(2); echo "$(1) did not run to its verdict, log $(2)"; false; fi
endef

# A bad input passes only when the check ran and refused it.
define refusal
status=$$?; \
if [ $$status -ne 0 ] && grep -q '^$(1) FAIL' $(2); then \
  grep -E '^(FAIL|$(1) FAIL)' $(2); echo "$(1) refused the bad input, as it must"; \
elif [ $$status -eq 0 ]; then \
  grep -E '^(PASS|FAIL|$(1) )' $(2); echo "$(1) passed a bad input"; false; \
else tail -20 $(2); echo "$(1) did not run to its verdict, log $(2)"; false; fi
endef

# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------

# The simulator runs the netlist from X in four states, without timing, on
# the kit's cell models (RVT only, so other thresholds are renamed to RVT in
# a copy of the netlist) and the project's models of the macro and the clock
# gate, which take precedence over the kit's library files.
SIMULATOR     := poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS)
CELL_MODELS   := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
                 $(PLATFORM_DIR)/verilog/stdcell/empty.v
SIM_MODELS    := rtl/mce_pkg.sv $(sort $(wildcard tb/models/*.sv))
SIM_NETLIST   := $(CHECK_BUILD)/$(notdir $(basename $(CHECK_NETLIST)))_rvt.v

# $(1) bench top, $(2) bench sources, $(3) netlist, $(4) log, $(5) options
define simulate
$(SIMULATOR) --top $(1) $(SIM_MODELS) $(2) $(3) $(addprefix -v ,$(CELL_MODELS)) $(5) > $(4) 2>&1
endef

$(SIM_NETLIST): $(CHECK_NETLIST)
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $< > $@.new
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

check-scan: $(SIM_NETLIST) $(CHECK_CHAINS)
	@echo "check-scan: $(CHECK_NETLIST), chains of $(CHECK_CHAINS)"
	@$(call simulate,scan_tb,tb/scan_tb.sv,$(SIM_NETLIST),$(CHECK_BUILD)/scan.log,+chains=$(CHECK_CHAINS)); \
	  $(call verdict,SCAN,$(CHECK_BUILD)/scan.log)

# A netlist of eight short chains, one a flop short of its listed length
# and one with an inverter in it.
check-scan-bad:
	@mkdir -p $(CHECK_BUILD)
	@$(call simulate,scan_tb,tb/scan_tb.sv,$(CHECK_CASES)/bad_scan_netlist.v,$(CHECK_BUILD)/scan_bad.log, \
	  +chains=$(CHECK_CASES)/bad_scan_chains.txt); \
	  $(call refusal,SCAN,$(CHECK_BUILD)/scan_bad.log)

# ----------------------------------------------------------------------------
# Control outputs after reset
# ----------------------------------------------------------------------------

check-xprop: $(SIM_NETLIST)
	@echo "check-xprop: $(CHECK_NETLIST)"
	@$(call simulate,xprop_tb,tb/xprop_tb.sv,$(SIM_NETLIST),$(CHECK_BUILD)/xprop.log,); \
	  $(call verdict,XPROP,$(CHECK_BUILD)/xprop.log)

# A netlist whose reg_err comes from a flop that no reset clears.
check-xprop-bad:
	@mkdir -p $(CHECK_BUILD)
	@$(call simulate,xprop_tb,tb/xprop_tb.sv,$(CHECK_CASES)/bad_xprop_netlist.v,$(CHECK_BUILD)/xprop_bad.log,); \
	  $(call refusal,XPROP,$(CHECK_BUILD)/xprop_bad.log)

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# The workload run on the netlist prints its load and idle windows. Each
# window is simulated again to its end with the activity of the netlist's
# nets written from its start, and the layout's power is read from each.
POWER_BUILD   := $(CHECK_BUILD)/power
POWER_BENCH   := model/mce_model_pkg.sv tb/mce_tb.sv
export POWER_SCOPE := mce_tb/dut

# $(1) file with the FIGURE lines of the windows, $(2) folder, $(3) log
define power_check
set -e; \
figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name { printf "%d", $$3 * 1000 + 0.5; found = 1 } \
  END { if (!found) exit 1 }' $(1) || { echo "IDLE FAIL: no FIGURE $$1 in $(1)" >> $(3); exit 1; }; }; \
load_start=$$(figure load_start_ns); load_end=$$(figure load_end_ns); \
idle_start=$$(figure idle_start_ns); idle_end=$$(figure idle_end_ns); \
echo "windows: load $$load_start to $$load_end ps, idle $$idle_start to $$idle_end ps"; \
for window in load idle; do \
  eval start=\$$$${window}_start end=\$$$${window}_end; \
  $(call simulate,mce_tb,$(POWER_BENCH),$(SIM_NETLIST),$(2)/$$window.log, \
    +test=workload +period_ns=$(CHECK_PERIOD_NS) --activity $(2)/$$window.saif --activity-scope mce_tb.dut --activity-from $$start \
    -timeout $$end --status $(2)/$$window.status --status-ended) & \
done; \
wait; \
for window in load idle; do \
  eval end=\$$$${window}_end; \
  grep -qx "timeout $$end" $(2)/$$window.status \
    || { echo "IDLE FAIL: the $$window window did not run to $$end ps" >> $(3); exit 1; }; \
done; \
POWER_LOAD_SAIF=$(2)/load.saif POWER_IDLE_SAIF=$(2)/idle.saif \
POWER_LOAD_PS=$$((load_end - load_start)) POWER_IDLE_PS=$$((idle_end - idle_start)) \
  openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/check_idle.tcl >> $(3) 2>&1
endef

check-idle: $(SIM_NETLIST)
	@rm -rf $(POWER_BUILD) && mkdir -p $(POWER_BUILD)
	@echo "check-idle: $(CHECK_NETLIST) simulated at $(CHECK_PERIOD_NS) ns, $(CHECK_LAYOUT_DEF) for power under $(CHECK_SDC)"
	@$(call simulate,mce_tb,$(POWER_BENCH),$(SIM_NETLIST),$(POWER_BUILD)/workload.log,+test=workload +period_ns=$(CHECK_PERIOD_NS)) \
	  && grep -v -E '^(- |FIGURE )' $(POWER_BUILD)/workload.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { grep -E '^(ERROR|BENCH)' $(POWER_BUILD)/workload.log | head; \
	       echo "IDLE did not run to its verdict: the workload failed on the netlist"; exit 1; }
	@grep '^FIGURE' $(POWER_BUILD)/workload.log
	@: > $(CHECK_BUILD)/idle.log
	@( $(call power_check,$(POWER_BUILD)/workload.log,$(POWER_BUILD),$(CHECK_BUILD)/idle.log) ); \
	  $(call verdict,IDLE,$(CHECK_BUILD)/idle.log)

# Windows whose idle span lies inside the load.
check-idle-bad: $(SIM_NETLIST)
	@rm -rf $(POWER_BUILD)_bad && mkdir -p $(POWER_BUILD)_bad
	@: > $(CHECK_BUILD)/idle_bad.log
	@( $(call power_check,$(CHECK_CASES)/bad_idle_windows.txt,$(POWER_BUILD)_bad,$(CHECK_BUILD)/idle_bad.log) ); \
	  $(call refusal,IDLE,$(CHECK_BUILD)/idle_bad.log)

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

LAYOUT_CHECK := openroad -exit -no_splash -threads $(CHECK_THREADS)

check-slvt: $(CHECK_LAYOUT_DEF)
	@mkdir -p $(CHECK_BUILD)
	@echo "check-slvt: $(CHECK_LAYOUT_DEF)"
	@$(LAYOUT_CHECK) scripts/check_slvt.tcl > $(CHECK_BUILD)/slvt.log 2>&1; \
	  $(call verdict,SLVT,$(CHECK_BUILD)/slvt.log)

# Ten cells, four of them SLVT.
check-slvt-bad:
	@mkdir -p $(CHECK_BUILD)
	@CHECK_LAYOUT_DEF=$(CHECK_CASES)/bad_slvt.def \
	  $(LAYOUT_CHECK) scripts/check_slvt.tcl > $(CHECK_BUILD)/slvt_bad.log 2>&1; \
	  $(call refusal,SLVT,$(CHECK_BUILD)/slvt_bad.log)

check-clocks: $(CHECK_LAYOUT_DEF)
	@mkdir -p $(CHECK_BUILD)
	@echo "check-clocks: $(CHECK_LAYOUT_DEF)"
	@$(LAYOUT_CHECK) scripts/check_clocks.tcl > $(CHECK_BUILD)/clocks.log 2>&1; \
	  $(call verdict,CLOCKS,$(CHECK_BUILD)/clocks.log)

# A built tree in which one bank's macro is clocked through four more
# buffers than its registers.
check-clocks-bad:
	@mkdir -p $(CHECK_BUILD)
	@CHECK_LAYOUT_DEF=$(CHECK_CASES)/bad_clocks.def CHECK_SDC=$(CHECK_CASES)/bad_clocks.sdc CHECK_SPEF= \
	  CHECK_BANKS=1 $(LAYOUT_CHECK) scripts/check_clocks.tcl > $(CHECK_BUILD)/clocks_bad.log 2>&1; \
	  $(call refusal,CLOCKS,$(CHECK_BUILD)/clocks_bad.log)

check-bank-path: $(CHECK_LAYOUT_DEF)
	@mkdir -p $(CHECK_BUILD)
	@echo "check-bank-path: $(CHECK_LAYOUT_DEF)"
	@$(LAYOUT_CHECK) scripts/check_bank_path.tcl > $(CHECK_BUILD)/bank_path.log 2>&1; \
	  $(call verdict,BANK PATH,$(CHECK_BUILD)/bank_path.log)

# One bank whose read data passes an extra register before the bank-side
# read register. It passes only if the check refused that bank's macro_out
# hop.
check-bank-path-bad:
	@mkdir -p $(CHECK_BUILD)
	@CHECK_LAYOUT_DEF=$(CHECK_CASES)/bad_bank_path.def CHECK_SDC=$(CHECK_CASES)/bad_bank_path.sdc CHECK_SPEF= \
	  CHECK_BANKS=1 FLOORPLAN_RECORD=$(CHECK_BUILD)/bad_floorplan_record.txt \
	  $(LAYOUT_CHECK) scripts/check_bank_path.tcl > $(CHECK_BUILD)/bank_path_bad.log 2>&1; \
	  $(call refusal,BANK PATH,$(CHECK_BUILD)/bank_path_bad.log) && \
	  { grep -q '^FAIL bank 0: no path on the macro_out hop' $(CHECK_BUILD)/bank_path_bad.log \
	    || { echo "BANK PATH did not name the planted fault, the macro_out hop of bank 0"; false; }; }

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

export SPARE_CLUSTERS ?= $(FLOW_BUILD)/spare_clusters.txt

# A layout of a metal-only ECO is checked with SPARE_ECO_TABLE set to its
# table of moved pins, and the spares left per cluster are printed.
check-spares: $(CHECK_LAYOUT_DEF) $(SPARE_CLUSTERS) $(SPARE_ECO_TABLE)
	@mkdir -p $(CHECK_BUILD)
	@echo "check-spares: $(CHECK_LAYOUT_DEF)$(if $(SPARE_ECO_TABLE), with the ECO table $(SPARE_ECO_TABLE))"
	@SPARE_ECO_TABLE=$(SPARE_ECO_TABLE) $(LAYOUT_CHECK) scripts/check_spares.tcl > $(CHECK_BUILD)/spares.log 2>&1; \
	  $(call verdict,SPARES,$(CHECK_BUILD)/spares.log)
	@$(if $(SPARE_ECO_TABLE),grep -E '^(left|spares):' $(CHECK_BUILD)/spares.log)

# The final layout with cluster grid07 removed, an input of grid08 left
# open and the enable of grid09's gate on its TIELO, written by
# tests/cases/bad_spares.tcl. It passes only if the check refused all three
# faults.
check-spares-bad: $(CHECK_LAYOUT_DEF) $(SPARE_CLUSTERS)
	@mkdir -p $(CHECK_BUILD)
	@BAD_SPARES_DEF=$(CHECK_BUILD)/bad_spares.def $(LAYOUT_CHECK) $(CHECK_CASES)/bad_spares.tcl \
	  > $(CHECK_BUILD)/spares_bad_input.log 2>&1 || { tail -5 $(CHECK_BUILD)/spares_bad_input.log; exit 1; }
	@CHECK_LAYOUT_DEF=$(CHECK_BUILD)/bad_spares.def SPARE_ECO_TABLE=$(SPARE_ECO_TABLE) \
	  $(LAYOUT_CHECK) scripts/check_spares.tcl > $(CHECK_BUILD)/spares_bad.log 2>&1; \
	  $(call refusal,SPARES,$(CHECK_BUILD)/spares_bad.log) && \
	  { grep -q '^FAIL cluster grid07 is missing' $(CHECK_BUILD)/spares_bad.log \
	    && grep -q '^FAIL spare_grid08_nand2_0/A is not on spare_grid08_one' $(CHECK_BUILD)/spares_bad.log \
	    && grep -q '^FAIL cluster grid09: the enable of its clock gate is not on spare_grid09_one' $(CHECK_BUILD)/spares_bad.log \
	    || { echo "SPARES did not name all three planted faults"; false; }; }

# The ECO layout with an input of spare_registers_a_nand2_3 moved onto a
# data net that its table does not list, written by
# tests/cases/bad_spares_eco.tcl. It passes only if that pin is the one
# fault the check names.
check-spares-eco-bad: $(CHECK_LAYOUT_DEF) $(SPARE_CLUSTERS) $(SPARE_ECO_TABLE)
	@test -n "$(SPARE_ECO_TABLE)" \
	  || { echo "SPARES did not run: $@ needs an ECO layout and its SPARE_ECO_TABLE"; exit 1; }
	@mkdir -p $(CHECK_BUILD)
	@BAD_SPARES_DEF=$(CHECK_BUILD)/bad_spares_eco.def $(LAYOUT_CHECK) $(CHECK_CASES)/bad_spares_eco.tcl \
	  > $(CHECK_BUILD)/spares_eco_bad_input.log 2>&1 || { tail -5 $(CHECK_BUILD)/spares_eco_bad_input.log; exit 1; }
	@CHECK_LAYOUT_DEF=$(CHECK_BUILD)/bad_spares_eco.def SPARE_ECO_TABLE=$(SPARE_ECO_TABLE) \
	  $(LAYOUT_CHECK) scripts/check_spares.tcl > $(CHECK_BUILD)/spares_eco_bad.log 2>&1; \
	  $(call refusal,SPARES,$(CHECK_BUILD)/spares_eco_bad.log) && \
	  { grep -q '^FAIL spare_registers_a_nand2_3/A is not on spare_registers_a_one, and the ECO table does not list it$$' \
	      $(CHECK_BUILD)/spares_eco_bad.log \
	    && test $$(grep -c '^FAIL ' $(CHECK_BUILD)/spares_eco_bad.log) -eq 1 \
	    || { echo "SPARES did not name spare_registers_a_nand2_3/A as the one planted fault"; false; }; }

# Shift timing into and out of the spare flops at SS (setup) and FF (hold),
# through the open spare gates, with each link's hold less its delay cell
# as a figure.
SPARE_TIMING_SDC ?= $(SHIFT_SDC)

check-spare-timing: $(CHECK_LAYOUT_DEF)
	@mkdir -p $(CHECK_BUILD)
	@for corner in slow fast; do \
	  echo "check-spare-timing: $(CHECK_LAYOUT_DEF) under $(SPARE_TIMING_SDC) at the $$corner corner"; \
	  CHECK_SDC=$(SPARE_TIMING_SDC) TIMING_CORNER=$$corner \
	    $(LAYOUT_CHECK) scripts/check_spare_timing.tcl > $(CHECK_BUILD)/spare_timing_$$corner.log 2>&1; \
	  $(call verdict,SPARE TIMING,$(CHECK_BUILD)/spare_timing_$$corner.log) || exit 1; \
	done

# The shift constraints with the scan input of one spare flop cut by a
# false path. It passes only if the check refused it at SS.
check-spare-timing-bad: $(CHECK_LAYOUT_DEF)
	@mkdir -p $(CHECK_BUILD)
	@{ cat $(SHIFT_SDC); echo 'set_false_path -to [get_pins spare_grid05_flop_0/SI]'; } > $(CHECK_BUILD)/bad_spare_timing.sdc
	@CHECK_SDC=$(CHECK_BUILD)/bad_spare_timing.sdc TIMING_CORNER=slow \
	  $(LAYOUT_CHECK) scripts/check_spare_timing.tcl > $(CHECK_BUILD)/spare_timing_bad.log 2>&1; \
	  $(call refusal,SPARE TIMING,$(CHECK_BUILD)/spare_timing_bad.log)

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------

OWN_CHECKS := check-scan check-xprop check-idle check-slvt check-clocks check-bank-path check-spares \
              check-spare-timing views-check \
              check-scan-bad check-xprop-bad check-idle-bad check-slvt-bad check-clocks-bad check-bank-path-bad \
              check-spares-bad check-spare-timing-bad views-check-bad equivalence-bad

# Each check runs even when an earlier one failed, and the last line counts them.
check-own:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "=== $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$check FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
