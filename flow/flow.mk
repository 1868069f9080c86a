# ============================================================================
# flow.mk
# Stage rules of the implementation flow for one level
# ============================================================================

# Called from the project's root: make -f flow/flow.mk LEVEL=evf_tile place
SHELL     := /bin/bash
LEVEL     ?= evf_tile
THREADS   ?= 4
BUILD     ?= build/$(LEVEL)
LOGS      := $(BUILD)/logs
YOSYS     ?= yosys
OPENROAD  ?= openroad
TIME      := /usr/bin/time -f "stage %C: %e s, %M kB"
# A stage's standard output goes to <stage>.out beside its log: the text of
# a Tcl error that ends a stage is written there and not to the log

export LEVEL THREADS
export BUILD_DIR := $(BUILD)

.PHONY: synth floorplan pdn place cts route eco swap fix reswap final views check clean FORCE
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_COMMON := rtl/common/evf_pkg.sv $(filter-out rtl/common/evf_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_evf_tile := $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))
RTL_evf_xbar := $(RTL_COMMON) $(sort $(wildcard rtl/xbar/*.sv))
RTL_evf_top  := $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv rtl/xbar/*.sv rtl/top/*.sv))
export RTL_FILES := $(RTL_$(LEVEL))

SDC         := constraints/$(LEVEL).sdc
SESSION     := flow/platform.tcl flow/levels.tcl flow/session.tcl
LATE        := flow/corners.tcl flow/stage_report.tcl
PARTITIONS  := evf_tile evf_xbar

# A level may replace a stage's script with flow/<level>.<stage>.tcl
stage_script = $(firstword $(wildcard flow/$(LEVEL).$(1).tcl) flow/$(1).tcl)
PDN_TCL   := $(call stage_script,pdn)
PLACE_TCL := $(call stage_script,place)
CTS_TCL   := $(call stage_script,cts)
ROUTE_TCL := $(call stage_script,route)
ECO_TCL   := $(call stage_script,eco)
FINAL_TCL := $(call stage_script,final)

# The top reads each partition's views from PARTITION_ROOT/<partition>/views
PARTITION_ROOT ?= build
export PARTITION_ROOT

# The top reads the placed partitions' abstracts and timing models
VIEWS_evf_top := $(foreach part,$(PARTITIONS),$(PARTITION_ROOT)/$(part)/views/$(part).lef \
                   $(foreach corner,slow typical fast,$(PARTITION_ROOT)/$(part)/views/$(part)_$(corner).lib))
VIEWS := $(VIEWS_$(LEVEL))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of one of its inputs changes. Each stamp
# holds the hashes of the stage's inputs and is rewritten only when they
# differ, so its date moves only with the content.
define stamp
$(BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D) $(LOGS) $(BUILD)/reports
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl flow/platform.tcl flow/levels.tcl))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v $(SDC) $(SESSION) flow/floorplan.tcl flow/$(LEVEL).floorplan.tcl flow/scan.tcl $(VIEWS)))
$(eval $(call stamp,pdn,$(BUILD)/2_1_floorplan.odb $(SESSION) $(PDN_TCL)))
$(eval $(call stamp,place,$(BUILD)/2_2_pdn.odb $(SDC) $(SESSION) $(PLACE_TCL) $(filter-out $(PLACE_TCL),flow/place.tcl) flow/scan.tcl))
$(eval $(call stamp,cts,$(BUILD)/3_place.odb $(SDC) $(SESSION) $(LATE) $(CTS_TCL) flow/scan.tcl))
$(eval $(call stamp,route,$(BUILD)/4_cts.odb $(SDC) $(SESSION) $(LATE) $(ROUTE_TCL)))
# The top's ECO reads the router's marker report by flow/markers.tcl
ECO_SOURCES_evf_top := flow/markers.tcl
$(eval $(call stamp,eco,$(BUILD)/5_route.odb $(BUILD)/5_route.spef $(SDC) $(SESSION) $(LATE) $(ECO_TCL) $(ECO_SOURCES_$(LEVEL)) $(BUILD)/stamps/eco_rounds))
$(eval $(call stamp,swap,$(BUILD)/5_1_eco.odb $(BUILD)/5_1_eco.spef $(SDC) $(SESSION) $(LATE) flow/swap.tcl))
$(eval $(call stamp,fix,$(BUILD)/5_2_swap.odb $(BUILD)/5_1_eco.spef $(SDC) $(SESSION) $(LATE) flow/fix.tcl))
$(eval $(call stamp,reswap,$(BUILD)/5_3_fix.odb $(BUILD)/5_3_fix.spef $(SDC) $(SESSION) $(LATE) flow/swap.tcl))
# The top's fix stage routes every signal net again (2 hours 38 minutes
# on 11 threads), which moved its setup from +0.1 to -54.7 ps at SS (run
# 27), so the threshold swaps are made once more on its wires. Its hold
# margin into the partitions and its slew buffers are now made by the
# route stage on the global routes, so the top's final stage starts from
# the first swap; FINAL_FROM_evf_top=5_4_swap (or 5_3_fix) takes it
# through the fix stage and the second swap.
# The top's GDS merges the partitions' own.
FINAL_SOURCE_evf_top := 5_2_swap
FINAL_SOURCE := $(or $(FINAL_FROM_$(LEVEL)),$(FINAL_SOURCE_$(LEVEL)),5_2_swap)
export FINAL_SOURCE
FINAL_INPUTS_evf_top := $(foreach part,$(PARTITIONS),$(PARTITION_ROOT)/$(part)/6_final.gds) scripts/gds_unique.py
$(eval $(call stamp,final,$(BUILD)/$(FINAL_SOURCE).odb $(SDC) $(SESSION) $(LATE) $(FINAL_TCL) $(FINAL_INPUTS_$(LEVEL))))

# The views come from the final database once the level is routed, and the
# top's from the partitions' models of both modes
VIEW_SOURCE := $(if $(wildcard $(BUILD)/6_final.odb),6_final,3_place)
export VIEW_SOURCE
VIEW_FINAL  := $(if $(filter 6_final,$(VIEW_SOURCE)),$(BUILD)/6_final.spef $(BUILD)/6_final.gds $(BUILD)/6_final.v)
VIEW_MODELS_evf_top := $(VIEWS_evf_top) $(foreach part,$(PARTITIONS),$(foreach corner,slow typical fast, \
                         $(PARTITION_ROOT)/$(part)/views/$(part)_shift_$(corner).lib))
$(eval $(call stamp,views,$(BUILD)/$(VIEW_SOURCE).odb $(VIEW_FINAL) $(VIEW_MODELS_$(LEVEL)) $(SDC) $(SESSION) flow/views.tcl))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/3_place_check.txt
cts: $(BUILD)/4_cts.odb $(BUILD)/reports/4_cts_timing.txt
route: cts $(BUILD)/5_route.odb $(BUILD)/reports/5_route_timing.txt
eco: route $(BUILD)/5_1_eco.odb $(BUILD)/reports/5_1_eco_timing.txt
swap: eco $(BUILD)/5_2_swap.odb $(BUILD)/reports/5_2_swap_timing.txt
fix: swap $(BUILD)/5_3_fix.odb $(BUILD)/reports/5_3_fix_timing.txt
reswap: fix $(BUILD)/5_4_swap.odb $(BUILD)/reports/5_4_swap_timing.txt
final: $(if $(filter 5_4_swap,$(FINAL_SOURCE)),reswap,$(if $(filter 5_3_fix,$(FINAL_SOURCE)),fix,swap)) $(BUILD)/6_final.odb $(BUILD)/reports/6_final_timing.txt
views: $(BUILD)/views/$(LEVEL).lef

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha
	$(TIME) $(YOSYS) -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null

$(BUILD)/2_1_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl > $(LOGS)/2_1_floorplan.out

$(BUILD)/2_2_pdn.odb: $(BUILD)/stamps/pdn.sha
	$(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/2_2_pdn.log $(PDN_TCL) > $(LOGS)/2_2_pdn.out

$(BUILD)/3_place.odb: $(BUILD)/stamps/place.sha
	$(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/3_place.log $(PLACE_TCL) > $(LOGS)/3_place.out

# The placed level is checked in each mode: constraints that match nothing,
# unconstrained endpoints, illegal cells and macros, and unconnected supplies.
# A failed check fails the place target and keeps the database for study.
$(BUILD)/reports/3_place_check.txt: $(BUILD)/3_place.odb flow/place_check.tcl $(SDC)
	status=0; \
	for mode in func shift; do \
	  CHECK_MODE=$$mode $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    -log $(LOGS)/3_place_check_$$mode.log flow/place_check.tcl > $(LOGS)/3_place_check_$$mode.out || status=1; \
	  grep -E "^(PASS|FAIL) |^  " $(LOGS)/3_place_check_$$mode.log; \
	done > $@.new; \
	cat $@.new; \
	if [ $$status -ne 0 ]; then echo "place check failed: $(LOGS)/3_place_check_*.log"; exit 1; fi; \
	mv $@.new $@

# ----------------------------------------------------------------------------
# Clock tree, routing and final stages
# ----------------------------------------------------------------------------
# After each stage, every mode and corner is timed in a session of its own,
# all four at once on one thread each. The summary lines are gathered into
# reports/<stage>_timing.txt in a fixed order. A failed report keeps the
# stage's database for study.
define report_stage
	for mode in func shift; do \
	  for corner in slow fast; do \
	    THREADS=1 REPORT_STAGE=$(1) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	      $(OPENROAD) -exit -no_init -threads 1 -log $(LOGS)/$(1)_report_$${mode}_$$corner.log \
	      flow/stage_report.tcl > /dev/null & \
	  done; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(BUILD)/reports/$(1)_summary_{func,shift}_{slow,fast}.txt > $(BUILD)/reports/$(1)_timing.txt; \
	cat $(BUILD)/reports/$(1)_timing.txt; \
	exit $$status
endef

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts.sha
	$(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/4_cts.log $(CTS_TCL) > $(LOGS)/4_cts.out

$(BUILD)/5_route.odb: $(BUILD)/stamps/route.sha
	$(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_route.log $(ROUTE_TCL) > $(LOGS)/5_route.out

# The route session writes the extracted parasitics beside its database
$(BUILD)/5_route.spef: $(BUILD)/5_route.odb

# The ECO repairs what is left on the extracted wires and routes every
# signal net again, which takes as long as the route itself (96 minutes for
# the tile on 7 threads, run 13a). A level whose route leaves only a few ps
# of hold to repair skips it, and the threshold swaps that follow close
# that on the routed wires: the tile's route met setup at SS (+31.3 ps) and
# slew, and missed hold at FF by 2.4 ps (run 13a). One round met setup and
# hold at the crossbar (run 12b). The top's round is its own
# (flow/evf_top.eco.tcl): no timing repair, since its detailed route took
# close to three hours on 8 threads (run 11), but the markers that its
# bounded detailed route leaves, cleared at their sources.
ECO_ROUNDS_evf_tile := 0
ECO_ROUNDS_evf_xbar := 1
ECO_ROUNDS_evf_top  := 1
ECO_ROUNDS ?= $(ECO_ROUNDS_$(LEVEL))

# The number of rounds is an input of the stage
$(BUILD)/stamps/eco_rounds: FORCE
	@mkdir -p $(@D)
	@echo $(ECO_ROUNDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/5_1_eco.odb: $(BUILD)/stamps/eco.sha
ifeq ($(ECO_ROUNDS),0)
	cp $(BUILD)/5_route.spef $(BUILD)/5_1_eco.spef
	cp $(BUILD)/5_route.odb $@
else ifeq ($(ECO_ROUNDS),1)
	ECO_INPUT=5_route ECO_OUTPUT=5_1_eco \
	  $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_1_eco.log $(ECO_TCL) > $(LOGS)/5_1_eco.out
else ifeq ($(ECO_ROUNDS),2)
	ECO_INPUT=5_route ECO_OUTPUT=5_1_eco_first \
	  $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_1_eco_first.log $(ECO_TCL) > $(LOGS)/5_1_eco_first.out
	ECO_INPUT=5_1_eco_first ECO_OUTPUT=5_1_eco \
	  $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_1_eco.log $(ECO_TCL) > $(LOGS)/5_1_eco.out
else
	@echo "ECO_ROUNDS must be 0, 1 or 2, not $(ECO_ROUNDS)"; exit 1
endif

$(BUILD)/5_1_eco.spef: $(BUILD)/5_1_eco.odb

# Threshold swaps keep every wire, so they come after the last reroute
$(BUILD)/5_2_swap.odb: $(BUILD)/stamps/swap.sha
	$(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_2_swap.log flow/swap.tcl > $(LOGS)/5_2_swap.out

# New cells for the hold and slew left after the swaps, after which every
# signal net is routed again from its guides. With nothing left the
# swapped database passes on unrouted.
$(BUILD)/5_3_fix.odb: $(BUILD)/stamps/fix.sha
	$(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_3_fix.log flow/fix.tcl > $(LOGS)/5_3_fix.out

$(BUILD)/5_3_fix.spef: $(BUILD)/5_3_fix.odb

# The fix stage routes every signal net again, so the threshold swaps are
# made once more on its extracted wires
$(BUILD)/5_4_swap.odb: $(BUILD)/stamps/reswap.sha
	SWAP_INPUT=5_3_fix SWAP_OUTPUT=5_4_swap \
	  $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_4_swap.log flow/swap.tcl > $(LOGS)/5_4_swap.out

$(BUILD)/5_4_swap.spef: $(BUILD)/5_4_swap.odb

# The GDS, netlist and SPEF are written by the same session
$(BUILD)/6_final.odb: $(BUILD)/stamps/final.sha
	$(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/6_final.log $(FINAL_TCL) > $(LOGS)/6_final.out

$(BUILD)/reports/%_timing.txt: $(BUILD)/%.odb $(LATE) $(SDC)
	@$(call report_stage,$*)

# Each timing model is written in a session of its own, one mode and corner,
# so that a fast model never takes the slow clock-to-output. A routed level
# also gets the constraints of each mode as read, and its GDS, netlist and
# SPEF beside them. ASAP7 has one extraction rule set, so the SPEF of every
# corner is the final stage's one extraction.
VIEW_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode):$(corner):0)) \
                 $(if $(VIEW_FINAL),func:slow:1 shift:slow:1)

$(BUILD)/views/$(LEVEL).lef: $(BUILD)/stamps/views.sha
	@mkdir -p $(@D)
	status=0; running=0; \
	for view in $(VIEW_SESSIONS); do \
	  IFS=: read mode corner sdc <<< "$$view"; \
	  log=$(LOGS)/6_views_$${mode}_$$corner$$([ $$sdc = 1 ] && echo _sdc).log; \
	  THREADS=1 VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$$sdc $(TIME) $(OPENROAD) -exit -no_init -threads 1 \
	    -log $$log flow/views.tcl > /dev/null & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(THREADS) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	if [ $$status -ne 0 ]; then echo "views failed: $(LOGS)/6_views_*.log"; exit 1; fi
ifneq ($(VIEW_FINAL),)
	cp $(BUILD)/6_final.gds $(BUILD)/views/$(LEVEL).gds
	cp $(BUILD)/6_final.v $(BUILD)/views/$(LEVEL).v
	for corner in slow typical fast; do cp $(BUILD)/6_final.spef $(BUILD)/views/$(LEVEL)_$$corner.spef || exit 1; done
endif

# The top needs each partition placed and abstracted first, and its views
# the partitions' models of both modes
# BUILD_PARTITIONS=0 takes the views under PARTITION_ROOT as they stand
BUILD_PARTITIONS ?= 1
ifeq ($(LEVEL)$(BUILD_PARTITIONS),evf_top1)
$(VIEW_MODELS_evf_top): partition-views
	@true

partition-views: FORCE
	for part in $(PARTITIONS); do $(MAKE) -f flow/flow.mk LEVEL=$$part BUILD=$(PARTITION_ROOT)/$$part views || exit 1; done
endif

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed design
# ----------------------------------------------------------------------------
check: $(BUILD)/3_place.odb
	$(OPENROAD) -exit -no_init -threads 1 -log $(LOGS)/check.log scripts/floorplan_check.tcl

clean:
	rm -rf $(BUILD)
