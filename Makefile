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
export FLOW_SDC       := constraints/layout_2.0.1.sdc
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
# Each make writes its own scratch copy, so that two makes side by side
# (make release) never meet on one.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(foreach setting,$(1),echo '$(setting)=$($(setting))';) } \
	  | sha256sum > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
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
# ECO folders
# ----------------------------------------------------------------------------

# Release 2.2 is a metal-only ECO on the release 2.0.1 database (section
# ECO below). It makes two changes, each with its folder of patches and pin
# changes, and the stage's scripts are in the first.
ECO_DIR       := eco/clip_status
ECO_CHANGES   := eco/clip_status eco/unload_order
ECO_BUILD     := build/eco
ECO_SOURCE    := $(ECO_BUILD)/src
ECO_STAMPS    := $(ECO_BUILD)/stamps
ECO_LOGS      := $(ECO_BUILD)/logs
ECO_FLOW      := $(ECO_BUILD)/flow
ECO_VIEWS     := $(ECO_BUILD)/views
ECO_PATCHES   := $(ECO_DIR)/rtl.patch $(ECO_DIR)/model.patch $(ECO_DIR)/tb.patch $(ECO_DIR)/path_classes.patch \
                 eco/unload_order/rtl.patch eco/unload_order/tb.patch eco/unload_order/path_classes.patch
ECO_INPUTS    := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.sv)) model/mce_model_pkg.sv scripts/path_classes.txt
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_DESIGNS   := design_eco.json design_1200_eco.json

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

# The whole sign-off of both grades on the release 2.0.1 layout and on the
# release 2.2 ECO: each layout and its views, the command for each
# configuration, the equivalence of each final netlist and the project's own
# checks at both periods, each run even when an earlier one failed. The
# command writes each configuration's figures to runs/signoff.csv. The runs
# go one after the other, since each takes most of the memory.
signoff: final views
	@status=0; \
	signoff run signoff/mce.toml -j $(THREADS) --record || status=1; \
	signoff run signoff/mce_1200.toml -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory equivalence-final || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	$(MAKE) --no-print-directory check-own-1200 || status=1; \
	$(MAKE) --no-print-directory eco eco-sources || status=1; \
	signoff run signoff/mce_eco.toml -j $(THREADS) --record || status=1; \
	signoff run signoff/mce_1200_eco.toml -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory check-own-eco || status=1; \
	$(MAKE) --no-print-directory check-own-1200-eco || status=1; \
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
# ECO: clipped-visibility status and unload order (release 2.2)
# ----------------------------------------------------------------------------

# Release 2.2 is a metal-only ECO on the release 2.0.1 database. Its changes
# to the RTL, the bench, the reference model and the path classes are
# patches in eco/clip_status (release 2.1) and eco/unload_order, applied in
# that order to copies under build/eco/src (the folders are set before the
# tool rules, section ECO folders). The release 2.0.1 sources and their
# database stay as they are.

$(ECO_STAMPS)/sources: $(ECO_INPUTS) $(ECO_PATCHES) FORCE
	$(call stamp,)

$(ECO_SOURCE)/applied: $(ECO_STAMPS)/sources
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/scripts
	@cp -r rtl tb model $(ECO_SOURCE)/
	@cp scripts/path_classes.txt $(ECO_SOURCE)/scripts/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCE)"

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-views eco-views-copy eco
eco-sources: $(ECO_SOURCE)/applied

# The patched files come with the mark, and their content makes the stamp.
$(ECO_RTL_FILES): $(ECO_SOURCE)/applied ;

$(ECO_STAMPS)/synth: $(ECO_SOURCE)/applied $(ECO_RTL_FILES) $(FLOW_SDC) tools/synth.tcl FORCE
	$(call stamp,$(PLATFORM_SETTINGS) VT_SUFFIXES CLOCK_GATE_CELL TOP)

eco-synth: $(ECO_BUILD)/synth/$(TOP).v

# The ECO stage reads the release 2.0.1 final database and the table of pin
# changes, and routes the touched nets on ECO_ROUTE_LAYERS with every other
# net's wiring held, so that the layers above stay as they are.
export ECO_FLOW_BUILD   := $(ECO_FLOW)
export ECO_START        := $(FLOW_BUILD)/final.odb
export ECO_TABLE        := $(ECO_BUILD)/changes.txt
export ECO_ROUTE_LAYERS := M2-M5
export ECO_SCRIPTS      := scripts
export ECO_SDC          := $(GRADE_FUNC_SDC)
ECO_STAGE_FILES         := $(ECO_DIR)/eco.tcl $(ECO_DIR)/route.tcl $(ECO_DIR)/splice.py $(ECO_DIR)/finish.tcl \
                           $(ECO_DIR)/record.py scripts/gate_library.tcl

# The stage reads one table, the changes' tables in order.
$(ECO_TABLE): $(addsuffix /changes.txt,$(ECO_CHANGES))
	@mkdir -p $(@D)
	@cat $^ > $@

$(ECO_STAMPS)/layout: $(ECO_STAGE_FILES) $(ECO_TABLE) $(ECO_SDC) $(ECO_START) $(FLOW_BUILD)/final.def FORCE
	$(call stamp,$(PLATFORM_SETTINGS) FAST_LIBS ECO_ROUTE_LAYERS)

eco-layout: $(ECO_FLOW)/final.odb

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.odb ;

# The ECO database's GDS, merged as the base's is
ECO_GDS_BUILD := $(ECO_FLOW)/gds

$(ECO_STAMPS)/gds: flow/gds.py $(ECO_FLOW)/final.def $(GDS_TECHNOLOGY) $(GDS_CELL_FILES) FORCE
	$(call stamp,TECH_LEF CELL_LEFS MACRO_LEF GDS_ALLOW_EMPTY TOP)

$(ECO_FLOW)/final.gds: $(ECO_STAMPS)/gds
	@mkdir -p $(ECO_GDS_BUILD) $(ECO_LOGS)
	@echo "gds: flow/gds.py on the ECO database, log $(ECO_LOGS)/gds.log"
	@sed -e 's|<lef-files>[^<]*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF),<lef-files>$(lef)</lef-files>)|' \
	  -e "s|<base-path>[^<]*</base-path>|<base-path>$$(realpath $(ECO_GDS_BUILD))</base-path>|" \
	  $(GDS_TECHNOLOGY) > $(ECO_GDS_BUILD)/technology.lyt
	@GDS_DEF=$(ECO_FLOW)/final.def GDS_TECHNOLOGY=$(ECO_GDS_BUILD)/technology.lyt GDS_OUT=$@.new GDS_TOP=$(TOP) \
	  klayout -zz -r flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@mv $@.new $@
	@grep -E '^gds' $(ECO_LOGS)/gds.log | tail -3

$(ECO_STAMPS)/views: flow/views.tcl $(VIEWS_SOURCE_FUNC_SDC) $(VIEWS_SOURCE_SHIFT_SDC) $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds FORCE
	$(call stamp,$(PLATFORM_SETTINGS) FAST_LIBS)

eco-gds: $(ECO_FLOW)/final.gds
eco-views: $(ECO_VIEWS)/$(TOP)_fast.lib

# The ECO's abstract and models are committed in views/eco/ beside the
# base's.
eco-views-copy: eco-views
	@mkdir -p views/eco
	@cp $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS)) views/eco/
	@ls -l $(addprefix views/eco/,$(COMMITTED_VIEWS))

# Everything that the ECO's sign-off reads
eco: eco-synth eco-gds eco-views

# Mask list of the ECO
# The GDS layers whose flattened shapes differ between the base and the ECO
# layout, for the hand-off of the metal-only ECO. The targets read the GDS
# files as they stand and build neither, so make eco-gds runs first.
MASK_BASE       ?= $(FLOW_BUILD)/final.gds
MASK_ECO        ?= $(ECO_FLOW)/final.gds
MASK_REPORT     ?= $(ECO_BUILD)/mask_list.txt
MASK_TEST_BUILD ?= build/checks/mask_list
MASK_THREADS    := 4
MASK_ADDED_GDS  := $(MASK_TEST_BUILD)/added_shape.gds

# $(1) base GDS, $(2) ECO GDS, $(3) report, $(4) log
define mask_list
rm -f $(3); \
klayout -zz -r scripts/mask_list.py -rd base=$(1) -rd eco=$(2) -rd top=$(TOP) -rd report=$(3) \
  -rd threads=$(MASK_THREADS) > $(4) 2>&1
endef

.PHONY: mask-list mask-list-same mask-list-bad
mask-list:
	@mkdir -p $(dir $(MASK_REPORT))
	@echo "mask-list: $(MASK_BASE) against $(MASK_ECO), report $(MASK_REPORT)"
	@$(call mask_list,$(MASK_BASE),$(MASK_ECO),$(MASK_REPORT),$(basename $(MASK_REPORT)).log); \
	status=$$?; \
	if [ $$status -eq 0 ] && tail -1 $(MASK_REPORT) | grep -q '^MASK LIST PASS' \
	   && grep -q '^MASKS [0-9]* changed' $(MASK_REPORT); then \
	  sed -n '/^layer /,$$p' $(MASK_REPORT); \
	elif grep -q '^MASK LIST FAIL' $(basename $(MASK_REPORT)).log; then \
	  grep '^FAIL' $(basename $(MASK_REPORT)).log; false; \
	else tail -20 $(basename $(MASK_REPORT)).log; echo "mask list did not run to its verdict"; false; fi

# The base GDS against itself. It passes only if no layer is listed.
mask-list-same:
	@mkdir -p $(MASK_TEST_BUILD)
	@$(call mask_list,$(MASK_BASE),$(MASK_BASE),$(MASK_TEST_BUILD)/same.txt,$(MASK_TEST_BUILD)/same.log); \
	status=$$?; \
	if [ $$status -eq 0 ] && tail -1 $(MASK_TEST_BUILD)/same.txt | grep -q '^MASK LIST PASS' \
	   && grep -qx 'MASKS 0 changed' $(MASK_TEST_BUILD)/same.txt; then \
	  tail -2 $(MASK_TEST_BUILD)/same.txt; echo "mask list found no change between the base and itself, as it must"; \
	elif [ $$status -eq 0 ]; then \
	  sed -n '/^layer /,$$p' $(MASK_TEST_BUILD)/same.txt; echo "mask list found changes between the base and itself"; false; \
	else tail -20 $(MASK_TEST_BUILD)/same.log; echo "mask list did not run to its verdict, log $(MASK_TEST_BUILD)/same.log"; false; fi

# The base GDS with one M5 rectangle of 1 x 0.5 um added in the top cell,
# clear of every other M5 shape, by tests/cases/mask_list_added_shape.py.
# It passes only if M5 alone is listed, with that rectangle as its XOR.
mask-list-bad:
	@mkdir -p $(MASK_TEST_BUILD)
	@klayout -zz -r tests/cases/mask_list_added_shape.py -rd base=$(MASK_BASE) -rd out=$(MASK_ADDED_GDS) -rd top=$(TOP) \
	  > $(MASK_TEST_BUILD)/added_shape.log 2>&1 || { tail -5 $(MASK_TEST_BUILD)/added_shape.log; exit 1; }
	@$(call mask_list,$(MASK_BASE),$(MASK_ADDED_GDS),$(MASK_TEST_BUILD)/bad.txt,$(MASK_TEST_BUILD)/bad.log); \
	status=$$?; \
	if [ $$status -eq 0 ] && tail -1 $(MASK_TEST_BUILD)/bad.txt | grep -q '^MASK LIST PASS' \
	   && grep -qx 'MASKS 1 changed: M5' $(MASK_TEST_BUILD)/bad.txt \
	   && [ "$$(grep -cE '^[0-9]+/[0-9]+ ' $(MASK_TEST_BUILD)/bad.txt)" -eq 1 ] \
	   && grep -qE '^50/0 +M5 +1 +0\.5000 +0$$' $(MASK_TEST_BUILD)/bad.txt; then \
	  sed -n '/^50\/0 /p;/^MASKS /p' $(MASK_TEST_BUILD)/bad.txt; echo "mask list found the added M5 rectangle alone, as it must"; \
	elif [ $$status -eq 0 ]; then \
	  sed -n '/^layer /,$$p' $(MASK_TEST_BUILD)/bad.txt; echo "mask list did not find the added M5 rectangle alone"; false; \
	else tail -20 $(MASK_TEST_BUILD)/bad.log; echo "mask list did not run to its verdict, log $(MASK_TEST_BUILD)/bad.log"; false; fi

# The picture of the ECO's layout
.PHONY: eco-image
eco-image: $(ECO_FLOW)/layout.png
$(ECO_FLOW)/layout.png: $(ECO_FLOW)/final.def scripts/image.tcl
	@mkdir -p $(ECO_LOGS)
	@IMAGE_DEF=$(ECO_FLOW)/final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.38 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) scripts/image.tcl > $(ECO_LOGS)/image.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/image.log; exit 1; }

# The project's own checks on the ECO's database at both periods, with the
# patched bench's activity, the ECO's views and the spare check reading the
# ECO's table. The bad inputs are the base's (check-own), since the scripts
# are the same, and the spare check's own ECO case. The 1.0 GHz run also
# tries the mask list on two equal GDS and on one with a shape added, and
# the ECO's equivalence job on a netlist with a wrong ID term.
ECO_CHECKS      := check-scan check-xprop check-idle check-slvt check-clocks check-bank-path check-spares \
                   check-spares-eco-bad check-spare-timing views-check
ECO_CHECK_FILES := CHECK_NETLIST=$(ECO_FLOW)/final.v CHECK_LAYOUT_DEF=$(ECO_FLOW)/final.def \
                   VIEWS_CHECK_DIR=$(ECO_VIEWS) VIEWS_CHECK_NETLIST=$(ECO_FLOW)/final.v SPARE_ECO_TABLE=$(ECO_TABLE) \
                   SIM_MODELS="$(ECO_SOURCE)/rtl/mce_pkg.sv $(sort $(wildcard tb/models/*.sv))" \
                   POWER_BENCH="$(ECO_SOURCE)/model/mce_model_pkg.sv $(ECO_SOURCE)/tb/mce_tb.sv"

.PHONY: check-own-eco check-own-1200-eco timing-classes-eco timing-classes-1200-eco
check-own-eco: eco eco-sources
	@$(MAKE) --no-print-directory check-own OWN_CHECKS="$(ECO_CHECKS) mask-list-same mask-list-bad eco-equivalence-bad" \
	  CHECK_BUILD=build/checks/eco \
	  FLOORPLAN_RECORD=build/checks/eco/floorplan_record.txt $(ECO_CHECK_FILES) \
	  VIEWS_CHECK_BUILD=build/checks/eco/views VIEWS_CHECK_REPORT=build/checks/eco/views_check.txt

check-own-1200-eco: eco eco-sources
	@$(MAKE) --no-print-directory check-own OWN_CHECKS="$(ECO_CHECKS)" CHECK_BUILD=build/checks/eco_1200 \
	  CHECK_SDC=$(GRADE_FUNC_SDC) SPARE_TIMING_SDC=$(GRADE_SHIFT_SDC) CHECK_PERIOD_NS=$(GRADE_PERIOD_NS) \
	  FLOORPLAN_RECORD=build/checks/eco_1200/floorplan_record.txt $(ECO_CHECK_FILES) \
	  VIEWS_FUNC_SDC=$(GRADE_FUNC_SDC) VIEWS_SHIFT_SDC=$(GRADE_SHIFT_SDC) \
	  VIEWS_CHECK_BUILD=build/checks/eco_1200/views VIEWS_CHECK_REPORT=build/checks/eco_1200/views_check.txt

# Timing by path class on the ECO's database, with the class table that
# names the new registers and each ECO configuration's parasitics
timing-classes-eco: eco-sources
	@$(MAKE) --no-print-directory timing-classes TIMING_DEF=$(ECO_FLOW)/final.def TIMING_BUILD=build/checks/eco \
	  TIMING_CLASSES=$(ECO_SOURCE)/scripts/path_classes.txt \
	  TIMING_SPEF_SLOW=build/signoff/mce_eco/parasitics/SS.spef TIMING_SPEF_FAST=build/signoff/mce_eco/parasitics/FF.spef

timing-classes-1200-eco: eco-sources
	@$(MAKE) --no-print-directory timing-classes TIMING_DEF=$(ECO_FLOW)/final.def TIMING_BUILD=build/checks/eco_1200 \
	  TIMING_CLASSES=$(ECO_SOURCE)/scripts/path_classes.txt TIMING_SDC=$(GRADE_FUNC_SDC) \
	  TIMING_SPEF_SLOW=build/signoff/mce_1200_eco/parasitics/SS.spef TIMING_SPEF_FAST=build/signoff/mce_1200_eco/parasitics/FF.spef

# The patched bench on the patched RTL, every entry of both ECO design
# descriptions at its own period, and one run of it: make eco-bench-NAME
ECO_BENCH := BENCH_DIR=$(ECO_BUILD)/bench BENCH_DESIGNS="$(ECO_DESIGNS)" BENCH_RTL="$(ECO_RTL_FILES)" \
             BENCH_SOURCES="$(ECO_RTL_FILES) $(sort $(wildcard tb/models/*.sv)) $(ECO_SOURCE)/model/mce_model_pkg.sv $(ECO_SOURCE)/tb/mce_tb.sv"

.PHONY: eco-bench
eco-bench: eco-sources
	@$(MAKE) --no-print-directory bench $(ECO_BENCH)

eco-bench-%: eco-sources
	@$(MAKE) --no-print-directory bench-$* $(ECO_BENCH)

# The patched bench through sign-off at each period. CI runs the 1.0 GHz one.
.PHONY: signoff-bench-eco signoff-bench-1200-eco
signoff-bench-eco: eco-sources
	signoff run signoff/mce_eco.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_eco

signoff-bench-1200-eco: eco-sources
	signoff run signoff/mce_1200_eco.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_1200_eco

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# Every result from the committed files: the release 2.0.1 database and
# its views, the release 2.2 ECO on it and its views, then two streams side
# by side. The first runs sign-off of both grades on each layout, the timing
# record by path class on each run's parasitics and the ECO's mask list; the
# second runs the equivalence of each final netlist and the own checks of
# each layout at both periods. They go side by side because the own checks
# take little memory beside a sign-off run. Each step runs even when an
# earlier one failed, and the record reads all of them. Each configuration
# runs under the release bars, unless rows of its own stand in tb/pending: it
# then runs without them, and the record says that it is not signed off. A
# checkout with changes is built, but its record says so and fails.
RELEASE_BUILD := build/release

# $(1) configuration, $(2) suffix of its files in the release folder
define release_signoff
-bars=$$(grep -q '^$(1):' tb/pending || echo --release); \
  signoff run signoff/$(1).toml -j $(THREADS) $$bars 2>&1 | tee $(RELEASE_BUILD)/signoff$(2).log
-cp build/signoff/$(1)/report.json $(RELEASE_BUILD)/report$(2).json
endef

.PHONY: release release-signoff release-own
release:
	@rm -rf $(RELEASE_BUILD) && mkdir -p $(RELEASE_BUILD)
	@echo "$$(git rev-parse HEAD) $$(test -z "$$(git status --porcelain)" && echo clean || echo changed)" \
	  > $(RELEASE_BUILD)/commit.txt
	@cat $(RELEASE_BUILD)/commit.txt
	$(MAKE) --no-print-directory final views
	@cp $(FLOW_BUILD)/9_eco_record.txt $(RELEASE_BUILD)/eco_record.txt
	-$(MAKE) --no-print-directory eco eco-sources
	-cp $(ECO_FLOW)/eco_record.txt $(RELEASE_BUILD)/clip_status_record.txt
	-$(MAKE) --no-print-directory -j 2 release-signoff release-own
	-$(MAKE) --no-print-directory image eco-image
	@python3 scripts/release_record.py $(RELEASE_BUILD) > $(RELEASE_BUILD)/record.txt; \
	  status=$$?; cat $(RELEASE_BUILD)/record.txt; exit $$status

release-signoff:
	$(call release_signoff,mce,)
	$(call release_signoff,mce_1200,_1200)
	$(call release_signoff,mce_eco,_eco)
	$(call release_signoff,mce_1200_eco,_1200_eco)
	-$(MAKE) --no-print-directory -j 1 timing-classes TIMING_SPEF_SLOW=build/signoff/mce/parasitics/SS.spef \
	  TIMING_SPEF_FAST=build/signoff/mce/parasitics/FF.spef 2>&1 | tee $(RELEASE_BUILD)/timing.log
	-$(MAKE) --no-print-directory -j 1 timing-classes-1200 2>&1 | tee $(RELEASE_BUILD)/timing_1200.log
	-$(MAKE) --no-print-directory -j 1 timing-classes-eco 2>&1 | tee $(RELEASE_BUILD)/timing_eco.log
	-$(MAKE) --no-print-directory -j 1 timing-classes-1200-eco 2>&1 | tee $(RELEASE_BUILD)/timing_1200_eco.log
	-$(MAKE) --no-print-directory -j 1 mask-list
	-cp $(ECO_BUILD)/mask_list.txt $(RELEASE_BUILD)/mask_list.txt

release-own:
	-$(MAKE) --no-print-directory -j 1 equivalence-final
	-cp $(FLOW_BUILD)/equivalence_final/verdict.txt $(RELEASE_BUILD)/equivalence.log
	-$(MAKE) --no-print-directory -j 1 eco-equivalence
	-cp $(ECO_BUILD)/equivalence/verdict.txt $(RELEASE_BUILD)/equivalence_eco.log
	-$(MAKE) --no-print-directory -j 1 check-own 2>&1 | tee $(RELEASE_BUILD)/own.log
	-$(MAKE) --no-print-directory -j 1 check-own-1200 2>&1 | tee $(RELEASE_BUILD)/own_1200.log
	-$(MAKE) --no-print-directory -j 1 check-own-eco 2>&1 | tee $(RELEASE_BUILD)/own_eco.log
	-$(MAKE) --no-print-directory -j 1 check-own-1200-eco 2>&1 | tee $(RELEASE_BUILD)/own_1200_eco.log

# Run 009's logs with a failed sign-off planted. The record must read every
# log and fail for that verdict alone.
.PHONY: release-record-bad
release-record-bad:
	@mkdir -p $(RELEASE_BUILD)_bad
	@python3 scripts/release_record.py tests/cases/bad_release --layouts "release 2.0.1" > $(RELEASE_BUILD)_bad/record.txt \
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

CI_STEPS := bench signoff-bench signoff-bench-1200 signoff-bench-eco \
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
