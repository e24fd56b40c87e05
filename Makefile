# Moldavite-DSC implementation flow

include tools/tools.mk
include scripts/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
PICTURE := openroad
SDC_HELPER_DIR ?= /opt/signoff
export SDC_HELPER_DIR
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Every extraction of a routed level, in the flow's ECO and final stages and for the hand-off, is the open
# flow's extractor on the level's DEF, the one that sign-off uses (run 117)
EXTRACTOR ?= openroad -no_init -no_splash -threads $(THREADS) -exit
export EXTRACTOR

# Sources of each level
COMMON_RTL := rtl/dsc_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_dsc_enc := $(COMMON_RTL) $(sort $(wildcard rtl/enc/*.sv))
RTL_dsc_fetch := $(COMMON_RTL) $(sort $(wildcard rtl/fetch/*.sv))
RTL_dsc_top := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/fetch/dsc_fetch.sv rtl/enc/dsc_enc.sv
BLACKBOXES_dsc_top := dsc_fetch dsc_enc

# Constraints of each level
SDC_dsc_enc ?= constraints/dsc_enc.sdc
SDC_dsc_fetch ?= constraints/dsc_fetch.sdc
SDC_dsc_top ?= constraints/dsc_top.sdc

# Core clock period and reg_clk_phase's output delay in ps, for each grade as its sign-off configurations give them
GRADE_850MHZ := CLK_PERIOD_PS=1176 PHASE_OUTPUT_PS=940
GRADE_1GHZ := CLK_PERIOD_PS=1000 PHASE_OUTPUT_PS=590

# The layout is built and repaired against the tighter budget of the two grades for each path: the 1 GHz clock,
# with reg_clk_phase at 764 ps so that it keeps the 850 MHz grade's 201 ps inside the block
GRADE_LAYOUT := CLK_PERIOD_PS=1000 PHASE_OUTPUT_PS=764

# Suffix of each grade's sign-off configurations and their report folders
GRADE_SUFFIX_850MHZ :=
GRADE_SUFFIX_1GHZ := _1ghz

# Timing modes reported after placement
MODES := func mbist

# Flow scripts that each stage reads
SESSION := flow/common/session.tcl flow/common/platform.tcl flow/common/wire_rc.tcl flow/common/spef.tcl flow/common/handoff_spef.tcl \
  $(PNR_SESSION_FILES)
FLOORPLAN_SCRIPTS := $(SESSION) flow/common/run_floorplan.tcl flow/common/floorplan.tcl flow/common/grid.tcl flow/common/scan.tcl \
  flow/common/reports.tcl flow/common/clock_gates.tcl
PLACE_SCRIPTS := $(SESSION) flow/common/run_place.tcl flow/common/scan.tcl flow/common/spares.tcl
CTS_SCRIPTS := $(SESSION) flow/common/run_cts.tcl flow/common/reports.tcl flow/common/spares.tcl flow/common/clock_gates.tcl
FINAL_TIMING_SCRIPTS := $(SESSION) flow/common/run_final_timing.tcl flow/common/reports.tcl
PARTITIONS := dsc_enc dsc_fetch
LEVELS := $(PARTITIONS) dsc_top

# Modes timed on the routed level
FINAL_MODES := func mbist shift

# Modes whose hold the ECO stage repairs in sessions of their own, after the layout constraints' rounds
ECO_MODES_dsc_top := shift capture

# Partition views that the top reads
# Every stage of the top that times reads them, so each of those stages restarts when a view's content changes.
VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p)_slow.lib $(BUILD)/$(p)/$(p)_fast.lib $(BUILD)/$(p)/$(p)_typical.lib)
TOP_VIEWS_dsc_top = $(VIEWS)

# Platform files for the GDS merge
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
GDS_BLACK_BOXES := fakeram_*
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: all rtl partitions clean help FORCE
all: $(foreach l,$(LEVELS),$(l)-place)
partitions: $(foreach p,$(PARTITIONS),$(p)-place)
rtl: $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth.v)

help:
	@echo "Targets: LEVEL-synth LEVEL-floorplan LEVEL-place LEVEL-timing LEVEL-picture LEVEL-check LEVEL-congestion"
	@echo "         LEVEL-cts LEVEL-groute LEVEL-route LEVEL-eco LEVEL-final LEVEL-final-timing LEVEL-gds"
	@echo "         LEVEL-views (partitions), LEVEL-sdf, rtl, partitions, all, images, ci-flow, check-selftest"
	@echo "Levels:  $(LEVELS)"

# Stage stamps hold the checksums of a stage's inputs and change only when the inputs' content does,
# so that a stage restarts when what it reads changed, not when a file was merely written again.
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1) $(GRADE_LAYOUT)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "==> inputs of $@ changed"; fi
endef

# Run a layout script of one level with its log, showing the flow's own progress lines
define layout
	@echo "==> $(1) $(2)"
	@env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SDC_FILE=$(SDC_$(1)) SDC_HELPER_DIR=$(SDC_HELPER_DIR) $(GRADE_LAYOUT) $(3) \
	  $(PNR_RUN) flow/common/run_$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/$(2).log; echo "==> $(1) $(2) failed, log in $(BUILD)/$(1)/$(2).log"; exit 1; }
	@grep -E '^(floorplan|scan|place|timing|views|check|netlist|congestion|clock|route|eco|final|sdf|hook):' $(BUILD)/$(1)/$(2).log || true
endef

define level_rules

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-timing $(1)-picture $(1)-check $(1)-congestion
.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final $(1)-final-timing $(1)-gds
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place: $(BUILD)/$(1)/placed.odb $(foreach m,$(MODES),$(BUILD)/$(1)/timing_$(m).txt) $(BUILD)/$(1)/placed.png $(BUILD)/$(1)/check.txt
$(1)-timing: $(foreach m,$(MODES),$(BUILD)/$(1)/timing_$(m).txt)
$(1)-picture: $(BUILD)/$(1)/placed.png
$(1)-check: $(BUILD)/$(1)/check.txt
$(1)-congestion: $(BUILD)/$(1)/congestion.rpt
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-groute: $(BUILD)/$(1)/groute.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $(1)-final-timing
$(1)-final-timing: $(foreach m,$(FINAL_MODES),$(BUILD)/$(1)/final_timing_$(m).txt) $(BUILD)/$(1)/final_typical.txt
$(1)-gds: $(BUILD)/$(1)/final.gds

# Synthesis
$(BUILD)/$(1)/synth.stamp: $(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl flow/common/platform.tcl FORCE
	$$(call stamp,$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@echo "==> $(1) synthesis"
	@env DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SDC_FILE=$(SDC_$(1)) SDC_HELPER_DIR=$(SDC_HELPER_DIR) $(GRADE_LAYOUT) \
	  RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" $(SYNTH_RUN) > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth.log; echo "==> $(1) synthesis failed"; exit 1; }
	@$(SYNTH_COUNTS) $(BUILD)/$(1) | tee $(BUILD)/$(1)/synth_counts.txt

# Floorplan: die, SRAMs, taps, pins, grid and the scan swap
$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v $(SDC_$(1)) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(FLOORPLAN_SCRIPTS) $(if $(filter dsc_top,$(1)),$(VIEWS)) FORCE
	$$(call stamp)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call layout,$(1),floorplan,NETLIST=$(BUILD)/$(1)/synth.v)

# Placement: first placement, scan stitching, timing-driven placement, repair and legalization
$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/floorplan.odb $(SDC_$(1)) flow/$(1)/setup.tcl $(PLACE_SCRIPTS) $(TOP_VIEWS_$(1)) FORCE
	$$(call stamp)

$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/place.stamp
	$$(call layout,$(1),place)

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/placed.odb ;

# Clock tree, then setup and hold repair at both corners against the built tree
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/placed.odb $(SDC_$(1)) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/post_cts.tcl) $(CTS_SCRIPTS) $(PNR_CLOCK_TREE_HOOK) $(TOP_VIEWS_$(1)) FORCE
	$$(call stamp)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call layout,$(1),cts,CLOCK_TREE_HOOK=$(PNR_CLOCK_TREE_HOOK))

# Global routing with repair on its wires; a route with overflow stops here
$(BUILD)/$(1)/groute.stamp: $(BUILD)/$(1)/cts.odb $(SDC_$(1)) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/pre_route.tcl) $(SESSION) flow/common/run_groute.tcl $(TOP_VIEWS_$(1)) FORCE
	$$(call stamp)

$(BUILD)/$(1)/groute.odb: $(BUILD)/$(1)/groute.stamp
	$$(call layout,$(1),groute)

# Fill, then detailed routing
$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/groute.odb $(SDC_$(1)) flow/$(1)/setup.tcl $(SESSION) flow/common/run_route.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp
	$$(call layout,$(1),route)

# The level's ECO rounds on the routed database, then a hold round in each of its ECO modes, a session each
$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/route.odb $(SDC_$(1)) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl $(wildcard flow/$(1)/eco_*.tcl) $(SESSION) \
  flow/common/run_eco.tcl flow/common/run_eco_mode.tcl flow/common/run_eco_trim.tcl flow/common/eco_round.tcl $(TOP_VIEWS_$(1)) FORCE
	$$(call stamp,$(ECO_MODES_$(1)))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp
	$$(call layout,$(1),eco)
	@for mode in $(ECO_MODES_$(1)); do \
	  echo "==> $(1) eco in $$$$mode"; \
	  env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SDC_FILE=$(SDC_$(1)) SDC_HELPER_DIR=$(SDC_HELPER_DIR) $(GRADE_LAYOUT) SIGNOFF_MODE=$$$$mode \
	    $(PNR_RUN) flow/common/run_eco_mode.tcl > $(BUILD)/$(1)/eco_$$$$mode.log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/eco_$$$$mode.log; echo "==> $(1) eco in $$$$mode failed"; rm -f $$@; exit 1; }; \
	  grep -E '^eco:' $(BUILD)/$(1)/eco_$$$$mode.log; \
	done
	$(if $(ECO_MODES_$(1)),@echo "==> $(1) eco trim"; \
	  env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SDC_FILE=$(SDC_$(1)) SDC_HELPER_DIR=$(SDC_HELPER_DIR) $(GRADE_LAYOUT) SIGNOFF_MODE=func \
	    $(PNR_RUN) flow/common/run_eco_trim.tcl > $(BUILD)/$(1)/eco_trim.log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/eco_trim.log; echo "==> $(1) eco trim failed"; rm -f $$@; exit 1; }; \
	  grep -E '^eco:' $(BUILD)/$(1)/eco_trim.log)

# Final database, DEF, netlist and parasitics
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/eco.odb $(SESSION) flow/common/run_final.tcl $(if $(filter dsc_top,$(1)),$(filter %.lef,$(VIEWS)))
	$$(call layout,$(1),final)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb ;

# Timing of each mode on the routed level at the slow and fast corners, and clock slew at the typical one
$(BUILD)/$(1)/final_timing_%.txt: $(BUILD)/$(1)/final.odb $(SDC_$(1)) $(FINAL_TIMING_SCRIPTS)
	$$(call layout,$(1),final_timing,SIGNOFF_MODE=$$* REPORT=$$@)

$(BUILD)/$(1)/final_typical.txt: $(BUILD)/$(1)/final.odb $(SDC_$(1)) $(FINAL_TIMING_SCRIPTS)
	$$(call layout,$(1),final_timing,SIGNOFF_MODE=func CORNERS=typical REPORT=$$@)

# GDS of the routed level, the cells' layouts merged in
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/common/gds.py
	@echo "==> $(1) GDS"
	@env DEF=$(BUILD)/$(1)/final.def GDS=$$@ TOP=$(1) LAYER_TECH=$(LAYER_TECH) LEFS="$$(GDS_LEFS)" CELL_GDS="$$(CELL_GDS)" BLACK_BOXES="$(GDS_BLACK_BOXES)" \
	  $(GDS_PYTHON) flow/common/gds.py > $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gds.log; echo "==> $(1) GDS failed, log in $(BUILD)/$(1)/gds.log"; exit 1; }
	@grep -E '^gds:' $(BUILD)/$(1)/gds.log

# Timing of each mode at the slow corner
$(BUILD)/$(1)/timing_%.txt: $(BUILD)/$(1)/placed.odb $(SDC_$(1)) $(SESSION) flow/common/run_timing.tcl
	$$(call layout,$(1),timing,SIGNOFF_MODE=$$* REPORT=$$@)

# Global routing of the placed level, to judge congestion
$(BUILD)/$(1)/congestion.rpt: $(BUILD)/$(1)/placed.odb flow/common/run_congestion.tcl
	$$(call layout,$(1),congestion)
	@touch $$@

# Picture of the placed level
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.odb flow/common/picture.tcl
	@echo "==> $(1) picture"
	@env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$$$USER DEF=$(BUILD)/$(1)/placed.def \
	  BLOCK_LEFS="$(if $(filter dsc_top,$(1)),$(filter %.lef,$(VIEWS)))" WIDTH=1600 IMAGE=$$@ \
	  $(PICTURE) -no_init -exit flow/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
	@echo "picture: $$@"

# Picture of the routed level's spare clusters, with the other standard cells left out
$(BUILD)/$(1)/spares.png: $(BUILD)/$(1)/final.odb flow/common/picture.tcl
	@echo "==> $(1) spares picture"
	@env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$$$USER DEF=$(BUILD)/$(1)/final.def SPARES_ONLY=1 \
	  BLOCK_LEFS="$(if $(filter dsc_top,$(1)),$(filter %.lef,$(VIEWS)))" WIDTH=1600 IMAGE=$$@ \
	  $(PICTURE) -no_init -exit flow/common/picture.tcl > $(BUILD)/$(1)/picture_spares.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture_spares.log; exit 1; }
	@echo "picture: $$@"

# Picture of the routed level
$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb flow/common/picture.tcl
	@echo "==> $(1) routed picture"
	@env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$$$USER DEF=$(BUILD)/$(1)/final.def \
	  BLOCK_LEFS="$(if $(filter dsc_top,$(1)),$(filter %.lef,$(VIEWS)))" WIDTH=1600 IMAGE=$$@ \
	  $(PICTURE) -no_init -exit flow/common/picture.tcl > $(BUILD)/$(1)/picture_final.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture_final.log; exit 1; }
	@echo "picture: $$@"

# Floorplan and scan targets held against the placed level
$(BUILD)/$(1)/check.txt: $(BUILD)/$(1)/placed.odb scripts/check_floorplan.tcl flow/$(1)/setup.tcl flow/common/scan.tcl flow/common/floorplan.tcl flow/common/spares.tcl
	@echo "==> $(1) floorplan check"
	@env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) DATABASE=$(BUILD)/$(1)/placed.odb \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $$@.log 2>&1 \
	  || { grep -E '^check:' $$@.log; tail -5 $$@.log; echo "==> $(1) floorplan check failed"; exit 1; }
	@grep -E '^check:' $$@.log | tee $$@
endef

$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# Partition views from the routed level: abstract LEF and a timing model for each corner, each corner in a
# session of its own, since a session with several corners gives every view the slow clock-to-output
define view_rules
.PHONY: $(1)-views
$(1)-views: $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_fast.lib $(BUILD)/$(1)/$(1)_typical.lib

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/final.odb $(SDC_$(1)) $(SESSION) flow/common/run_views.tcl
	$$(call layout,$(1),views,CORNER=slow VIEW_LEF=$$@ SDC_VIEWS=1)

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/final.odb $(SDC_$(1)) $(SESSION) flow/common/run_views.tcl
	$$(call layout,$(1),views,CORNER=$$* VIEW_LIB=$$@ SDC_VIEWS=1)
endef

$(foreach p,$(LEVELS),$(eval $(call view_rules,$(p))))

# Delays of each routed level for annotated simulation at the slow and the fast corner, a session a corner
# The top's file leaves out the partitions' abstract arcs, since the partitions run as netlists with their own.
SDF_CORNERS := slow fast

define sdf_rules
.PHONY: $(1)-sdf
$(1)-sdf: $(foreach c,$(SDF_CORNERS),$(BUILD)/$(1)/$(1)_$(c).sdf)

$(BUILD)/$(1)/$(1)_%.sdf: $(BUILD)/$(1)/final.odb $(SDC_$(1)) $(SESSION) flow/common/run_sdf.tcl $(TOP_VIEWS_$(1))
	$$(call layout,$(1),sdf,CORNER=$$* SDF=$$@)
endef

$(foreach l,$(LEVELS),$(eval $(call sdf_rules,$(l))))

# Hand-off views of the block for chip integration: GDS, abstract, timing views, netlist, parasitics, delays and constraints
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func mbist shift capture
HANDOFF_CORNERS := slow fast typical
HANDOFF_BUILD_dsc_enc := $(BUILD)/dsc_enc
HANDOFF_BUILD_dsc_fetch := $(BUILD)/dsc_fetch
HANDOFF_BUILD_dsc_top := $(BUILD)/dsc_top
HANDOFF_SDCS := $(foreach l,$(LEVELS),$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(l)_$(m)_$(c).sdc \
  $(HANDOFF)/1ghz/$(l)_$(m)_$(c).sdc)))
HANDOFF_VIEWS := $(foreach l,$(LEVELS),$(HANDOFF_BUILD_$(l))/$(l).lef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_BUILD_$(l))/$(l)_$(c).lib))
HANDOFF_SPARES := $(foreach l,$(LEVELS),$(HANDOFF)/$(l)_spares.txt)
HANDOFF_SDFS := $(foreach l,$(LEVELS),$(foreach c,$(SDF_CORNERS),$(HANDOFF_BUILD_$(l))/$(l)_$(c).sdf))
HANDOFF_LAYOUT := $(HANDOFF_BUILD_dsc_top)/final.gds $(foreach l,$(LEVELS),$(HANDOFF_BUILD_$(l))/final.v $(HANDOFF_BUILD_$(l))/handoff.spef)


# The hand-off constraints resolve their reference registers in the layout tool's timer, on the level's DEF.
# In shift the clock gates are held open by scan_en, and the open timer brings no rising edge through a gate
# whose test enable is held at 1, so its mean clock arrival counted the ungated registers alone and 9 shift
# figures of the hand-off check came 10.5 to 33.5 ps from sign-off's (run 128). The layout tool counts them all.
OPEN_TIMER ?= $(PNR_RUN)

.PHONY: handoff handoff-sdc handoff-sdc-check handoff-sdc-check-selftest
handoff-sdc: $(HANDOFF_SDCS)

handoff: $(HANDOFF_LAYOUT) $(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_SPARES) $(HANDOFF_SDFS)
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF)/dsc_top.sdc $(foreach l,$(LEVELS),$(foreach m,$(HANDOFF_MODES),$(HANDOFF)/$(l)_$(m).sdc))
	@$(foreach l,$(LEVELS),\
	  arcs=$$(for corner in $(HANDOFF_CORNERS); do grep -c 'timing()' $(HANDOFF_BUILD_$(l))/$(l)_$$corner.lib; done | tr '\n' ' '); \
	  echo "handoff: $(l) timing arcs at $(HANDOFF_CORNERS): $$arcs"; \
	  [ $$(echo $$arcs | tr ' ' '\n' | sort -u | wc -l) -eq 1 ] \
	    || { echo "==> $(l) has views with different arcs at different corners"; exit 1; };)
	@cp $(HANDOFF_BUILD_dsc_top)/final.gds $(HANDOFF)/dsc_top.gds
	@echo "handoff: constraints of the 850 MHz grade beside the views, of the 1 GHz grade in 1ghz/"
	@$(foreach l,$(LEVELS),\
	  cp $(HANDOFF_BUILD_$(l))/$(l).lef $(HANDOFF)/$(l).lef && \
	  $(foreach c,$(HANDOFF_CORNERS),cp $(HANDOFF_BUILD_$(l))/$(l)_$(c).lib $(HANDOFF)/$(l)_$(c).lib && ) \
	  $(foreach c,$(SDF_CORNERS),cp $(HANDOFF_BUILD_$(l))/$(l)_$(c).sdf $(HANDOFF)/$(l)_$(c).sdf && ) \
	  cp $(HANDOFF_BUILD_$(l))/final.v $(HANDOFF)/$(l).v && \
	  cp $(HANDOFF_BUILD_$(l))/handoff.spef $(HANDOFF)/$(l).spef && ) true
	@echo "handoff: top from $(HANDOFF_BUILD_dsc_top), partitions from $(HANDOFF_BUILD_dsc_fetch) and $(HANDOFF_BUILD_dsc_enc)"
	@cd $(HANDOFF) && sha256sum $$(find . -type f ! -name SHA256SUMS | sed 's|^\./||' | sort) > SHA256SUMS
	@ls $(HANDOFF) | sed 's/^/handoff: /'

# Spare cells of each level, from its routed database
define handoff_spare_rules
$(HANDOFF)/$(1)_spares.txt: $(HANDOFF_BUILD_$(1))/final.odb $(SESSION) flow/common/spares.tcl flow/common/spare_report.tcl
	@mkdir -p $(HANDOFF)
	@echo "==> $(1) spare cells"
	@env LEVEL=$(1) BUILD_DIR=$(HANDOFF_BUILD_$(1)) THREADS=$(THREADS) REPORT=$$@ $(PNR_RUN) flow/common/spare_report.tcl \
	  > $(HANDOFF_BUILD_$(1))/spare_report.log 2>&1 \
	  || { tail -20 $(HANDOFF_BUILD_$(1))/spare_report.log; rm -f $$@; echo "==> $(1) spare report failed"; exit 1; }
	@grep -E '^spares:' $(HANDOFF_BUILD_$(1))/spare_report.log
endef

$(foreach l,$(LEVELS),$(eval $(call handoff_spare_rules,$(l))))

# Parasitics of each level for the hand-off
define handoff_spef_rules
$(BUILD)/$(1)/handoff.spef: $(BUILD)/$(1)/final.odb flow/common/platform.tcl flow/common/handoff_spef.tcl \
  $(if $(filter dsc_top,$(1)),$(filter %.lef,$(VIEWS)))
	@echo "==> $(1) hand-off parasitics"
	@env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SPEF=$$@ THREADS=$(THREADS) $$(EXTRACTOR) flow/common/handoff_spef.tcl \
	  > $(BUILD)/$(1)/handoff_spef.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/handoff_spef.log; rm -f $$@; echo "==> $(1) hand-off parasitics failed"; exit 1; }
	@grep -E '^handoff spef:' $(BUILD)/$(1)/handoff_spef.log
endef

$(foreach l,$(LEVELS),$(eval $(call handoff_spef_rules,$(l))))

# Constraints of each level, mode and corner with the port budgets resolved, so that they read without the helper.
# Each corner has a file of its own, since the register nearest the mean clock arrival differs by corner.
# Sign-off's name of a corner
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# The top's reference registers are those that the grade's sign-off run of the same layout chose, from the
# constraints as it read them, so the top's hand-off follows make signoff and make signoff-1ghz.
# The 850 MHz grade's files lie in the hand-off folder, the 1 GHz grade's in its folder 1ghz: $(call handoff_sdc_rules,LEVEL,GRADE)
HANDOFF_FOLDER_850MHZ = $(HANDOFF)
HANDOFF_FOLDER_1GHZ = $(HANDOFF)/1ghz
HANDOFF_LOG_850MHZ :=
HANDOFF_LOG_1GHZ := 1ghz_
define handoff_sdc_rules
$(HANDOFF_FOLDER_$(2))/$(1)_%.sdc: $(HANDOFF_BUILD_$(1))/final.def $(HANDOFF_BUILD_$(1))/handoff.spef $(SDC_$(1)) $(SESSION) flow/common/run_handoff_sdc.tcl \
  $(if $(filter dsc_top,$(1)),$(VIEWS))
	@mkdir -p $(HANDOFF_FOLDER_$(2))
	@echo "==> $(1) hand-off constraints of the $(2) grade in $$(word 1,$$(subst _, ,$$*)) mode at the $$(word 2,$$(subst _, ,$$*)) corner"
	@env LEVEL=$(1) BUILD_DIR=$(HANDOFF_BUILD_$(1)) THREADS=$(THREADS) SDC_FILE=$(SDC_$(1)) SDC_HELPER_DIR=$(SDC_HELPER_DIR) $(GRADE_$(2)) \
	  SIGNOFF_MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) HANDOFF_SDC=$$@ \
	  $(if $(filter dsc_top,$(1)),SIGNOFF_REFERENCES=$(BUILD)/signoff/$(1)$(GRADE_SUFFIX_$(2))/timing/$$(word 1,$$(subst _, ,$$*))/$$(call corner_tag,$$(word 2,$$(subst _, ,$$*)))/effective.sdc) \
	  $$(OPEN_TIMER) flow/common/run_handoff_sdc.tcl \
	  > $(HANDOFF_BUILD_$(1))/handoff_$(HANDOFF_LOG_$(2))$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_BUILD_$(1))/handoff_$(HANDOFF_LOG_$(2))$$*.log; \
	       echo "==> $(1) hand-off constraints failed, log in $(HANDOFF_BUILD_$(1))/handoff_$(HANDOFF_LOG_$(2))$$*.log"; exit 1; }
	@grep -E '^handoff:' $(HANDOFF_BUILD_$(1))/handoff_$(HANDOFF_LOG_$(2))$$*.log | grep -v ' clock arrival at '
endef

$(foreach l,$(LEVELS),$(foreach g,850MHZ 1GHZ,$(eval $(call handoff_sdc_rules,$(l),$(g)))))

# The hand-off constraints against sign-off: worst setup and hold of every mode at SS, FF and TT, on the netlist,
# the partitions' views and sign-off's own parasitics, in a plain timer that never loads the helper.
# The layout tool's timer reads an output delay with a reference pin otherwise than sign-off does, so the
# open timer stands in here.
HANDOFF_TIMER ?= sta -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_GRADE ?= 850MHZ
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/dsc_top$(GRADE_SUFFIX_$(HANDOFF_GRADE))
HANDOFF_CHECK ?= $(BUILD)/handoff_check$(GRADE_SUFFIX_$(HANDOFF_GRADE))
HANDOFF_SDC_FOLDER = $(HANDOFF_FOLDER_$(HANDOFF_GRADE))
HANDOFF_TOLERANCE ?= 2.0

# Parasitics of the timing: sign-off's own extraction at the corner, or the hand-off's where HANDOFF_CHECK_PARASITICS is handoff
HANDOFF_CHECK_PARASITICS ?= signoff
handoff_spef = $(if $(filter handoff,$(HANDOFF_CHECK_PARASITICS)),$(HANDOFF)/dsc_top.spef,$(HANDOFF_SIGNOFF)/parasitics/$(1).spef)

# Time one mode and corner of the hand-off: $(call handoff_timing,SDC_FOLDER,CHECK_FOLDER,MODE,CORNER,SIGNOFF_CORNER)
handoff_timing = echo "==> hand-off timing, $(3) at the $(4) corner"; \
  env -u SDC_HELPER_DIR HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(1)/dsc_top_$(3)_$(4).sdc CORNER=$(4) SIGNOFF_MODE=$(3) \
    SPEF=$(call handoff_spef,$(5)) REPORT=$(2)/$(3)_$(4).txt THREADS=$(THREADS) \
    $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $(2)/$(3)_$(4).log 2>&1 \
  || { grep '^Error' $(2)/$(3)_$(4).log; echo "handoff timing: $(3) $(4) stopped, log in $(2)/$(3)_$(4).log"; }; \
  grep -E '^handoff timing: $(3) $(4) ' $(2)/$(3)_$(4).log || true

# Time every mode and compare with sign-off: $(call handoff_check,SDC_FOLDER,CHECK_FOLDER,MODES)
handoff_check = rm -rf $(2) && mkdir -p $(2) && \
  { $(foreach m,$(3),$(call handoff_timing,$(1),$(2),$(m),slow,SS); $(call handoff_timing,$(1),$(2),$(m),fast,FF); \
      $(call handoff_timing,$(1),$(2),$(m),typical,TT);) } && \
  python3 scripts/handoff_sdc_compare.py --signoff $(HANDOFF_SIGNOFF) --results $(2) --handoff $(1) --build $(BUILD) --constraints $(SDC_dsc_top) \
    --modes $(3) $(if $(HANDOFF_TOLERANCE),--tolerance $(HANDOFF_TOLERANCE)) --summary $(2)/summary.tsv > $(2)/compare.txt; \
  status=$$?; cat $(2)/compare.txt; exit $$status

handoff-sdc-check: handoff
	@$(call handoff_check,$(HANDOFF_SDC_FOLDER),$(HANDOFF_CHECK),$(HANDOFF_MODES))

# The same timing on the hand-off's own parasitics, for the guide; it fails only where a figure is missing
HANDOFF_SPEF_TIMING ?= $(BUILD)/handoff_spef_timing$(GRADE_SUFFIX_$(HANDOFF_GRADE))

.PHONY: handoff-spef-timing
handoff-spef-timing: HANDOFF_CHECK_PARASITICS = handoff
handoff-spef-timing: HANDOFF_TOLERANCE =
handoff-spef-timing: handoff
	@$(call handoff_check,$(HANDOFF_SDC_FOLDER),$(HANDOFF_SPEF_TIMING),$(HANDOFF_MODES))

# The comparison must fail on constraints whose late output delays are 20 ps longer than sign-off's at the slow corner
HANDOFF_SELFTEST := $(BUILD)/handoff_selftest

handoff-sdc-check-selftest: handoff
	@mkdir -p $(HANDOFF_SELFTEST)
	@echo "==> hand-off comparison on func constraints with every late output delay 20 ps longer at the slow corner"
	@cp $(HANDOFF)/dsc_top_func_fast.sdc $(HANDOFF)/dsc_top_func_typical.sdc $(HANDOFF_SELFTEST)/
	@awk '/^set_output_delay .* -max / { $$2 = sprintf("%.6f", $$2 + 20) } { print }' \
	  $(HANDOFF)/dsc_top_func_slow.sdc > $(HANDOFF_SELFTEST)/dsc_top_func_slow.sdc
	@! cmp -s $(HANDOFF)/dsc_top_func_slow.sdc $(HANDOFF_SELFTEST)/dsc_top_func_slow.sdc || { echo "==> no output delay to change"; exit 1; }
	@grep -c -E '^set_output_delay .* -max ' $(HANDOFF_SELFTEST)/dsc_top_func_slow.sdc | sed 's/^/==> late output delays changed: /'
	@($(call handoff_check,$(HANDOFF_SELFTEST),$(HANDOFF_SELFTEST)/check,func)) > $(HANDOFF_SELFTEST)/check.out 2>&1; status=$$?; \
	  $(call expect_failure,handoff sdc check,$(HANDOFF_SELFTEST)/check.out,func output_setup SS.*FAIL)

# The top's abstract against release 1.3's: outline, pins, pin order and each pin's shapes, so that the block
# drops into the chip's floorplan unchanged. The reference is generated by scripts/abstract_reference.py.
ABSTRACT_REFERENCE := tests/cases/dsc_top_release13_pins.lef

.PHONY: abstract-check abstract-check-selftest
abstract-check: $(BUILD)/dsc_top/dsc_top.lef $(ABSTRACT_REFERENCE) scripts/lef_pins_compare.py
	@echo "==> top abstract against release 1.3's"
	@python3 scripts/lef_pins_compare.py --released $(ABSTRACT_REFERENCE) --new $(BUILD)/dsc_top/dsc_top.lef --macro dsc_top

# The comparison must fail on an abstract with one pin moved by a track
abstract-check-selftest: $(ABSTRACT_REFERENCE) scripts/lef_pins_compare.py
	@mkdir -p $(BUILD)/selftest
	@echo "==> top abstract comparison on a reference with the clock pin moved by 0.144 um"
	@awk '/^  PIN clk$$/ { pin = 1 } pin && $$1 == "RECT" && !done { $$2 = sprintf("%.3f", $$2 + 0.144); $$4 = sprintf("%.3f", $$4 + 0.144); done = 1 } { print }' \
	  $(ABSTRACT_REFERENCE) > $(BUILD)/selftest/moved_pin.lef
	@! cmp -s $(ABSTRACT_REFERENCE) $(BUILD)/selftest/moved_pin.lef || { echo "==> no pin to move"; exit 1; }
	@if python3 scripts/lef_pins_compare.py --released $(ABSTRACT_REFERENCE) --new $(BUILD)/selftest/moved_pin.lef --macro dsc_top; then \
	  echo "==> the comparison passed a moved pin"; exit 1; fi
	@echo "==> the comparison failed the moved pin, as it should"

# Each level's GDS against a released build's, byte for byte or, where only the dates differ, record for record,
# and otherwise by an XOR of every layer. GDS_REFERENCE is that build's folder, which holds LEVEL/final.gds.
GDS_REFERENCE ?=

.PHONY: gds-compare gds-compare-selftest
gds-compare: $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.gds)
	@test -n "$(GDS_REFERENCE)" || { echo "gds compare: FAIL, GDS_REFERENCE names no released build"; exit 1; }
	@status=0; \
	  for level in $(LEVELS); do \
	    echo "==> $$level GDS against $(GDS_REFERENCE)/$$level/final.gds"; \
	    $(GDS_PYTHON) scripts/gds_compare.py --threads $(THREADS) --reference $(GDS_REFERENCE)/$$level/final.gds \
	      $(BUILD)/$$level/final.gds || status=1; \
	  done; \
	  exit $$status

# The comparison must fail on the encoder's GDS with one shape moved by 10 nm
gds-compare-selftest: $(BUILD)/dsc_enc/final.gds
	@mkdir -p $(BUILD)/selftest
	@echo "==> GDS comparison of the encoder against a copy with one shape moved"
	@$(GDS_PYTHON) scripts/gds_plant.py $< $(BUILD)/selftest/moved_shape.gds
	@$(GDS_PYTHON) scripts/gds_compare.py --threads $(THREADS) --reference $< $(BUILD)/selftest/moved_shape.gds \
	  > $(BUILD)/selftest/moved_shape.out 2>&1; status=$$?; \
	  $(call expect_failure,gds compare,$(BUILD)/selftest/moved_shape.out,FAIL, 1 of .* layers differ)

# Flat timing for the integration guide: insertion delay at SS and FF, and the slack at every partition port group
HANDOFF_FLAT ?= $(BUILD)/handoff_flat
HANDOFF_FLAT_MODES := func mbist shift
HANDOFF_FLAT_CORNERS := slow fast

.PHONY: handoff-flat integration-tables
handoff-flat: CHECK_STAGE = final
handoff-flat:
	$(call write_design,port slack)
	@mkdir -p $(HANDOFF_FLAT)
	@stopped=0; \
	for corner in $(HANDOFF_FLAT_CORNERS); do \
	  report=$(HANDOFF_FLAT)/insertion_delay_$$corner.txt; rm -f $$report; \
	  $(call flat_run,insertion_delay,$(CHECK_TOP),$(CHECK_LEVELS),$(CHECK_DESIGN),$(CHECK_SDC),func,$$corner,$$report); \
	  grep -E '^insertion delay: (met|MISSED|PASS|FAIL)' $$report.log; \
	  [ -s $$report ] || { echo "insertion delay: $$corner stopped, log in $$report.log"; stopped=$$((stopped + 1)); }; \
	  for mode in $(HANDOFF_FLAT_MODES); do \
	    report=$(HANDOFF_FLAT)/port_slack_$${mode}_$$corner.txt; rm -f $$report; \
	    $(call flat_run,port_slack,$(CHECK_TOP),$(CHECK_LEVELS),$(CHECK_DESIGN),$(CHECK_SDC),$$mode,$$corner,$$report) \
	      || { echo "port slack: $$mode $$corner stopped, log in $$report.log"; stopped=$$((stopped + 1)); }; \
	    grep -E '^port slack: written' $$report.log || true; \
	  done; \
	done; \
	if [ $$stopped -gt 0 ]; then echo "==> handoff-flat: $$stopped runs stopped"; exit 1; fi

# Tables of the integration guide, after handoff-sdc-check, handoff-spef-timing and handoff-flat on one layout
# HANDOFF_RUN names the run whose layout they come from, as the guide then says.
HANDOFF_RUN ?=

# HANDOFF_GRADE=1GHZ writes the fast grade's tables, from its hand-off check, constraints and power runs.
integration-tables:
	@python3 scripts/integration_tables.py --doc doc/integration.rst --run "$(HANDOFF_RUN)" --handoff $(HANDOFF) \
	  --flat $(HANDOFF_FLAT) --check $(HANDOFF_CHECK) --spef-timing $(HANDOFF_SPEF_TIMING) --signoff $(HANDOFF_SIGNOFF) \
	  --power $(BUILD)/signoff --idle $(IDLE_SIGNOFF) --quiet $(QUIET_SIGNOFF) --grade $(HANDOFF_GRADE) --constraints $(HANDOFF_SDC_FOLDER)

# Failing setup endpoints of the routed flat design by class, with the worst path of each, in func at SS
# CHECK_GRADE=1GHZ times the fast grade, as run 129 did on release 1.4's build.
.PHONY: timing-classes
timing-classes: CHECK_STAGE = final
timing-classes: $$(CHECK_SIGNOFF_SPEFS)
	$(call write_design,timing classes)
	@$(call flat_run,timing_classes,$(CHECK_TOP),$(CHECK_LEVELS),$(CHECK_DESIGN),$(CHECK_SDC),func,slow,$(CHECKS)/timing_classes.txt) \
	  || { tail -5 $(CHECKS)/timing_classes.txt.log; echo "timing classes: the run stopped"; exit 1; }
	@grep -E '^timing classes:' $(CHECKS)/timing_classes.txt.log

# Register load shares of the workload, for the placement of clock gates
LOADS = $(BUILD)/register_loads
LOADS_TEST := workload

.PHONY: register-loads
register-loads:
	@mkdir -p $(LOADS)
	@python3 scripts/register_loads.py --design design.json --list $(LOADS)/files.f --vcd $(LOADS)/$(LOADS_TEST).vcd \
	  --log $(LOADS)/$(LOADS_TEST).log --table $(BUILD)/register_loads.tsv --summary $(BUILD)/register_loads.md \
	  -- $(call SIM_DUMP,dsc_tb,$(LOADS)/files.f,$(LOADS)/$(LOADS_TEST).vcd,+test=$(LOADS_TEST))

# Pictures for the documents
.PHONY: images
images: $(foreach l,$(LEVELS),$(BUILD)/$(l)/placed.png $(BUILD)/$(l)/final.png $(BUILD)/$(l)/spares.png)
	@mkdir -p doc/images
	@for l in $(LEVELS); do for stage in placed final spares; do \
	  cp $(BUILD)/$$l/$$stage.png doc/images/$${l}_$$stage.png; echo "images: doc/images/$${l}_$$stage.png"; done; done

# The floorplan check must fail on a placement that breaks its targets
.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(BUILD)/dsc_enc/placed.odb
	@echo "==> floorplan check on a broken copy of the encoder"
	@env LEVEL=dsc_enc BUILD_DIR=$(BUILD)/dsc_enc THREADS=$(THREADS) BROKEN=$(BUILD)/dsc_enc/broken.odb \
	  $(PNR_RUN) scripts/break_floorplan.tcl > $(BUILD)/dsc_enc/broken.log 2>&1 \
	  || { tail -20 $(BUILD)/dsc_enc/broken.log; exit 1; }
	@if env LEVEL=dsc_enc BUILD_DIR=$(BUILD)/dsc_enc THREADS=$(THREADS) DATABASE=$(BUILD)/dsc_enc/broken.odb \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/dsc_enc/broken_check.log 2>&1; then \
	  grep -E '^check:' $(BUILD)/dsc_enc/broken_check.log; echo "==> the check passed a broken floorplan"; exit 1; fi
	@grep -E '^check:.*FAIL' $(BUILD)/dsc_enc/broken_check.log
	@echo "==> the check failed the broken copy, as it should"

# The floorplan check must fail on a placement with one spare cluster removed
.PHONY: check-spares-selftest
check-spares-selftest: $(BUILD)/dsc_enc/placed.odb
	@echo "==> floorplan check on a copy of the encoder without one spare cluster"
	@env LEVEL=dsc_enc BUILD_DIR=$(BUILD)/dsc_enc THREADS=$(THREADS) BROKEN=$(BUILD)/dsc_enc/no_cluster.odb BREAK=spare_cluster \
	  $(PNR_RUN) scripts/break_floorplan.tcl > $(BUILD)/dsc_enc/no_cluster.log 2>&1 \
	  || { tail -20 $(BUILD)/dsc_enc/no_cluster.log; exit 1; }
	@grep '^broken:' $(BUILD)/dsc_enc/no_cluster.log
	@if env LEVEL=dsc_enc BUILD_DIR=$(BUILD)/dsc_enc THREADS=$(THREADS) DATABASE=$(BUILD)/dsc_enc/no_cluster.odb \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/dsc_enc/no_cluster_check.log 2>&1; then \
	  grep -E '^check:' $(BUILD)/dsc_enc/no_cluster_check.log; echo "==> the check passed a placement without a spare cluster"; exit 1; fi
	@grep -E '^check:.*FAIL' $(BUILD)/dsc_enc/no_cluster_check.log
	@grep -q '^check: spare_reach FAIL' $(BUILD)/dsc_enc/no_cluster_check.log \
	  || { echo "==> the check failed, but not on the spares' reach"; exit 1; }
	@echo "==> the check failed the copy without a spare cluster, as it should"

# Continuous integration: the encoder placed, its constraints in every mode, its floorplan and scan
# targets, then the placed netlist proved against the RTL
CI_MODES := func mbist shift capture

.PHONY: ci-flow
CI_RESULTS := $(BUILD)/dsc_enc/check.txt $(foreach m,$(CI_MODES),$(BUILD)/dsc_enc/constraints_$(m).txt)

ci-flow: $(CI_RESULTS) $(BUILD)/dsc_enc/equivalence.txt check-selftest
	@passed=$$(cat $(CI_RESULTS) | grep -c ' PASS '); failed=$$(cat $(CI_RESULTS) | grep -c ' FAIL ' || true); \
	  grep -q 'equivalent$$' $(BUILD)/dsc_enc/equivalence.txt && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
	  echo "ci-flow: $$passed passed, $$failed failed"; test $$failed -eq 0

$(BUILD)/dsc_enc/constraints_%.txt: $(BUILD)/dsc_enc/placed.odb $(SDC_dsc_enc) flow/common/run_constraints.tcl
	$(call layout,dsc_enc,constraints,SIGNOFF_MODE=$*)
	@grep -E '^check:' $(BUILD)/dsc_enc/constraints.log > $@

$(BUILD)/dsc_enc/placed_noscan.v: $(BUILD)/dsc_enc/placed.odb flow/common/run_netlist.tcl
	$(call layout,dsc_enc,netlist)

$(BUILD)/dsc_enc/equivalence.txt: $(BUILD)/dsc_enc/placed_noscan.v $(RTL_dsc_enc) $(EQUIVALENCE_SCRIPT)
	@echo "==> dsc_enc equivalence"
	@$(EQUIVALENCE) dsc_enc $(BUILD)/dsc_enc $< $(RTL_dsc_enc) | tee $@

# Each check must fail on a bad input: a broken floorplan, a constraint that names nothing,
# an output without a delay and a netlist with one gate changed
.PHONY: check-selftest
check-selftest: check-floorplan-selftest check-spares-selftest $(BUILD)/dsc_enc/placed_noscan.v
	@mkdir -p $(BUILD)/selftest
	@sed '$$a set_false_path -from [get_ports no_such_port]' $(SDC_dsc_enc) > $(BUILD)/selftest/unmatched.sdc
	@grep -v set_output_delay $(SDC_dsc_enc) > $(BUILD)/selftest/unconstrained.sdc
	@for case in unmatched unconstrained; do \
	  echo "==> constraint check on $$case constraints"; \
	  if env LEVEL=dsc_enc BUILD_DIR=$(BUILD)/dsc_enc THREADS=$(THREADS) SDC_FILE=$(BUILD)/selftest/$$case.sdc \
	    SDC_HELPER_DIR=$(SDC_HELPER_DIR) $(GRADE_LAYOUT) SIGNOFF_MODE=func $(PNR_RUN) flow/common/run_constraints.tcl > $(BUILD)/selftest/$$case.log 2>&1; then \
	    echo "==> the constraint check passed $$case constraints"; exit 1; fi; \
	  grep -E '^check:.*FAIL' $(BUILD)/selftest/$$case.log || { tail -5 $(BUILD)/selftest/$$case.log; exit 1; }; \
	done
	@echo "==> equivalence on a netlist with one functional gate changed, a spare never"
	@awk '!done && $$1 == "AND2x2_ASAP7_75t_R" && $$2 !~ /^spare_/ { sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R"); done = 1; print "changed:", $$2 > "/dev/stderr" } { print }' \
	  $(BUILD)/dsc_enc/placed_noscan.v > $(BUILD)/selftest/changed.v
	@! cmp -s $(BUILD)/selftest/changed.v $(BUILD)/dsc_enc/placed_noscan.v || { echo "==> no gate to change"; exit 1; }
	@if $(EQUIVALENCE) dsc_enc $(BUILD)/selftest $(BUILD)/selftest/changed.v $(RTL_dsc_enc) > $(BUILD)/selftest/changed.log 2>&1; then \
	  echo "==> equivalence passed a changed netlist"; exit 1; fi
	@grep -E '^equivalence:.*FAILED' $(BUILD)/selftest/changed.log
	@echo "==> every check failed its bad input, as it should"

# Expected data equal to what the reference model writes now
.PHONY: check-cases
check-cases:
	@mkdir -p $(BUILD)/cases
	@python3 model/dsc_model.py --cases tests/cases/cases.json --out $(BUILD)/cases > $(BUILD)/cases/model.log
	@for f in $(BUILD)/cases/*.hex; do cmp -s $$f tests/cases/$$(basename $$f) \
	  || { echo "==> tests/cases/$$(basename $$f) differs from the model's output"; exit 1; }; done
	@echo "==> every expected-data file equals the model's output"

# Sign-off of the sources: lock, design description, bench, mutants and coverage, each run in its own folder
SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage

.PHONY: ci-signoff
ci-signoff:
	signoff run signoff/dsc_top.toml --only $(SIGNOFF_ONLY) --out $(BUILD)/signoff/ci_top
	signoff run signoff/dsc_fetch.toml --only lock,design --out $(BUILD)/signoff/ci_fetch
	signoff run signoff/dsc_enc.toml --only lock,design --out $(BUILD)/signoff/ci_enc
	signoff run signoff/dsc_top_1ghz.toml --only lock,design --out $(BUILD)/signoff/ci_top_1ghz
	signoff run signoff/dsc_fetch_1ghz.toml --only lock,design --out $(BUILD)/signoff/ci_fetch_1ghz
	signoff run signoff/dsc_enc_1ghz.toml --only lock,design --out $(BUILD)/signoff/ci_enc_1ghz

# Early sign-off of every level: the placed encoder, and the other levels' synthesized netlists
.PHONY: ci-early
ci-early: $(BUILD)/dsc_enc/placed.def $(BUILD)/dsc_fetch/synth.v $(BUILD)/dsc_top/synth.v
	signoff run signoff/dsc_enc.toml --early $(BUILD)/dsc_enc/placed.def --out $(BUILD)/signoff/early_enc
	signoff run signoff/dsc_fetch.toml --early $(BUILD)/dsc_fetch/synth.v --out $(BUILD)/signoff/early_fetch
	signoff run signoff/dsc_top.toml --early $(BUILD)/dsc_top/synth.v --out $(BUILD)/signoff/early_top

# Sign-off: every level rebuilt to GDS, partitions first, then the sign-off command on each level,
# one whole run at a time, and the project's own checks on the routed levels, the annotated chain and
# 1,176 ps BIST runs among them (4 minutes of the six runs' 5 in run 134)
# SIGNOFF_FLAGS passes options to each run, such as --record or --release.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	$(MAKE) $(foreach p,$(PARTITIONS),$(p)-final $(p)-views)
	$(MAKE) dsc_top-final
	@status=0; \
	  for level in $(PARTITIONS); do signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || status=1; done; \
	  signoff run signoff/dsc_top.toml -D partitions=views $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) power-idle || status=1; \
	  $(MAKE) power-quiet || status=1; \
	  $(MAKE) checks CHECK_STAGE=final || status=1; \
	  $(MAKE) check-bist-netlist || status=1; \
	  $(MAKE) annotated-runs ANNOTATED_GRADES=850MHZ || status=1; \
	  $(MAKE) abstract-check || status=1; \
	  exit $$status

# Sign-off of the 1 GHz grade on the same build: each level's fast configuration, partitions first, then the
# project's own checks with the fast grade's constraints and bench period, the annotated 1,000 ps BIST runs among them
.PHONY: signoff-1ghz
signoff-1ghz:
	$(MAKE) $(foreach p,$(PARTITIONS),$(p)-final $(p)-views)
	$(MAKE) dsc_top-final
	@status=0; \
	  for level in $(PARTITIONS); do signoff run signoff/$${level}_1ghz.toml $(SIGNOFF_FLAGS) || status=1; done; \
	  signoff run signoff/dsc_top_1ghz.toml -D partitions=views $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) power-idle GRADE=1GHZ || status=1; \
	  $(MAKE) power-quiet GRADE=1GHZ || status=1; \
	  $(MAKE) checks CHECK_STAGE=final CHECK_GRADE=1GHZ || status=1; \
	  $(MAKE) check-bist-netlist CHECK_GRADE=1GHZ || status=1; \
	  $(MAKE) annotated-runs ANNOTATED_GRADES=1GHZ ANNOTATED_CHAINS= || status=1; \
	  exit $$status

# Idle power of every level: the sign-off power check over the workload run's window before its START, in each
# configuration's idle variant, with the goals of that window. A partition's run takes lvs too, since only then
# does its report name the GDS by which the top counts it, and placement for the outline's goal. The top counts
# each partition with its idle run. GRADE=1GHZ runs the fast grade's configurations.
GRADE ?= 850MHZ
IDLE_SIGNOFF := $(BUILD)/signoff/idle

.PHONY: power-idle
power-idle:
	@status=0; \
	  for level in $(PARTITIONS); do \
	    name=$${level}$(GRADE_SUFFIX_$(GRADE)); \
	    signoff run signoff/$$name.toml -D window=idle --only power,lvs,placement,goals --out $(IDLE_SIGNOFF)/$$name || status=1; \
	  done; \
	  signoff run signoff/dsc_top$(GRADE_SUFFIX_$(GRADE)).toml -D partitions=views -D window=idle -D reports=$(IDLE_SIGNOFF) \
	    --only power,placement,bench,goals --out $(IDLE_SIGNOFF)/dsc_top$(GRADE_SUFFIX_$(GRADE)) || status=1; \
	  exit $$status

# Power of every level in the quiet run's window, with no goal: the runs of power-idle with the quiet variant of
# each configuration, in a folder of their own. The top counts each partition with its quiet run.
QUIET_SIGNOFF := $(BUILD)/signoff/quiet

.PHONY: power-quiet
power-quiet:
	@status=0; \
	  for level in $(PARTITIONS); do \
	    name=$${level}$(GRADE_SUFFIX_$(GRADE)); \
	    signoff run signoff/$$name.toml -D window=quiet --only power,lvs,placement,goals --out $(QUIET_SIGNOFF)/$$name || status=1; \
	  done; \
	  signoff run signoff/dsc_top$(GRADE_SUFFIX_$(GRADE)).toml -D partitions=views -D window=quiet -D reports=$(QUIET_SIGNOFF) \
	    --only power,placement,bench,goals --out $(QUIET_SIGNOFF)/dsc_top$(GRADE_SUFFIX_$(GRADE)) || status=1; \
	  exit $$status

clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l))

FORCE:

# Top-level rules
include flow/dsc_top/top.mk
