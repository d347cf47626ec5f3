# ============================================================================
# flow.mk  Tool commands for synthesis, layout and equivalence
# ============================================================================

# Synthesis is gatesyn, layout is laypnr (OpenROAD's commands) and the
# equivalence check is eqcheck. Every run is pinned to $(THREADS) threads.
SYNTHESIS := gatesyn
LAYOUT    := laypnr -exit -no_splash -threads $(THREADS)
EQUIVALENCE := eqcheck

LOGS := $(FLOW_BUILD)/logs

# One layout stage: its script, log and the lines worth seeing.
define layout_stage
	@mkdir -p $(LOGS)
	@echo "layout: flow/$(1).tcl, log $(LOGS)/$(1).log"
	@$(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { grep -E 'ERROR|Error' $(LOGS)/$(1).log | tail -20; tail -5 $(LOGS)/$(1).log; exit 1; }
	@grep -E '^(outline|macro|spares|scan|clock:|corner|worst slack|tns|congestion|overflow|drc|antenna|gds|eco)' $(LOGS)/$(1).log || true
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/synth/$(TOP).v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	@echo "synthesis: tools/synth.tcl, log $(LOGS)/synth.log"
	@SYNTH_OUT=$(FLOW_BUILD)/synth SYNTH_SDC=$(FLOW_SDC) SDC_SOURCE_DIR=/opt/signoff \
	  $(SYNTHESIS) tools/synth.tcl > $(LOGS)/synth.log 2>&1 \
	  || { grep -E 'Error|ERROR' $(LOGS)/synth.log | tail -20; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(LOGS)/synth.log
	@for vt in $(VT_SUFFIXES); do \
	  printf 'cells_%s %s\n' $$vt $$(grep -cE '^  [A-Za-z0-9]+_ASAP7_75t_'$$vt' ' $@); \
	done

# The same synthesis with every module kept, whose cell names carry their
# module's path. The unit size table uses it as a second count.
KEPT_BUILD := $(FLOW_BUILD)/kept

$(KEPT_BUILD)/$(TOP)_flat.v: $(STAMPS)/synth tools/synth_kept.tcl
	@mkdir -p $(LOGS)
	@echo "synthesis with modules kept: tools/synth_kept.tcl, log $(LOGS)/synth_kept.log"
	@SYNTH_OUT=$(KEPT_BUILD) SYNTH_SDC=$(FLOW_SDC) SDC_SOURCE_DIR=/opt/signoff \
	  $(SYNTHESIS) tools/synth_kept.tcl > $(LOGS)/synth_kept.log 2>&1 \
	  || { grep -E 'Error|ERROR' $(LOGS)/synth_kept.log | tail -20; exit 1; }
	@grep -E '^(cells|registers|area)' $(LOGS)/synth_kept.log

# Cell counts at LANES 3, 4 and 5, each from a copy of the RTL in the build
# folder with mce_pkg.sv changed.
LANES_BUILD := $(FLOW_BUILD)/lanes

.PHONY: lanes-count
lanes-count:
	@for lanes in 3 4 5; do \
	  folder=$(LANES_BUILD)/$$lanes; \
	  mkdir -p $$folder/rtl; \
	  cp $(RTL_FILES) $$folder/rtl/; \
	  sed -i -E "s/(localparam int LANES = )[0-9]+;/\1$$lanes;/" $$folder/rtl/mce_pkg.sv; \
	  grep -q "LANES = $$lanes;" $$folder/rtl/mce_pkg.sv || { echo "LANES not found in mce_pkg.sv"; exit 1; }; \
	  SYNTH_OUT=$$folder/synth SYNTH_SDC=$(FLOW_SDC) SDC_SOURCE_DIR=/opt/signoff \
	    RTL_FILES="$(addprefix $$folder/,$(RTL_FILES))" \
	    $(SYNTHESIS) tools/synth.tcl > $$folder/synth.log 2>&1 \
	    || { tail -20 $$folder/synth.log; exit 1; }; \
	done; \
	printf '%-6s %10s %10s %12s\n' LANES cells registers area_um2; \
	for lanes in 3 4 5; do \
	  results=$(LANES_BUILD)/$$lanes/synth/results.txt; \
	  printf '%-6s %10s %10s %12s\n' $$lanes \
	    $$(awk '$$1 == "cells" {print $$2}' $$results) \
	    $$(awk '$$1 == "registers" {print $$2}' $$results) \
	    $$(awk '$$1 == "area" {print $$2}' $$results); \
	done

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call layout_stage,floorplan)

$(FLOW_BUILD)/2_pdn.odb: $(STAMPS)/pdn
	$(call layout_stage,pdn)

$(FLOW_BUILD)/3_scan_insert.odb: $(STAMPS)/scan_insert
	$(call layout_stage,scan_insert)

$(FLOW_BUILD)/4_place.odb: $(STAMPS)/place
	$(call layout_stage,place)

$(FLOW_BUILD)/4_1_spares.odb: $(STAMPS)/spares
	$(call layout_stage,spares)

$(FLOW_BUILD)/5_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call layout_stage,scan_stitch)

$(FLOW_BUILD)/6_repair.odb: $(STAMPS)/repair
	$(call layout_stage,repair)

$(FLOW_BUILD)/7_cts.odb: $(STAMPS)/cts
	$(call layout_stage,cts)

$(FLOW_BUILD)/8_route.odb: $(STAMPS)/route
	$(call layout_stage,route)

$(FLOW_BUILD)/9_eco.odb: $(STAMPS)/eco
	$(call layout_stage,eco)
	@cat $(FLOW_BUILD)/9_eco_record.txt | head -12

$(FLOW_BUILD)/final.odb: $(STAMPS)/finish
	$(call layout_stage,finish)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each mode's model at each corner comes from a session of its own, from the
# constraints without set_driving_cell (VIEWS_SOURCE_FUNC_SDC and
# VIEWS_SOURCE_SHIFT_SDC). The functional sessions extract the SPEF of their
# corner, which the shift sessions read, so they go first.
$(VIEWS_BUILD)/$(TOP)_fast.lib: $(STAMPS)/views
	@rm -rf $(VIEWS_BUILD) && mkdir -p $(VIEWS_BUILD) $(LOGS)
	@for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(VIEWS_SOURCE_FUNC_SDC) || echo $(VIEWS_SOURCE_SHIFT_SDC)); \
	  grep -q '^set_driving_cell' $$sdc || { echo "views: no set_driving_cell in $$sdc"; exit 1; }; \
	  sed '/^set_driving_cell/d' $$sdc > $(VIEWS_BUILD)/$(TOP)_$${mode}_views.sdc; \
	done
	@for session in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  echo "views: flow/views.tcl, $$mode mode at $$corner, log $(LOGS)/views_$${mode}_$$corner.log"; \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(LOGS)/views_$${mode}_$$corner.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(LOGS)/views_$${mode}_$$corner.log | tail -20; exit 1; }; \
	done
	@cp $(FLOW_BUILD)/final.gds $(VIEWS_BUILD)/$(TOP).gds
	@cp $(FLOW_BUILD)/final.v $(VIEWS_BUILD)/$(TOP).v
	@ls $(VIEWS_BUILD)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# A netlist with its chains against the RTL: the placed one in CI, the
# final one in sign-off. The check refuses inputs in its own folder or behind
# a link, so it runs in the real folder with its inputs one level down. Scan
# outputs come off both designs, fillers off the netlist, and scan_en is held
# at 0. An x of the reference is free, so the netlist must agree whatever it
# holds. The keys that the hints ask for (clock gates as enables) are added.
# $(1) netlist, $(2) folder, $(3) what is compared, and optionally $(4) the
# RTL files, $(5) the hints folder, else the base's, and $(6) a table of
# instances renamed in the copy of the netlist (instance, register name)
define equivalence_job
	@rm -rf $(2) && mkdir -p $(2)/in
	@echo "equivalence: $(1) against the RTL, in $(2)"
	@$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(or $(4),$(RTL_FILES)) \
	  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	@sed -e '/^    scan_out,$$/d' -e 's/^    scan_out);$$/    );/' -e '/^ output \[7:0\] scan_out;$$/d' \
	  -e '/^ assign scan_out\[/d' -e '/^ FILLER[A-Za-z0-9_]* [A-Za-z0-9_]* ();$$/d' \
	  $(1) > $(2)/in/net.v
	@! grep -q scan_out $(2)/in/net.v
	@if [ -n "$(6)" ]; then \
	  grep -v '^#' $(6) | while read -r instance register; do \
	    [ -n "$$instance" ] || continue; \
	    grep -q "^ [A-Za-z0-9_]* $$instance (" $(2)/in/net.v || { echo "equivalence: no instance $$instance in $(1)"; exit 1; }; \
	    sed -i "s/^\( [A-Za-z0-9_]*\) $$instance (/\1 \\\\$$register  (/" $(2)/in/net.v; \
	    grep -qF " \\$$register  (" $(2)/in/net.v || { echo "equivalence: $$instance not renamed"; exit 1; }; \
	  done; \
	fi
	@cp -r $(or $(5),$(FLOW_BUILD)/synth/hints) $(2)/in/hints
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['$(CORE_CLOCK_PORT)', '$(REGISTER_CLOCK_PORT)']"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(SCAN_ENABLE_PORT): 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  sed -n 's/^# the job needs //p' $(2)/in/hints/hints.lec; } > $(2)/job.yaml
	@cd "$$(realpath $(2))" && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > exit.txt; }
	@$(call equivalence_verdict,$(2),$(3))
	@touch $(2)/passed
endef

# The tool's exit code and its last verdict line, which must agree, give the
# project's own line in verdict.txt: EQUIVALENCE PASS for exit 0 alone, else
# EQUIVALENCE FAIL with the reason. $(1) folder, $(2) what was compared
define equivalence_verdict
exit_code=$$(cat $(1)/exit.txt); \
verdict=$$(sed -n 's/.*\[eqcheck\] Verdict: \([A-Z_-]*\) (exit \([0-9]*\)).*/\1 \2/p' $(1)/run.log | tail -1); \
case $$exit_code in \
  0) reason="equivalent" word=EQUIVALENT ;; \
  1) reason="not equivalent" word=NOT-EQUIVALENT ;; \
  2) reason="no answer" word= ;; \
  3) reason="the netlist was refused" word= ;; \
  4) reason="the job, a library or the reference was refused" word= ;; \
  *) reason="the check could not run" word= ;; \
esac; \
if [ "$$exit_code" = 0 ] && [ "$$verdict" = "EQUIVALENT 0" ]; then \
  echo "EQUIVALENCE PASS $(2): equivalent to the RTL" | tee $(1)/verdict.txt; \
else \
  if [ -z "$$verdict" ]; then reason="$$reason, and the log holds no verdict"; \
  elif [ "$${verdict##* }" != "$$exit_code" ] || { [ -n "$$word" ] && [ "$${verdict% *}" != "$$word" ]; }; then \
    reason="$$reason, and the log's verdict disagrees with the exit code"; \
  fi; \
  echo "EQUIVALENCE FAIL $(2): $$reason (exit $$exit_code)" | tee $(1)/verdict.txt; \
  tail -5 $(1)/run.log; \
  false; \
fi
endef

.PHONY: equivalence equivalence-final
equivalence: $(FLOW_BUILD)/equivalence/passed
equivalence-final: $(FLOW_BUILD)/equivalence_final/passed

$(FLOW_BUILD)/equivalence/passed: $(FLOW_BUILD)/5_scan_stitch.odb $(RTL_FILES)
	$(call equivalence_job,$(FLOW_BUILD)/5_scan_stitch.v,$(FLOW_BUILD)/equivalence,placed netlist)

$(FLOW_BUILD)/equivalence_final/passed: $(FLOW_BUILD)/final.odb $(RTL_FILES)
	$(call equivalence_job,$(FLOW_BUILD)/final.v,$(FLOW_BUILD)/equivalence_final,final netlist)

# The placed netlist with the inverter or buffer that drives vis_in_ready
# swapped for the other, as BUFx2 or INVx2 in RVT, since not every size of
# the one has a twin of the other (there is no BUFx1). The target passes
# only if the job ends with the verdict not equivalent.
EQUIVALENCE_BAD_BUILD := $(FLOW_BUILD)/equivalence_bad

$(EQUIVALENCE_BAD_BUILD)/netlist.v: $(FLOW_BUILD)/5_scan_stitch.odb
	@mkdir -p $(@D)
	@awk '{ lines[NR] = $$0 } \
	  /^ *\.Y\(vis_in_ready\)\);$$/ && lines[NR - 1] ~ /^ (INV|BUF)x/ { driver = NR - 1 } \
	  END { \
	    if (!driver) exit 1; \
	    line = lines[driver]; \
	    if (line ~ /^ INV/) sub(/^ INV[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ /, " BUFx2_ASAP7_75t_R ", line); \
	    else sub(/^ BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ /, " INVx2_ASAP7_75t_R ", line); \
	    lines[driver] = line; \
	    for (number = 1; number <= NR; number++) print lines[number] }' \
	  $(FLOW_BUILD)/5_scan_stitch.v > $@ || { rm -f $@; echo "no inverter or buffer drives vis_in_ready"; exit 1; }
	@! cmp -s $(FLOW_BUILD)/5_scan_stitch.v $@

.PHONY: equivalence-bad equivalence-bad-job
equivalence-bad-job: $(EQUIVALENCE_BAD_BUILD)/netlist.v
	$(call equivalence_job,$(EQUIVALENCE_BAD_BUILD)/netlist.v,$(EQUIVALENCE_BAD_BUILD)/job,bad netlist)

equivalence-bad: $(EQUIVALENCE_BAD_BUILD)/netlist.v
	@if $(MAKE) --no-print-directory equivalence-bad-job > $(EQUIVALENCE_BAD_BUILD)/make.log 2>&1; then \
	  cat $(EQUIVALENCE_BAD_BUILD)/make.log; echo "the equivalence job passed a bad netlist"; exit 1; \
	elif grep -qx 'EQUIVALENCE FAIL bad netlist: not equivalent (exit 1)' $(EQUIVALENCE_BAD_BUILD)/job/verdict.txt; then \
	  cat $(EQUIVALENCE_BAD_BUILD)/job/verdict.txt; echo "the equivalence job refused the bad netlist, as it must"; \
	else \
	  tail -20 $(EQUIVALENCE_BAD_BUILD)/make.log; echo "the equivalence job failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# ECO: clipped-visibility status and unload order
# ----------------------------------------------------------------------------

# The patched RTL synthesized alone, as the reference of the ECO's
# equivalence checks. The ECO's layout keeps the release 2.0.1 netlist.
$(ECO_BUILD)/synth/$(TOP).v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_LOGS)
	@echo "synthesis of the patched RTL: tools/synth.tcl, log $(ECO_LOGS)/synth.log"
	@SYNTH_OUT=$(ECO_BUILD)/synth SYNTH_SDC=$(FLOW_SDC) SDC_SOURCE_DIR=/opt/signoff RTL_FILES="$(ECO_RTL_FILES)" \
	  $(SYNTHESIS) tools/synth.tcl > $(ECO_LOGS)/synth.log 2>&1 \
	  || { grep -E 'Error|ERROR' $(ECO_LOGS)/synth.log | tail -20; exit 1; }
	@grep -E '^(cells|registers|area)' $(ECO_LOGS)/synth.log

# The ECO stage on the release 2.0.1 database, in three sessions: the pin
# changes on the database, the routing of the touched nets in a session from
# their DEF with every other net held, and the final database from the
# spliced DEF. The splice between them and the stage record after them are
# scripts of their own.
$(ECO_FLOW)/final.odb: $(ECO_STAMPS)/layout
	@mkdir -p $(ECO_LOGS) $(ECO_FLOW)
	@echo "layout: $(ECO_DIR)/eco.tcl, log $(ECO_LOGS)/eco.log"
	@$(LAYOUT) $(ECO_DIR)/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || { grep -E 'ERROR|Error|FAIL' $(ECO_LOGS)/eco.log | tail -20; tail -5 $(ECO_LOGS)/eco.log; exit 1; }
	@grep -E '^eco:' $(ECO_LOGS)/eco.log
	@echo "layout: $(ECO_DIR)/route.tcl, log $(ECO_LOGS)/route.log"
	@$(LAYOUT) $(ECO_DIR)/route.tcl > $(ECO_LOGS)/route.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ECO_LOGS)/route.log | tail -20; tail -5 $(ECO_LOGS)/route.log; exit 1; }
	@grep -E '^eco:|DRT-0199|^Total wire length' $(ECO_LOGS)/route.log | tail -3
	@python3 $(ECO_DIR)/splice.py --base $(ECO_FLOW)/1_edit.def --routed $(ECO_FLOW)/2_route.def \
	  --touched $(ECO_FLOW)/touched_nets.txt --out $(ECO_FLOW)/3_splice.def
	@echo "layout: $(ECO_DIR)/finish.tcl, log $(ECO_LOGS)/finish.log"
	@$(LAYOUT) $(ECO_DIR)/finish.tcl > $(ECO_LOGS)/finish.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ECO_LOGS)/finish.log | tail -20; tail -5 $(ECO_LOGS)/finish.log; exit 1; }
	@grep -E '^(eco:|antenna)' $(ECO_LOGS)/finish.log
	@python3 $(ECO_DIR)/record.py --base $(FLOW_BUILD)/final.def --eco $(ECO_FLOW)/final.def \
	  --log $(ECO_LOGS)/finish.log --out $(ECO_FLOW)/eco_record.txt > /dev/null
	@head -10 $(ECO_FLOW)/eco_record.txt

# The ECO's final netlist against the patched RTL
.PHONY: eco-equivalence
eco-equivalence: $(ECO_BUILD)/equivalence/passed

$(ECO_BUILD)/equivalence/passed: $(ECO_FLOW)/final.odb $(ECO_SOURCE)/applied $(ECO_BUILD)/synth/$(TOP).v $(ECO_DIR)/registers.txt
	$(call equivalence_job,$(ECO_FLOW)/final.v,$(ECO_BUILD)/equivalence,ECO netlist,$(ECO_RTL_FILES),$(ECO_BUILD)/synth/hints,$(ECO_DIR)/registers.txt)

# The ECO database's views, written as the base's are, from the same
# constraints. The generated-file note names the ECO's folders.
$(ECO_VIEWS)/$(TOP)_fast.lib: $(ECO_STAMPS)/views
	@rm -rf $(ECO_VIEWS) && mkdir -p $(ECO_VIEWS) $(ECO_LOGS)
	@for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(VIEWS_SOURCE_FUNC_SDC) || echo $(VIEWS_SOURCE_SHIFT_SDC)); \
	  grep -q '^set_driving_cell' $$sdc || { echo "views: no set_driving_cell in $$sdc"; exit 1; }; \
	  sed '/^set_driving_cell/d' $$sdc > $(ECO_VIEWS)/$(TOP)_$${mode}_views.sdc; \
	done
	@for session in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  echo "views: flow/views.tcl on the ECO database, $$mode mode at $$corner, log $(ECO_LOGS)/views_$${mode}_$$corner.log"; \
	  FLOW_BUILD=$(ECO_FLOW) VIEWS_BUILD=$(ECO_VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    $(LAYOUT) flow/views.tcl > $(ECO_LOGS)/views_$${mode}_$$corner.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(ECO_LOGS)/views_$${mode}_$$corner.log | tail -20; exit 1; }; \
	done
	@sed -i -e 's|make views (flow/views.tcl)|make eco-views (flow/views.tcl)|' \
	  -e 's|copy in views/ is committed and must equal the one in build/views/|copy in views/eco/ is committed and must equal the one in build/eco/views/|' \
	  $(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/*.lib
	@cp $(ECO_FLOW)/final.gds $(ECO_VIEWS)/$(TOP).gds
	@cp $(ECO_FLOW)/final.v $(ECO_VIEWS)/$(TOP).v
	@ls $(ECO_VIEWS)

# The ECO's netlist with the ID term's OR4 reading address bit 1 twice in
# place of bit 2, so that ID bit 8 also reads 1 at index 4 (SCALE). The
# target passes only if the job refuses it: eqcheck ends without an answer
# (exit 2) after about ten minutes, since its random runs find no trace
# through the register handshake, and that fails the job as any verdict but
# equivalent does.
ECO_EQUIVALENCE_BAD := $(ECO_BUILD)/equivalence_bad

$(ECO_EQUIVALENCE_BAD)/netlist.v: $(ECO_FLOW)/final.odb
	@mkdir -p $(@D)
	@sed '/^ OR4x1_ASAP7_75t_R spare_registers_a_or4_0 /,/;$$/s/\.D(_022576_)/.D(_022575_)/' \
	  $(ECO_FLOW)/final.v > $@
	@! cmp -s $(ECO_FLOW)/final.v $@ || { rm -f $@; echo "no input D on _022576_ at the ID term's OR4"; exit 1; }

.PHONY: eco-equivalence-bad eco-equivalence-bad-job
eco-equivalence-bad-job: $(ECO_EQUIVALENCE_BAD)/netlist.v $(ECO_SOURCE)/applied $(ECO_BUILD)/synth/$(TOP).v
	$(call equivalence_job,$(ECO_EQUIVALENCE_BAD)/netlist.v,$(ECO_EQUIVALENCE_BAD)/job,bad ECO netlist,$(ECO_RTL_FILES),$(ECO_BUILD)/synth/hints,$(ECO_DIR)/registers.txt)

eco-equivalence-bad: $(ECO_EQUIVALENCE_BAD)/netlist.v
	@if $(MAKE) --no-print-directory eco-equivalence-bad-job > $(ECO_EQUIVALENCE_BAD)/make.log 2>&1; then \
	  cat $(ECO_EQUIVALENCE_BAD)/make.log; echo "the ECO's equivalence job passed a bad netlist"; exit 1; \
	elif grep -qxE 'EQUIVALENCE FAIL bad ECO netlist: (not equivalent \(exit 1\)|no answer \(exit 2\))' \
	    $(ECO_EQUIVALENCE_BAD)/job/verdict.txt; then \
	  cat $(ECO_EQUIVALENCE_BAD)/job/verdict.txt; echo "the ECO's equivalence job refused the bad netlist, as it must"; \
	else \
	  tail -20 $(ECO_EQUIVALENCE_BAD)/make.log; echo "the ECO's equivalence job failed for another reason"; exit 1; \
	fi
