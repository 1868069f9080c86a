# ============================================================================
# Makefile
# Build, check and sign off the Estampie-EVF slice
# ============================================================================

SHELL     := /bin/bash
THREADS   ?= 4
LEVELS    := evf_tile evf_xbar evf_top
PARTS     := evf_tile evf_xbar
FLOW      := $(MAKE) -f flow/flow.mk THREADS=$(THREADS)
SIGNOFF   := signoff run -j $(THREADS)

RTL_COMMON := rtl/common/evf_pkg.sv $(filter-out rtl/common/evf_pkg.sv,$(wildcard rtl/common/*.sv))
RTL_TILE   := $(wildcard rtl/tile/*.sv)
RTL_XBAR   := $(wildcard rtl/xbar/*.sv)
RTL_TOP    := $(wildcard rtl/top/*.sv)
RTL_ALL    := $(RTL_COMMON) $(RTL_TILE) $(RTL_XBAR) $(RTL_TOP)
MODELS     := $(wildcard tb/models/*.v)

# Pattern targets stay out of .PHONY, because make applies no pattern rule to a phony target
.PHONY: all lint model xcheck proof reset-proof bench mutants coverage ci early synth place views signoff clean picture

all: place

# ----------------------------------------------------------------------------
# Source checks
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module evf_top $(RTL_ALL) $(MODELS)

model:
	$(MAKE) -C model
	$(MAKE) -C model bug

xcheck:
	scripts/xcheck.sh
	scripts/xcheck.sh --bad

proof:
	scripts/busy_proof.sh
	scripts/busy_proof.sh --bad

# Outside CI: about 14 minutes
reset-proof:
	scripts/reset_proof.sh --bad
	scripts/reset_proof.sh

bench:
	$(SIGNOFF) signoff/evf_top.toml --only lock,design,bench --out build/signoff/evf_top.bench

mutants:
	$(SIGNOFF) signoff/evf_top.toml --only mutants --out build/signoff/evf_top.mutants

# The bench on copies of the RTL with the faults of tests/bench_faults, each
# of which its named test must catch
bench-fault:
	THREADS=$(THREADS) scripts/bench_fault.sh

coverage:
	$(SIGNOFF) signoff/evf_top.toml --only coverage --out build/signoff/evf_top.coverage

# ----------------------------------------------------------------------------
# Implementation, one level at a time
# ----------------------------------------------------------------------------
synth-%:
	$(FLOW) LEVEL=$* synth

place-%:
	$(FLOW) LEVEL=$* place

cts-%:
	$(FLOW) LEVEL=$* cts

route-%:
	$(FLOW) LEVEL=$* route

final-%:
	$(FLOW) LEVEL=$* final

# Hand-off views of a routed level, written by the flow into
# BUILD_ROOT/<level>/views:
#   <level>.lef                 abstract
#   <level>.gds                 layout, the top's with its partitions merged
#   <level>.v                   final netlist; the top's instantiates the
#                               partitions, whose netlists are in their folders
#   <level>_<corner>.lib        timing model of mode func, at slow, typical, fast
#   <level>_shift_<corner>.lib  timing model of mode shift, same cell name
#   <level>_<corner>.spef       extracted parasitics
#   <level>_<mode>.sdc          constraints of func and shift as read, by write_sdc
BUILD_ROOT ?= build
HANDOFF = $(1).lef $(1).gds $(1).v $(1)_func.sdc $(1)_shift.sdc \
          $(foreach corner,slow typical fast,$(1)_$(corner).lib $(1)_shift_$(corner).lib $(1)_$(corner).spef)

views-%:
	@[ -s $(BUILD_ROOT)/$*/6_final.odb ] || { echo "views-$*: no $(BUILD_ROOT)/$*/6_final.odb, the level is not routed"; exit 1; }
	$(FLOW) LEVEL=$* BUILD=$(BUILD_ROOT)/$* PARTITION_ROOT=$(BUILD_ROOT) views
	@missing=0; for file in $(call HANDOFF,$*); do \
	  [ -s $(BUILD_ROOT)/$*/views/$$file ] || { echo "views-$*: no $$file"; missing=1; }; \
	done; exit $$missing

views: $(addprefix views-,$(LEVELS))

check-floorplan-%:
	$(FLOW) LEVEL=$* check

synth: $(addprefix synth-,$(LEVELS))

place: $(addprefix place-,$(LEVELS))

evf_top_views: $(addprefix views-,$(PARTS))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
early:
	$(SIGNOFF) signoff/evf_tile.toml --early build/evf_tile/3_place.odb --out build/signoff/evf_tile.early
	$(SIGNOFF) signoff/evf_xbar.toml --early build/evf_xbar/3_place.odb --out build/signoff/evf_xbar.early
	$(SIGNOFF) signoff/evf_top.toml --early build/evf_top/1_synth.v --out build/signoff/evf_top.early

signoff-%: final-%
	$(SIGNOFF) signoff/$*.toml --out build/signoff/$*

# Every level to GDS, each signed off, then the project's own checks
signoff: signoff-evf_tile signoff-evf_xbar views-evf_tile views-evf_xbar signoff-evf_top xcheck own-checks

# ----------------------------------------------------------------------------
# Own checks of the final results
# ----------------------------------------------------------------------------
# Flat timing and the clock report read every level's sign-off output; the
# scan flush reads each level's final netlist there, the physical checks its
# final database. test-checks runs each script on its good and bad cases.
SIGNOFF_ROOT ?= build/signoff
CHECKS       := build/checks

.PHONY: own-checks flat-timing scan-flush physical-checks ir-spread ir-centre test-checks

own-checks: flat-timing scan-flush physical-checks ir-spread

flat-timing:
	SIGNOFF_ROOT=$(SIGNOFF_ROOT) OUT=$(CHECKS)/flat_timing scripts/flat_timing.sh evf_top

scan-flush-%:
	SIGNOFF_ROOT=$(SIGNOFF_ROOT) OUT=$(CHECKS)/scan_flush/$* scripts/scan_flush.sh $*

scan-flush: $(addprefix scan-flush-,$(LEVELS))

physical-checks-%:
	@mkdir -p $(CHECKS)
	LEVEL=$* ODB=build/$*/6_final.odb openroad -exit -no_init -threads 1 -log $(CHECKS)/physical_$*.log \
	  scripts/physical_checks.tcl > /dev/null; status=$$?; grep -E "^(PASS|FAIL) " $(CHECKS)/physical_$*.log; exit $$status

physical-checks: $(addprefix physical-checks-,$(LEVELS))

# The top's static drop with each partition's current along its pins, which
# sign-off's IR check puts on one node (README, open items)
ir-spread:
	SIGNOFF_ROOT=$(SIGNOFF_ROOT) OUT=$(CHECKS)/ir_spread scripts/ir_spread.sh evf_top

# The same solve with each partition's current on one node at its centre,
# to compare with sign-off's IR check
ir-centre:
	SIGNOFF_ROOT=$(SIGNOFF_ROOT) OUT=$(CHECKS)/ir_centre CENTRE=1 scripts/ir_spread.sh evf_top

test-checks:
	tests/checks/run_checks.sh build/test_checks

clean:
	rm -rf build/*

ci:
	THREADS=8 scripts/ci.sh

# ----------------------------------------------------------------------------
# Layout picture of the placed tile, for the README
# ----------------------------------------------------------------------------
doc/images/evf_tile_place.png: build/evf_tile/3_place.odb scripts/layout_picture.py
	mkdir -p build/pictures $(@D)
	echo "read_db $<; write_def build/pictures/evf_tile.def; exit" > build/pictures/def.tcl
	openroad -exit -no_init build/pictures/def.tcl > build/pictures/def.log
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/evf_tile.def $@ 640

picture: doc/images/evf_tile_place.png
