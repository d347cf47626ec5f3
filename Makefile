# ============================================================================
# Makefile  Synthesis, layout, checks and CI of mce
# ============================================================================

.DEFAULT_GOAL := flow
.DELETE_ON_ERROR:
SHELL := /bin/bash

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export TOP       := mce
export RTL_FILES := rtl/mce_pkg.sv $(filter-out rtl/mce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# One layout serves both speed grades. The flow builds it for the 1.2 GHz
# grade's functional constraints; each grade's sign-off and own checks read
# their own (FUNC_SDC and SHIFT_SDC at 1.0 GHz, GRADE_FUNC_SDC and
# GRADE_SHIFT_SDC at 1.2 GHz).
export FLOW_SDC       := constraints/mce_1200_func.sdc
export FUNC_SDC       := constraints/mce_func.sdc
export SHIFT_SDC      := constraints/mce_shift.sdc
export GRADE_FUNC_SDC := constraints/mce_1200_func.sdc
export GRADE_SHIFT_SDC := constraints/mce_1200_shift.sdc

# Every tool runs on the same number of threads, so that runs repeat.
export THREADS := 8

export FLOW_BUILD := build/flow

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR             := $(PLATFORM_DIR)/lib/NLDM

# The first threshold gives the flops and the tie cells.
VT_NAMES            := LVT RVT SLVT
export VT_SUFFIXES  := L R SL

# Slow corner (SS, 0.63 V, 100 C); the macro's typical view goes last.
export SLOW_LIBS := \
  $(foreach vt,$(VT_NAMES), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x64.lib

# Fast corner (FF, 0.77 V, 0 C), with the same typical view of the macro.
export FAST_LIBS := \
  $(foreach vt,$(VT_NAMES), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x64.lib

export TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_SUFFIXES),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

export SITE            := asap7sc7p5t
export MACRO_CELL      := fakeram_256x64
export TAP_CELL        := TAPCELL_ASAP7_75t_L
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

# Cells that layout repair may not use: the small cells that crowd routing,
# flops without a scan twin, latches and the other clock gates.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL* \
                         ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was derived from the netlist at RTL freeze and is fixed since
# (doc/spec.rst, section 11). With CORE_WIDTH and CORE_HEIGHT empty the
# floorplan derives it again from utilization and aspect.
export CORE_UTILIZATION := 52
export CORE_ASPECT      := 2
export CORE_WIDTH       ?= 296.568
export CORE_HEIGHT      ?= 149.040
export DIE_MARGIN       := 2.16

export MACRO_CHANNEL      := 6.48
export MACRO_HALO         := 4.32
export TAP_DISTANCE       := 25
export POWER_STRIP_HEIGHT := 2.7

export GATHER_KERNEL_PATTERN  := *u_gather*
export SCATTER_KERNEL_PATTERN := *u_scatter*
export BANK_INDEX_REGEXP      := bank[^0-9]*([0-9]+)

export PIN_LAYER_WEST        := M6
export PIN_LAYER_NORTH_SOUTH := M5
# Pin shapes of the released abstract (scripts/pin_table.py). Empty, the pin
# placer places them again within their edges.
export PIN_TABLE             ?= flow/pins.txt

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export SIGNAL_LAYERS := M2-M7
export CLOCK_LAYERS  := M4-M7
export POWER_LAYERS  := M1 M2 M8 M9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_ENABLE_PORT         := scan_en
export CORE_CLOCK_PORT          := clk
export REGISTER_CLOCK_PORT      := reg_clk
export CORE_SCAN_CHAINS         := 7
export CLOCK_GATE_PATTERN       := ICG*
export SYNC_FIRST_STAGE_PATTERN := *first_stage*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY := 0.6
export PLACE_SEED    := 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters of spare cells for metal-only changes (doc/spec.rst, section 13):
# a checkerboard of pitch SPARE_REACH (um) over the area between the macro
# bands, which puts every point of it within that distance of a cluster, two
# clusters beside the register block and each scatter lane, and one on
# reg_clk beside the register port. The make-up of a cluster is one table.
export SPARE_CELLS          := flow/spare_cells.txt
export SPARE_REACH          := 20
export SPARE_REGISTER_BLOCK := ^u_config\.
export SPARE_REGISTER_PORT  := ^u_register_port\.
export SPARE_LANE           := ^u_scatter\.g_lane\[%LANE%\]\.
export SPARE_LANES          := 4
# Delay cell on each scan link into and out of a spare flop, whose hold the
# repair stages could not see while the spare gates were closed, kept with
# the gates open (scan_stitch.tcl)
export SPARE_LINK_CELL      := HB2xp67_ASAP7_75t_R
# The spare check's table of release 1.2's change on the spare kinds, and
# its bound on the distance from a register to the nearest cluster (um):
# the checkerboard's reach with a tenth for the snap to free sites.
export SPARE_MAPPING        := scripts/spare_mapping.txt
# Spare clock gates whose enable an ECO configuration moves from its
# cluster's TIEHI onto a data net (doc/spec.rst, section 13.4). Release
# 2.0.1 moves none.
export SPARE_ECO_GATES      :=
export SPARE_DISTANCE_LIMIT := 22

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is far above M5's, where the
# trunks run.
export CLOCK_WIRE_LAYER := M5
export CLOCK_BUFFER     := BUFx12_ASAP7_75t_L
export CLOCK_MAX_SKEW   := 30
# Further options of the tree builder, as one list. The leaves aim at a
# slew of 50 ps at the registers instead of the libraries' 37.5: at 833 ps
# the tree was built with 1,606 buffers and 420 ps of mean latency at SS,
# against 917 and 360 ps with this aim (run 012b). The latency counts twice
# at the ports, as the 5% derates of the path from the reference register
# and to the capture register, and once more against the resets' 500 ps.
export CLOCK_TREE_OPTIONS ?= -max_slew 50
# The resets' bound leaves about 90 ps after the mean clock arrival that the
# input delay counts from, and a BUFx4 in RVT took 61 of it.
export PORT_BUFFER      := BUFx2_ASAP7_75t_SL

# Margins of timing repair after the tree and at global route (ps). Hold
# keeps 5 in hand there, and the ECO stage repairs it to its own margin on
# the extracted wires. At 833 ps a margin of 20 padded the visibility input
# paths by about 50 ps at SS beyond their hold need, which their setup
# can't spare (run 012c); routing and extraction took up to 15 ps of hold.
export SETUP_MARGIN := 10
export HOLD_MARGIN  := 5

# Slew kept in hand below the Liberty limits (%), since sign-off's extracted
# wires read slower than the estimates.
export SLEW_MARGIN  := 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Detailed routing starts only with setup and hold within this much (ps) of
# met at global route.
export ROUTE_SLACK_LIMIT := 20

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Hold margin of the repair on extracted wires (ps), with ideal edges at the
# data inputs.
export ECO_HOLD_MARGIN := 10

# ----------------------------------------------------------------------------
# Finish and GDS
# ----------------------------------------------------------------------------

export FINISH_INPUT := 9_eco
export FILL_CELLS   := $(foreach vt,$(VT_SUFFIXES),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

export GDS_CELL_FILES  := $(foreach vt,$(VT_SUFFIXES),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY := fakeram
GDS_TECHNOLOGY         := $(PLATFORM_DIR)/KLayout/asap7.lyt

export VIEWS_BUILD := build/views

# The hand-off views serve both grades and are written from the 1.2 GHz
# grade's constraints. Written from the 1.0 GHz ones, the functional models
# differ only in the minimum period of clk, 854.3 ps against 833.0 ps, which
# would bar the views from a 1.2 GHz top (run 012).
VIEWS_SOURCE_FUNC_SDC  := $(GRADE_FUNC_SDC)
VIEWS_SOURCE_SHIFT_SDC := $(GRADE_SHIFT_SDC)

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the hash of its input files and of the settings that
# it names, and is rewritten only when that hash changes. Stages depend on
# stamps, so they are redone when content changes, not when dates do.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(foreach setting,$(1),echo '$(setting)=$($(setting))';) } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

PLATFORM_SETTINGS := SLOW_LIBS TECH_LEF CELL_LEFS MACRO_LEF SITE DONT_USE_CELLS THREADS
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT DIE_MARGIN \
  MACRO_CHANNEL MACRO_HALO TAP_DISTANCE TAP_CELL POWER_STRIP_HEIGHT GATHER_KERNEL_PATTERN \
  SCATTER_KERNEL_PATTERN BANK_INDEX_REGEXP PIN_LAYER_WEST PIN_LAYER_NORTH_SOUTH PIN_TABLE MACRO_CELL
SCAN_SETTINGS := SCAN_ENABLE_PORT CORE_CLOCK_PORT REGISTER_CLOCK_PORT CORE_SCAN_CHAINS \
  CLOCK_GATE_PATTERN SYNC_FIRST_STAGE_PATTERN SPARE_LINK_CELL
SPARE_SETTINGS := SPARE_CELLS SPARE_REACH SPARE_REGISTER_BLOCK SPARE_REGISTER_PORT SPARE_LANE SPARE_LANES \
  SCAN_ENABLE_PORT CORE_CLOCK_PORT REGISTER_CLOCK_PORT
PLACE_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY PLACE_SEED
CTS_SETTINGS := FAST_LIBS CLOCK_WIRE_LAYER CLOCK_BUFFER CLOCK_MAX_SKEW CLOCK_TREE_OPTIONS PORT_BUFFER SCAN_ENABLE_PORT \
  CORE_CLOCK_PORT REGISTER_CLOCK_PORT CLOCK_GATE_PATTERN SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN
ROUTE_SETTINGS := $(CTS_SETTINGS) ROUTE_SLACK_LIMIT
FINISH_SETTINGS := FAST_LIBS FINISH_INPUT FILL_CELLS

STAMPS := $(FLOW_BUILD)/stamps

$(STAMPS)/synth: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl FORCE
	$(call stamp,$(PLATFORM_SETTINGS) VT_SUFFIXES CLOCK_GATE_CELL TOP)
$(STAMPS)/floorplan: flow/floorplan.tcl $(FLOW_SDC) $(FLOW_BUILD)/synth/$(TOP).v $(PIN_TABLE) FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(FLOORPLAN_SETTINGS))
$(STAMPS)/pdn: flow/pdn.tcl $(FLOW_BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(PLATFORM_SETTINGS) MACRO_CELL)
$(STAMPS)/scan_insert: flow/scan_insert.tcl $(FLOW_BUILD)/2_pdn.odb FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(SCAN_SETTINGS))
$(STAMPS)/place: flow/place.tcl $(FLOW_SDC) $(FLOW_BUILD)/3_scan_insert.odb FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(PLACE_SETTINGS))
$(STAMPS)/spares: flow/spares.tcl $(SPARE_CELLS) $(FLOW_BUILD)/4_place.odb FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(SPARE_SETTINGS))
$(STAMPS)/scan_stitch: flow/scan_stitch.tcl $(FLOW_SDC) $(FLOW_BUILD)/4_1_spares.odb FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(SCAN_SETTINGS))
$(STAMPS)/repair: flow/repair.tcl $(FLOW_SDC) $(FLOW_BUILD)/5_scan_stitch.odb FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(PLACE_SETTINGS))
$(STAMPS)/cts: flow/cts.tcl flow/constraints.tcl $(FLOW_SDC) $(FLOW_BUILD)/6_repair.odb FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS))
$(STAMPS)/route: flow/route.tcl flow/constraints.tcl $(FLOW_SDC) $(FLOW_BUILD)/7_cts.odb FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(PLACE_SETTINGS) $(ROUTE_SETTINGS))
$(STAMPS)/eco: flow/eco.tcl flow/constraints.tcl $(FLOW_SDC) $(FLOW_BUILD)/8_route.odb FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(PLACE_SETTINGS) $(ROUTE_SETTINGS) ECO_HOLD_MARGIN)
$(STAMPS)/finish: flow/finish.tcl $(FLOW_SDC) $(FLOW_BUILD)/$(FINISH_INPUT).odb FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(FINISH_SETTINGS))
$(STAMPS)/gds: flow/gds.py $(FLOW_BUILD)/final.def $(GDS_TECHNOLOGY) $(GDS_CELL_FILES) FORCE
	$(call stamp,TECH_LEF CELL_LEFS MACRO_LEF GDS_ALLOW_EMPTY TOP)
$(STAMPS)/views: flow/views.tcl $(VIEWS_SOURCE_FUNC_SDC) $(VIEWS_SOURCE_SHIFT_SDC) $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds FORCE
	$(call stamp,$(PLATFORM_SETTINGS) FAST_LIBS)

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# Synthesis, layout, simulation and equivalence rules; the model has its own.
include $(sort $(wildcard tools/*.mk))

.PHONY: model
model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

.PHONY: synth floorplan pdn scan-insert place spares scan-stitch repair flow placed cts route eco finish gds final views

synth: $(FLOW_BUILD)/synth/$(TOP).v
floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
scan-insert: $(FLOW_BUILD)/3_scan_insert.odb
place: $(FLOW_BUILD)/4_place.odb
spares: $(FLOW_BUILD)/4_1_spares.odb
scan-stitch: $(FLOW_BUILD)/5_scan_stitch.odb
repair: $(FLOW_BUILD)/6_repair.odb
cts: $(FLOW_BUILD)/7_cts.odb
route: $(FLOW_BUILD)/8_route.odb
eco: $(FLOW_BUILD)/9_eco.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
views: $(VIEWS_BUILD)/$(TOP)_fast.lib

# The routed, filled layout and its GDS, which sign-off reads.
final: gds

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb ;
$(FLOW_BUILD)/spare_clusters.txt: $(FLOW_BUILD)/4_1_spares.odb ;

# The placed design with its chains, as CI judges it.
placed: scan-stitch
flow: repair

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout reads the technology from a copy in the build folder whose LEF
# paths are absolute, since relative ones count from the DEF's folder.
GDS_BUILD := $(FLOW_BUILD)/gds

$(FLOW_BUILD)/final.gds: $(STAMPS)/gds
	@mkdir -p $(GDS_BUILD) $(FLOW_BUILD)/logs
	@echo "gds: flow/gds.py, log $(FLOW_BUILD)/logs/gds.log"
	@sed -e 's|<lef-files>[^<]*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF),<lef-files>$(lef)</lef-files>)|' \
	  -e "s|<base-path>[^<]*</base-path>|<base-path>$$(realpath $(GDS_BUILD))</base-path>|" \
	  $(GDS_TECHNOLOGY) > $(GDS_BUILD)/technology.lyt
	@GDS_DEF=$(FLOW_BUILD)/final.def GDS_TECHNOLOGY=$(GDS_BUILD)/technology.lyt GDS_OUT=$@.new GDS_TOP=$(TOP) \
	  klayout -zz -r flow/gds.py > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@mv $@.new $@
	@grep -E '^gds' $(FLOW_BUILD)/logs/gds.log | tail -3

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The abstract and the timing models of both modes are committed in views/ as
# copies of the last build, which sign-off compares with each rebuild.
COMMITTED_VIEWS := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_shift_slow.lib $(TOP)_shift_fast.lib

.PHONY: views-copy views-check views-check-bad
views-copy: views
	@mkdir -p views
	@cp $(addprefix $(VIEWS_BUILD)/,$(COMMITTED_VIEWS)) views/
	@ls -l $(addprefix views/,$(COMMITTED_VIEWS))

# The views are read back as the chip top reads them: the abstract against
# the specified edges and layers, then a top that holds the block as a black
# box under the block's own constraints, in each mode at each corner, with
# the input drivers and with ideal input edges. Its port slacks are compared
# with the block's routed netlist and parasitics under the same constraints.
# The top may read a slack better than the block by VIEWS_TOLERANCE (ps) with
# ideal edges, and by VIEWS_DRIVEN_TOLERANCE with the drivers, which see each
# input's wire lumped into one pin capacitance.
VIEWS_CHECK_BUILD  ?= build/checks/views
VIEWS_CHECK_REPORT ?= build/checks/views_check.txt
# The views and the routed netlist that they are compared with
VIEWS_CHECK_DIR     ?= $(VIEWS_BUILD)
VIEWS_CHECK_NETLIST ?= $(FLOW_BUILD)/final.v
VIEWS_CHECK       := openroad -exit -no_splash -threads 4
VIEWS_SESSIONS    := abstract \
                     $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach pass,driven ideal, \
                       block:$(mode):$(corner):$(pass) top:$(mode):$(corner):$(pass))))
export VIEWS_TOLERANCE        := 3
export VIEWS_DRIVEN_TOLERANCE := 10
# Constraints of each mode, as specified; the ideal pass reads copies
# without the input drivers, written into the work folder. The 1.2 GHz
# grade reads the same views under its own constraints (check-own-1200).
export VIEWS_FUNC_SDC  ?= $(FUNC_SDC)
export VIEWS_SHIFT_SDC ?= $(SHIFT_SDC)

# $(1) LEF abstract, $(2) sessions, $(3) folder of the models and SPEF,
# $(4) work folder, $(5) report
define views_check
rm -rf $(4) && mkdir -p $(4)/sdc; \
for mode in func shift; do \
  sdc=$$([ $$mode = func ] && echo $(VIEWS_FUNC_SDC) || echo $(VIEWS_SHIFT_SDC)); \
  grep -q '^set_driving_cell' $$sdc || { echo "views-check: no set_driving_cell in $$sdc"; exit 1; }; \
  sed '/^set_driving_cell/d' $$sdc > $(4)/sdc/$(TOP)_$${mode}_views.sdc; \
done; \
export VIEWS_WORK=$(4) VIEWS_DIR=$(3) VIEWS_SDC_DIR=$(4)/sdc VIEWS_LEF=$(1) VIEWS_SESSIONS="$(strip $(2))" \
  VIEWS_NETLIST=$(VIEWS_CHECK_NETLIST) VIEWS_REPORT=$(5); \
for session in $(2); do \
  IFS=: read -r step mode corner pass <<< "$$session"; \
  log=$(4)/$$(echo $$session | tr : _).log; \
  echo "views-check: $$step $$mode $$corner $$pass, log $$log"; \
  VIEWS_STEP=$$step VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_PASS=$$pass \
    $(VIEWS_CHECK) scripts/check_views.tcl > $$log 2>&1 || true; \
done; \
VIEWS_STEP=summary $(VIEWS_CHECK) scripts/check_views.tcl > $(4)/summary.log 2>&1
endef

views-check: $(VIEWS_CHECK_DIR)/$(TOP)_fast.lib $(VIEWS_CHECK_NETLIST)
	@mkdir -p $(dir $(VIEWS_CHECK_REPORT))
	@$(call views_check,$(VIEWS_CHECK_DIR)/$(TOP).lef,$(VIEWS_SESSIONS),$(VIEWS_CHECK_DIR),$(VIEWS_CHECK_BUILD),$(VIEWS_CHECK_REPORT)); \
	  status=$$?; \
	  grep -E '^(FAIL|VIEWS|(func|shift) +(slow|fast) +(driven|ideal) +(tile|visibility|register|scan|resets) |[0-9]+ entries)' \
	    $(VIEWS_CHECK_REPORT); \
	  if [ $$status -eq 0 ] && grep -q '^VIEWS PASS' $(VIEWS_CHECK_REPORT); then true; \
	  elif grep -q '^VIEWS FAIL' $(VIEWS_CHECK_REPORT); then false; \
	  else tail -20 $(VIEWS_CHECK_BUILD)/summary.log; echo "views-check did not run to its verdict"; false; fi

# An abstract with tile_out_last moved to the north edge, and a shift model
# at SS without the arcs of scan_out[3], read in place of the built ones.
# This passes only if every step ran and the check refused both.
VIEWS_BAD_LEF      := tests/cases/bad_views.lef
VIEWS_BAD_SHIFT    := tests/cases/bad_views_shift.sed
VIEWS_BAD_MODELS   := $(VIEWS_CHECK_BUILD)_bad_models
VIEWS_BAD_SESSIONS := abstract block:shift:slow:ideal top:shift:slow:ideal

views-check-bad: $(VIEWS_BAD_LEF) $(VIEWS_BAD_SHIFT) $(VIEWS_BUILD)/$(TOP)_fast.lib $(FLOW_BUILD)/final.v
	@rm -rf $(VIEWS_BAD_MODELS) && mkdir -p $(VIEWS_BAD_MODELS)
	@for file in $(VIEWS_BUILD)/*; do ln -s "$$(realpath $$file)" $(VIEWS_BAD_MODELS)/; done
	@rm $(VIEWS_BAD_MODELS)/$(TOP)_shift_slow.lib
	@sed -f $(VIEWS_BAD_SHIFT) $(VIEWS_BUILD)/$(TOP)_shift_slow.lib > $(VIEWS_BAD_MODELS)/$(TOP)_shift_slow.lib
	@! cmp -s $(VIEWS_BUILD)/$(TOP)_shift_slow.lib $(VIEWS_BAD_MODELS)/$(TOP)_shift_slow.lib
	@$(call views_check,$(VIEWS_BAD_LEF),$(VIEWS_BAD_SESSIONS),$(VIEWS_BAD_MODELS),$(VIEWS_CHECK_BUILD)_bad,build/checks/views_check_bad.txt); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL [0-9]* signal pins off their edge' build/checks/views_check_bad.txt \
	     && grep -q '^FAIL shift slow ideal: [0-9]* scan ports, 1 not timed .*(scan_out\[3\])$$' build/checks/views_check_bad.txt \
	     && ! grep -q '^FAIL step' build/checks/views_check_bad.txt; then \
	    grep '^FAIL' build/checks/views_check_bad.txt; echo "views-check refused the bad abstract and shift model, as it must"; \
	  elif [ $$status -eq 0 ]; then \
	    cat build/checks/views_check_bad.txt; echo "views-check passed a bad abstract and shift model"; false; \
	  else tail -20 $(VIEWS_CHECK_BUILD)_bad/summary.log; echo "views-check did not refuse both for the expected reasons"; false; fi

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

IMAGE_DEF ?= $(FLOW_BUILD)/final.def

.PHONY: image
image: $(FLOW_BUILD)/layout.png
$(FLOW_BUILD)/layout.png: $(IMAGE_DEF) scripts/image.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	@IMAGE_DEF=$(IMAGE_DEF) IMAGE_FILE=$@ IMAGE_RESOLUTION=0.38 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) scripts/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/image.log; exit 1; }

# ----------------------------------------------------------------------------
# Unit size
# ----------------------------------------------------------------------------

# Cells, registers and area of each unit of the flow's netlist, with the run
# that keeps every module as a second count. The totals must equal those of
# the synthesis report.
UNIT_SIZE_BUILD := build/unit_size
UNIT_ROWS       := scripts/unit_rows.txt
SYNTH_RESULTS   := $(FLOW_BUILD)/synth/results.txt
UNIT_SIZE       := python3 scripts/unit_size.py --rows $(UNIT_ROWS) --liberty $(SLOW_LIBS)

.PHONY: unit-size unit-size-bad
unit-size: $(FLOW_BUILD)/synth/$(TOP).v $(KEPT_BUILD)/$(TOP)_flat.v scripts/unit_size.py $(UNIT_ROWS)
	@mkdir -p $(UNIT_SIZE_BUILD)
	@cells=$$(awk '$$1 == "cells" {print $$2}' $(SYNTH_RESULTS)); \
	registers=$$(awk '$$1 == "registers" {print $$2}' $(SYNTH_RESULTS)); \
	if [ -z "$$cells" ] || [ -z "$$registers" ]; then \
	  echo "SIZE FAIL: no cell or register count in $(SYNTH_RESULTS)"; exit 1; \
	fi; \
	commit=$$(git rev-parse --short HEAD) || exit 1; \
	git diff --quiet HEAD -- $(RTL_FILES) $(FLOW_SDC) tools Makefile || commit="$$commit with uncommitted changes"; \
	$(UNIT_SIZE) --netlist $(FLOW_BUILD)/synth/$(TOP).v --label "make synth at commit $$commit" \
	  --compare $(KEPT_BUILD)/$(TOP)_flat.v --compare-label "every module kept, make unit-size at commit $$commit" \
	  --expect-cells $$cells --expect-registers $$registers \
	  --rst $(UNIT_SIZE_BUILD)/unit_size.rst --markdown $(UNIT_SIZE_BUILD)/unit_size.md \
	  --assignments $(UNIT_SIZE_BUILD)/cells.txt > $(UNIT_SIZE_BUILD)/unit_size.log 2>&1; \
	status=$$?; \
	cat $(UNIT_SIZE_BUILD)/unit_size.log; \
	exit $$status

# A netlist with a register that no row claims. The target passes only if
# the table is refused for that register.
unit-size-bad:
	@mkdir -p $(UNIT_SIZE_BUILD)
	@$(UNIT_SIZE) --netlist tests/cases/bad_unit_netlist.v --label "bad case" \
	  > $(UNIT_SIZE_BUILD)/bad.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^SIZE FAIL: register u_spare\..* matches no row' $(UNIT_SIZE_BUILD)/bad.log; then \
	  grep '^SIZE FAIL' $(UNIT_SIZE_BUILD)/bad.log; echo "unit size refused the bad netlist, as it must"; \
	elif [ $$status -eq 0 ]; then \
	  tail -5 $(UNIT_SIZE_BUILD)/bad.log; echo "unit size passed a bad netlist"; exit 1; \
	else \
	  tail -20 $(UNIT_SIZE_BUILD)/bad.log; echo "unit size failed for another reason, log $(UNIT_SIZE_BUILD)/bad.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

CHECK_DEF ?= $(FLOW_BUILD)/5_scan_stitch.def
CHECK_FLOORPLAN_DEF ?= $(FLOW_BUILD)/1_floorplan.def
CHECK_BAD_DEF := tests/cases/bad_floorplan.def

define check_floorplan
CHECK_DEF=$(1) CHECK_FLOORPLAN_DEF=$(2) \
  openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl
endef

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_BUILD)/5_scan_stitch.odb
	@mkdir -p $(FLOW_BUILD)/logs
	@$(call check_floorplan,$(CHECK_DEF),$(CHECK_FLOORPLAN_DEF)) > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|  |check_floorplan|Error)' $(FLOW_BUILD)/logs/check_floorplan.log; \
	  exit $$status

# The check must refuse a placement whose macros, pins and chains break the
# plan; it passes only if the check fails.
check-floorplan-bad: $(CHECK_BAD_DEF)
	@mkdir -p $(FLOW_BUILD)/logs
	@if $(call check_floorplan,$(CHECK_BAD_DEF),$(CHECK_BAD_DEF)) > $(FLOW_BUILD)/logs/check_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/logs/check_bad.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	elif ! grep -q '^check_floorplan: [0-9]* failed' $(FLOW_BUILD)/logs/check_bad.log; then \
	  tail -20 $(FLOW_BUILD)/logs/check_bad.log; echo "check_floorplan did not run to its verdict"; exit 1; \
	else \
	  grep '^FAIL' $(FLOW_BUILD)/logs/check_bad.log; echo "check_floorplan refused the bad floorplan, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Timing by path class
# ----------------------------------------------------------------------------

# Setup at SS and hold at FF, each in a session of its own, since a session
# with both corners loaded mixes their figures. A corner takes its SPEF from
# TIMING_SPEF_SLOW or TIMING_SPEF_FAST (sign-off writes them under
# build/signoff/mce/parasitics), and without one the routed wires are
# extracted. TIMING_SDC gives the constraints. The targets read the layout
# as it stands and build none.
TIMING_DEF              ?= $(FLOW_BUILD)/final.def
TIMING_SDC              ?= $(FUNC_SDC)
TIMING_BUILD            ?= build/checks
TIMING_THREADS          := 4
export TIMING_CLASSES   ?= scripts/path_classes.txt
export TIMING_SPEF_SLOW ?=
export TIMING_SPEF_FAST ?=
TIMING_BAD_CLASSES      := tests/cases/bad_path_classes.txt

# $(1) corner, $(2) class table, $(3) record, $(4) log
define timing_classes
CHECK_LAYOUT_DEF=$(TIMING_DEF) CHECK_SDC=$(TIMING_SDC) TIMING_CORNER=$(1) TIMING_CLASSES=$(2) TIMING_RECORD=$(3) \
  openroad -exit -no_splash -threads $(TIMING_THREADS) scripts/timing_classes.tcl > $(4) 2>&1
endef

.PHONY: timing-classes timing-classes-bad timing-classes-1200
timing-classes:
	@mkdir -p $(TIMING_BUILD)
	@for corner in slow fast; do \
	  log=$(TIMING_BUILD)/timing_classes_$$corner.log; \
	  echo "timing-classes: $(TIMING_DEF) under $(TIMING_SDC) at the $$corner corner, log $$log"; \
	  $(call timing_classes,$$corner,$(TIMING_CLASSES),$(TIMING_BUILD)/timing_classes_$$corner.txt,$$log); \
	  status=$$?; \
	  grep -E '^(FAIL|parasitics:|clocks:|farthest bank:|least-slack bank:)' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^TIMING CLASSES DONE' $$log; then \
	    grep -q '^TIMING CLASSES FAIL' $$log || { tail -20 $$log; echo "timing-classes did not run to its end"; }; \
	    exit 1; \
	  fi; \
	done
	@cat $(TIMING_BUILD)/timing_classes_slow.txt $(TIMING_BUILD)/timing_classes_fast.txt > $(TIMING_BUILD)/timing_classes.txt
	@cat $(TIMING_BUILD)/timing_classes.txt

# A class table whose scatter loop names in-flight registers that the layout
# lacks. It passes only if the script refuses it for those registers.
timing-classes-bad: $(TIMING_BAD_CLASSES)
	@mkdir -p $(TIMING_BUILD)
	@log=$(TIMING_BUILD)/timing_classes_bad.log; \
	if $(call timing_classes,slow,$(TIMING_BAD_CLASSES),$(TIMING_BUILD)/timing_classes_bad.txt,$$log); then \
	  echo "timing_classes.tcl passed a bad class table"; exit 1; \
	elif ! grep -q '^TIMING CLASSES FAIL' $$log; then \
	  tail -20 $$log; echo "timing_classes.tcl did not run to its verdict"; exit 1; \
	elif ! grep -q "^FAIL class scatter_loop, step compare .*u_forward.* matches nothing in the layout" $$log; then \
	  grep '^FAIL' $$log; echo "timing_classes.tcl refused the table, but not for the missing in-flight registers"; exit 1; \
	else \
	  grep '^FAIL' $$log; echo "timing_classes.tcl refused the bad class table, as it must"; \
	fi

# The 1.2 GHz grade's constraints on the layout as it stands, with the SPEF
# of sign-off's run of that grade, which must be run first:
#   signoff run signoff/mce_1200.toml -j 8
# Empty TIMING_1200_SPEF_SLOW and _FAST extract the wires instead.
TIMING_1200_SPEF_SLOW ?= build/signoff/mce_1200/parasitics/SS.spef
TIMING_1200_SPEF_FAST ?= build/signoff/mce_1200/parasitics/FF.spef

timing-classes-1200:
	@$(MAKE) --no-print-directory timing-classes TIMING_SDC=$(GRADE_FUNC_SDC) TIMING_BUILD=build/checks/1200 \
	  TIMING_SPEF_SLOW=$(TIMING_1200_SPEF_SLOW) TIMING_SPEF_FAST=$(TIMING_1200_SPEF_FAST)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-bench signoff-bench-1200 signoff-early signoff-early-1200 signoff
signoff-bench:
	signoff run signoff/mce.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# The same bench at the 1.2 GHz grade's 0.833 ns core period.
signoff-bench-1200:
	signoff run signoff/mce_1200.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_1200

signoff-early: $(FLOW_BUILD)/5_scan_stitch.odb
	signoff run signoff/mce.toml -j $(THREADS) --early $(FLOW_BUILD)/5_scan_stitch.def

# The same placed layout under the 1.2 GHz grade's constraints.
signoff-early-1200: $(FLOW_BUILD)/5_scan_stitch.odb
	signoff run signoff/mce_1200.toml -j $(THREADS) --early $(FLOW_BUILD)/5_scan_stitch.def

# The whole sign-off of both grades on the one layout: the routed layout and
# its views, the command for each configuration, the equivalence of the
# final netlist and the project's own checks at both periods, each run even
# when an earlier one failed. The command writes each configuration's
# figures to runs/signoff.csv. The runs go one after the other, since
# each takes most of the memory.
signoff: final views
	@status=0; \
	signoff run signoff/mce.toml -j $(THREADS) --record || status=1; \
	signoff run signoff/mce_1200.toml -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory equivalence-final || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	$(MAKE) --no-print-directory check-own-1200 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# The 1.2 GHz grade's own checks
# ----------------------------------------------------------------------------

# The checks whose figures depend on the core period, run on the same layout
# under the grade's constraints: the idle ratio from the bench's activity at
# 0.833 ns, the clock trees against 5% of 833 ps, every bank's read within
# its cycles, and the views read back under the grade's constraints. The
# SLVT share and the scan chains are the layout's alone and are run again
# beside them. The floorplan check is the same in both grades (CI).
GRADE_PERIOD_NS   := 0.833
GRADE_CHECK_BUILD := build/checks/1200
GRADE_OWN_CHECKS  := check-scan check-idle check-slvt check-clocks check-bank-path check-spares check-spare-timing \
                     views-check

.PHONY: check-own-1200
check-own-1200:
	@$(MAKE) --no-print-directory check-own OWN_CHECKS="$(GRADE_OWN_CHECKS)" CHECK_BUILD=$(GRADE_CHECK_BUILD) \
	  CHECK_SDC=$(GRADE_FUNC_SDC) SPARE_TIMING_SDC=$(GRADE_SHIFT_SDC) CHECK_PERIOD_NS=$(GRADE_PERIOD_NS) \
	  FLOORPLAN_RECORD=$(GRADE_CHECK_BUILD)/floorplan_record.txt \
	  VIEWS_FUNC_SDC=$(GRADE_FUNC_SDC) VIEWS_SHIFT_SDC=$(GRADE_SHIFT_SDC) \
	  VIEWS_CHECK_BUILD=$(GRADE_CHECK_BUILD)/views VIEWS_CHECK_REPORT=$(GRADE_CHECK_BUILD)/views_check.txt

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# Every result from the committed files: the final database and its
# views, sign-off of both grades, the final netlist's equivalence, the own
# checks at both periods and the timing record by path class on each run's
# parasitics, and the picture of the layout. Each runs even when an earlier
# one failed, and the record reads all of them. Each configuration runs under
# the release bars, unless rows of its own stand in tb/pending: it then runs
# without them, and the record says that it is not signed off. A checkout with changes is built, but its
# record says so and fails.
RELEASE_BUILD := build/release

.PHONY: release
release:
	@rm -rf $(RELEASE_BUILD) && mkdir -p $(RELEASE_BUILD)
	@echo "$$(git rev-parse HEAD) $$(test -z "$$(git status --porcelain)" && echo clean || echo changed)" \
	  > $(RELEASE_BUILD)/commit.txt
	@cat $(RELEASE_BUILD)/commit.txt
	$(MAKE) --no-print-directory final views
	@cp $(FLOW_BUILD)/9_eco_record.txt $(RELEASE_BUILD)/eco_record.txt
	-bars=$$(grep -q '^mce:' tb/pending || echo --release); \
	  signoff run signoff/mce.toml -j $(THREADS) $$bars 2>&1 | tee $(RELEASE_BUILD)/signoff.log
	-cp build/signoff/mce/report.json $(RELEASE_BUILD)/report.json
	-bars=$$(grep -q '^mce_1200:' tb/pending || echo --release); \
	  signoff run signoff/mce_1200.toml -j $(THREADS) $$bars 2>&1 | tee $(RELEASE_BUILD)/signoff_1200.log
	-cp build/signoff/mce_1200/report.json $(RELEASE_BUILD)/report_1200.json
	-$(MAKE) --no-print-directory equivalence-final
	-cp $(FLOW_BUILD)/equivalence_final/verdict.txt $(RELEASE_BUILD)/equivalence.log
	-$(MAKE) --no-print-directory check-own 2>&1 | tee $(RELEASE_BUILD)/own.log
	-$(MAKE) --no-print-directory check-own-1200 2>&1 | tee $(RELEASE_BUILD)/own_1200.log
	-$(MAKE) --no-print-directory timing-classes TIMING_SPEF_SLOW=build/signoff/mce/parasitics/SS.spef \
	  TIMING_SPEF_FAST=build/signoff/mce/parasitics/FF.spef 2>&1 | tee $(RELEASE_BUILD)/timing.log
	-$(MAKE) --no-print-directory timing-classes-1200 2>&1 | tee $(RELEASE_BUILD)/timing_1200.log
	-$(MAKE) --no-print-directory image
	@python3 scripts/release_record.py $(RELEASE_BUILD) > $(RELEASE_BUILD)/record.txt; \
	  status=$$?; cat $(RELEASE_BUILD)/record.txt; exit $$status

# Run 009's logs with a failed sign-off planted. The record must read every
# log and fail for that verdict alone.
.PHONY: release-record-bad
release-record-bad:
	@mkdir -p $(RELEASE_BUILD)_bad
	@python3 scripts/release_record.py tests/cases/bad_release > $(RELEASE_BUILD)_bad/record.txt \
	  2> $(RELEASE_BUILD)_bad/errors.txt; \
	status=$$?; \
	if [ $$status -eq 1 ] && [ "$$(tail -1 $(RELEASE_BUILD)_bad/record.txt)" = "RELEASE FAIL: mce sign-off FAIL" ]; then \
	  tail -1 $(RELEASE_BUILD)_bad/record.txt; echo "release_record refused the failed sign-off, as it must"; \
	elif [ $$status -eq 0 ]; then \
	  echo "release_record passed a failed sign-off"; exit 1; \
	else \
	  cat $(RELEASE_BUILD)_bad/errors.txt; tail -1 $(RELEASE_BUILD)_bad/record.txt; \
	  echo "release_record refused the folder for another reason (exit $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

CI_STEPS := bench signoff-bench signoff-bench-1200 \
            placed equivalence signoff-early signoff-early-1200 check-floorplan \
            check-floorplan-bad \
            release-record-bad unit-size unit-size-bad

# Each step runs even when an earlier one failed, and the last line counts them.
.PHONY: ci
ci:
	@mkdir -p $(FLOW_BUILD)/logs
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
