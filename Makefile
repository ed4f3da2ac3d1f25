# ----------------------------------------------------------------------------
# Makefile
# Flow stages, checks and models of Wrangel-RAS
# ----------------------------------------------------------------------------

SHELL         := bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := all

DESIGN        := wrangel_ras
RTL           ?= rtl
MERGE_ENTRIES ?=
CELL_AREA     ?= frozen
ABC           ?=
THREADS       ?= 8
# The two sessions of the last stage run at this thread count whatever
# THREADS is, so that a build repeats run 48's databases, whose last
# stage ran at 7 threads
POST_THREADS  ?= 7
PLACE_DENSITY ?=

# A merge entry count other than the RTL's builds in a folder of its own
ifeq ($(MERGE_ENTRIES),)
BUILD         ?= build/$(DESIGN)
else
BUILD         ?= build/$(DESIGN)_me$(MERGE_ENTRIES)
endif
CHECK_DB      ?= $(BUILD)/5_global_place.odb

export WRANGEL_BUILD     := $(BUILD)
export WRANGEL_RTL       := $(RTL)
export WRANGEL_CELL_AREA := $(CELL_AREA)
export WRANGEL_ABC       := $(ABC)
export WRANGEL_THREADS   := $(THREADS)
ifneq ($(PLACE_DENSITY),)
export WRANGEL_PLACE_DENSITY := $(PLACE_DENSITY)
endif
export MERGE_ENTRIES
export YOSYS_MAX_THREADS := $(THREADS)

OPENROAD := openroad -no_init -exit
SETTINGS := flow/settings.tcl flow/queries.tcl flow/corners.tcl
SDC      := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan pins grid global_place place placed-image ci-flow \
        check-floorplan check-floorplan-selftest check-port-names check-remove-buffer-guard check-bist-faults model unit

all: place

# ============================================================================
# Flow stages
# ============================================================================

# $(call stage,NAME,OUTPUT,INPUTS,COMMAND[,THREADS]) reruns a stage only
# when the content of its inputs has changed, at the thread count given or
# else THREADS
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@if tclsh flow/stale.tcl check $(BUILD)/$(1).hash $(2) $(3); then \
	    echo "$(1): up to date"; \
	else \
	    echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	    start=$$(date +%s); \
	    if ! $(if $(5),WRANGEL_THREADS=$(5)) $(4) > $(BUILD)/logs/$(1).log 2>&1; then \
	        tail -20 $(BUILD)/logs/$(1).log; \
	        exit 1; \
	    fi; \
	    printf '%s\t%d\t%s\n' $(1) $$(( $$(date +%s) - start )) $(if $(5),$(5),$(THREADS)) >> $(BUILD)/stage_times.tsv; \
	    tclsh flow/stale.tcl record $(BUILD)/$(1).hash $(2) $(3); \
	fi
endef

synth:
	$(call stage,synth,$(BUILD)/1_synth.v,\
	    $(wildcard $(RTL)/*.sv) flow/synth.tcl flow/settings.tcl value:me$(MERGE_ENTRIES) value:abc$(ABC),\
	    yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/2_floorplan.odb,\
	    $(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS) value:area$(CELL_AREA),\
	    $(OPENROAD) flow/floorplan.tcl)

pins: floorplan
	$(call stage,pins,$(BUILD)/3_pins.odb,\
	    $(BUILD)/2_floorplan.odb flow/pins.tcl flow/pin_order.txt $(SETTINGS),\
	    $(OPENROAD) flow/pins.tcl)

grid: pins
	$(call stage,grid,$(BUILD)/4_grid.odb,\
	    $(BUILD)/3_pins.odb flow/grid.tcl $(SETTINGS),\
	    $(OPENROAD) flow/grid.tcl)

global_place: grid
	$(call stage,global_place,$(BUILD)/5_global_place.odb,\
	    $(BUILD)/4_grid.odb flow/global_place.tcl flow/settings_back_end.tcl $(SETTINGS) $(SDC) value:density$(PLACE_DENSITY),\
	    $(OPENROAD) flow/global_place.tcl)

place: global_place
	$(call stage,detail_place,$(BUILD)/6_placed.odb,\
	    $(BUILD)/5_global_place.odb flow/detail_place.tcl $(SETTINGS) $(SDC),\
	    $(OPENROAD) flow/detail_place.tcl)

# Qt draws the picture off screen, since there is no display
placed-image: place
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/placed_image.tcl > $(BUILD)/logs/placed_image.log 2>&1
	@echo "placed-image: $(BUILD)/reports/placed.png"

# ============================================================================
# Checks
# ============================================================================

# The flow through global placement, held to its constraints, macros and
# supplies in both modes
ci-flow: global_place
	WRANGEL_MODE=func  $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(BUILD)/logs/ci_func.log
	WRANGEL_MODE=shift $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(BUILD)/logs/ci_shift.log

check-floorplan: global_place
	WRANGEL_CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(BUILD)/reports/check_floorplan.txt

# The check must fail on a database with known faults
check-floorplan-selftest: global_place
	@if WRANGEL_CHECK_DB=$(CHECK_DB) WRANGEL_CHECK_FAULTS=tests/cases/floorplan_faults.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_faults.log 2>&1; then \
	    echo "check_floorplan passed a faulty database"; \
	    exit 1; \
	fi
	@grep -E '^FAIL' $(BUILD)/logs/check_floorplan_faults.log
	@for item in orientation gap pin outline; do \
	    grep -q "^FAIL $$item" $(BUILD)/logs/check_floorplan_faults.log \
	        || { echo "check_floorplan missed the $$item fault"; exit 1; }; \
	done
	@echo "check_floorplan failed on every planted fault, as it must"

# The netlist view's port-name check, on the placed design and on a copy
# with a planted misnamed net
check-port-names: global_place
	WRANGEL_CHECK_DB=$(CHECK_DB) $(OPENROAD) tests/cases/port_net_names.tcl 2>&1 \
	    | tee $(BUILD)/logs/port_net_names.log
	@grep -q "^pass: the planted net" $(BUILD)/logs/port_net_names.log

# remove_buffer_cell on the placed design, and the same test failing on a
# copy of the procedure without its check on the count removed
check-remove-buffer-guard: global_place
	@mkdir -p $(BUILD)/logs
	WRANGEL_CHECK_DB=$(CHECK_DB) $(OPENROAD) tests/cases/remove_buffer_guard.tcl 2>&1 \
	    | tee $(BUILD)/logs/remove_buffer_guard.log | grep -E '^(guard|remove_buffer_guard):'
	@grep -q '^remove_buffer_guard: .*, 0 failed$$' $(BUILD)/logs/remove_buffer_guard.log
	@if WRANGEL_CHECK_DB=$(CHECK_DB) WRANGEL_GUARD_BAD=1 $(OPENROAD) tests/cases/remove_buffer_guard.tcl \
	        > $(BUILD)/logs/remove_buffer_unguarded.log 2>&1; then \
	    echo "remove_buffer_guard passed without the count check"; \
	    exit 1; \
	fi
	@grep -E '^(guard|remove_buffer_guard):' $(BUILD)/logs/remove_buffer_unguarded.log
	@grep -q '^guard: strip FAIL' $(BUILD)/logs/remove_buffer_unguarded.log \
	    || { echo "remove_buffer_guard missed the removal of every buffer"; exit 1; }
	@echo "remove_buffer_guard failed without the count check, as it must"

# Memory BIST through the TAP, fault-free and with a stuck read bit on a
# bank, the descriptor and the template SRAM, on the RTL and the synthesized
# netlist, and the same check failing on three bad inputs
check-bist-faults: synth
	bash scripts/check_bist_faults.sh rtl $(BUILD)/bist_faults/rtl
	bash scripts/check_bist_faults.sh $(BUILD)/1_synth.v $(BUILD)/bist_faults/synth
	bash scripts/check_bist_faults.sh --selftest rtl $(BUILD)/bist_faults/selftest

# ============================================================================
# Models
# ============================================================================

model:
	bash model/murphi/run.sh

unit:
	bash scripts/bank_unit.sh
	bash scripts/bank_unit.sh --bad

# ============================================================================
# Crossing and reset checks
# ============================================================================

.PHONY: check-tap-status check-tap-status-selftest \
        check-template-reset check-template-reset-selftest

# The BIST status word through the TAP across skewed bit arrivals, and the
# template SRAM's inputs under an asynchronous core reset. Each -selftest
# target runs the check on its planted fault, which must fail.
check-tap-status:
	bash scripts/check_tap_status.sh

check-tap-status-selftest:
	bash scripts/check_tap_status.sh --bad

check-template-reset:
	bash scripts/check_template_reset.sh

check-template-reset-selftest:
	bash scripts/check_template_reset.sh --bad

# ============================================================================
# Stages after placement
# ============================================================================

-include flow/back_end.mk
include flow/antenna_strict.mk
