# ----------------------------------------------------------------------------
# back_end.mk
# Back-end stages, hand-off views and layout checks
# ----------------------------------------------------------------------------

BACK_END := flow/settings_back_end.tcl flow/back_end_procs.tcl
ECO      := flow/settings_eco.tcl
POST     := flow/settings_post.tcl flow/eco_post_procs.tcl flow/register_skew.tcl flow/chain_buffers.tcl flow/route_antennas.tcl \
            flow/sram_diodes.tcl flow/sram_diode_top_up.tcl
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT  := klayout -b -r
VIEWS    := $(BUILD)/views

# Leaf balance target of the clock tree, for a trial run; empty takes the
# setting
BALANCE_PERCENTILE ?=
ifneq ($(BALANCE_PERCENTILE),)
export WRANGEL_BALANCE_PERCENTILE := $(BALANCE_PERCENTILE)
endif
SIM      := $(BUILD)/sim

MACRO_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
STREAM_LEFS   := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
                 $(foreach macro,$(MACRO_MASTERS),$(PLATFORM)/lef/$(macro).lef)
STREAM_GDS    := $(PLATFORM)/gds/sg13g2_stdcell.gds \
                 $(foreach macro,$(MACRO_MASTERS),$(PLATFORM)/gds/$(macro).gds)

# The SRAM layouts hold empty bit-cell placeholders
STREAM_EMPTY  := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: scan spares cts repair diodes decap global_route route eco eco_post eco_fix final gds views back_end signoff \
        pin-table pin-table-selftest ir-report ir-report-selftest congestion-map checklist checklist-selftest \
        check-scan-shift check-reset-x check-layout check-bist-faults-final check-back-end \
        check-scan-shift-selftest check-reset-x-selftest check-layout-selftest

back_end: gds views

# ============================================================================
# Stages
# ============================================================================

scan: place
	$(call stage,scan,$(BUILD)/7_scan.odb,\
	    $(BUILD)/6_placed.odb flow/scan_stitch.tcl $(SETTINGS) $(BACK_END) $(SDC),\
	    $(OPENROAD) flow/scan_stitch.tcl)

spares: scan
	$(call stage,spares,$(BUILD)/8_spares.odb,\
	    $(BUILD)/7_scan.odb flow/spares.tcl $(SETTINGS) $(BACK_END),\
	    $(OPENROAD) flow/spares.tcl)

cts: spares
	$(call stage,cts,$(BUILD)/9_cts.odb,\
	    $(BUILD)/8_spares.odb flow/cts.tcl flow/clock_balance.tcl $(SETTINGS) $(BACK_END) $(SDC) value:balance$(BALANCE_PERCENTILE),\
	    $(OPENROAD) flow/cts.tcl)

# Functional mode first, then the shift mode's hold
repair: cts
	$(call stage,repair_func,$(BUILD)/10_repair_func.odb,\
	    $(BUILD)/9_cts.odb flow/repair_timing.tcl flow/clock_balance.tcl flow/chain_buffers.tcl $(SETTINGS) $(BACK_END) $(SDC),\
	    WRANGEL_MODE=func $(OPENROAD) flow/repair_timing.tcl)
	$(call stage,repair_shift,$(BUILD)/10_repair.odb,\
	    $(BUILD)/10_repair_func.odb flow/repair_timing.tcl flow/clock_balance.tcl flow/chain_buffers.tcl $(SETTINGS) $(BACK_END) $(SDC),\
	    WRANGEL_MODE=shift $(OPENROAD) flow/repair_timing.tcl)

diodes: repair
	$(call stage,diodes,$(BUILD)/10_diodes.odb,\
	    $(BUILD)/10_repair.odb flow/diodes.tcl flow/sram_diodes.tcl $(SETTINGS) $(BACK_END),\
	    $(OPENROAD) flow/diodes.tcl)

decap: diodes
	$(call stage,decap,$(BUILD)/11_decap.odb,\
	    $(BUILD)/10_diodes.odb flow/decap.tcl flow/decap_rows.tcl $(SETTINGS) $(BACK_END),\
	    $(OPENROAD) flow/decap.tcl)

global_route: decap
	$(call stage,global_route,$(BUILD)/12_global_route.odb,\
	    $(BUILD)/11_decap.odb flow/global_route.tcl flow/clock_balance.tcl flow/eco_post_procs.tcl \
	    flow/chain_buffers.tcl $(SETTINGS) $(BACK_END) $(SDC),\
	    $(OPENROAD) flow/global_route.tcl)

route: global_route
	$(call stage,route,$(BUILD)/13_route.odb,\
	    $(BUILD)/12_global_route.odb flow/detail_route.tcl flow/route_antennas.tcl $(SETTINGS) $(BACK_END),\
	    $(OPENROAD) flow/detail_route.tcl)

# Repair on the extracted timing, func first and shift on its result, then
# the repaired placement is routed again
eco: route
	$(call stage,eco_func,$(BUILD)/14_eco_func.odb,\
	    $(BUILD)/13_route.odb flow/eco.tcl flow/eco_procs.tcl flow/extract.tcl flow/clock_balance.tcl $(SETTINGS) $(BACK_END) $(ECO) $(SDC),\
	    WRANGEL_MODE=func $(OPENROAD) flow/eco.tcl)
	$(call stage,eco_shift,$(BUILD)/14_eco_repair.odb,\
	    $(BUILD)/14_eco_func.odb $(BUILD)/eco_route_slow.spef $(BUILD)/eco_route_typ.spef $(BUILD)/eco_route_fast.spef \
	    flow/eco.tcl flow/eco_procs.tcl flow/clock_balance.tcl $(SETTINGS) $(BACK_END) $(ECO) $(SDC),\
	    WRANGEL_MODE=shift $(OPENROAD) flow/eco.tcl)
	$(call stage,eco_tap,$(BUILD)/14_eco_tap.odb,\
	    $(BUILD)/14_eco_repair.odb $(BUILD)/eco_route_slow.spef \
	    flow/eco_tap.tcl flow/clock_balance.tcl $(SETTINGS) $(BACK_END) $(ECO) $(SDC),\
	    $(OPENROAD) flow/eco_tap.tcl)
	$(call stage,eco_route,$(BUILD)/14_eco.odb,\
	    $(BUILD)/14_eco_tap.odb $(BUILD)/13_route.odb flow/eco_route.tcl flow/eco_snapshot.tcl flow/decap_rows.tcl flow/route_antennas.tcl flow/sram_diodes.tcl \
	    $(SETTINGS) $(BACK_END) $(ECO),\
	    $(OPENROAD) flow/eco_route.tcl)

# The last repairs on the routed database, in func, routed incrementally
# around the wires that they keep: the first session on the ECO's route,
# the second (register skew, setup and hold) on the first one's.
eco_post: eco
	$(call stage,post_func,$(BUILD)/14_post_func.odb,\
	    $(BUILD)/14_eco.odb flow/eco_post.tcl flow/eco_procs.tcl flow/extract.tcl flow/clock_balance.tcl \
	    $(SETTINGS) $(BACK_END) $(ECO) $(POST) $(SDC),\
	    WRANGEL_MODE=func $(OPENROAD) flow/eco_post.tcl,$(POST_THREADS))
	$(call stage,post_skew,$(BUILD)/14_post.odb,\
	    $(BUILD)/14_post_func.odb flow/eco_post.tcl flow/eco_procs.tcl flow/extract.tcl flow/clock_balance.tcl \
	    $(SETTINGS) $(BACK_END) $(ECO) $(POST) $(SDC),\
	    WRANGEL_MODE=skew $(OPENROAD) flow/eco_post.tcl,$(POST_THREADS))

# The closing ECO on the last stage's route: func (setup and hold), then
# shift (hold), then settle (func again on their route), each on the
# extraction of its own database
FIX := flow/eco_fix.tcl flow/decap_rows.tcl flow/settings_fix.tcl flow/eco_procs.tcl flow/extract.tcl flow/clock_balance.tcl \
       $(SETTINGS) $(BACK_END) $(ECO) $(POST) $(SDC)

eco_fix: eco_post
	$(call stage,fix_func,$(BUILD)/14_fix_func.odb,\
	    $(BUILD)/14_post.odb $(FIX),\
	    WRANGEL_MODE=func $(OPENROAD) flow/eco_fix.tcl,$(POST_THREADS))
	$(call stage,fix_shift,$(BUILD)/14_fix_shift.odb,\
	    $(BUILD)/14_fix_func.odb $(FIX),\
	    WRANGEL_MODE=shift $(OPENROAD) flow/eco_fix.tcl,$(POST_THREADS))
	$(call stage,fix_settle,$(BUILD)/14_fix.odb,\
	    $(BUILD)/14_fix_shift.odb $(FIX),\
	    WRANGEL_MODE=settle $(OPENROAD) flow/eco_fix.tcl,$(POST_THREADS))

final: eco_fix
	$(call stage,final,$(BUILD)/15_final.odb,\
	    $(BUILD)/14_fix.odb flow/final.tcl $(SETTINGS) $(BACK_END) flow/settings_post.tcl flow/settings_fix.tcl,\
	    $(OPENROAD) flow/final.tcl)

# ============================================================================
# GDS
# ============================================================================

gds: final
	$(call stage,stream,$(BUILD)/15_merged.gds,\
	    $(BUILD)/15_final.def flow/stream_gds.py,\
	    $(KLAYOUT) flow/stream_gds.py -rd def_file=$(BUILD)/15_final.def \
	        -rd out_file=$(BUILD)/15_merged.gds -rd top_cell=$(DESIGN) \
	        -rd tech_file=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	        -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" \
	        -rd allow_empty='$(STREAM_EMPTY)')
	$(call stage,fill,$(BUILD)/15_final.gds,\
	    $(BUILD)/15_merged.gds flow/metal_fill.py,\
	    $(KLAYOUT) flow/metal_fill.py -rd in_file=$(BUILD)/15_merged.gds \
	        -rd out_file=$(BUILD)/15_final.gds -rd macro_cells="$(MACRO_MASTERS)")

# ============================================================================
# Hand-off views
# ============================================================================

# One session for each view, and for each corner of the timing views
VIEW_STAGES := lef netlist netlist_supply sdc_func sdc_shift spef_slow spef_typ spef_fast \
               liberty_slow liberty_typ liberty_fast
VIEW_DB         ?= $(BUILD)/15_final.odb
VIEW_PARASITICS ?= extracted
VIEW_NEEDS      := $(if $(filter $(BUILD)/15_final.odb,$(VIEW_DB)),final)
VIEW_RUN        := WRANGEL_VIEW_DB=$(VIEW_DB) WRANGEL_VIEW_PARASITICS=$(VIEW_PARASITICS) $(OPENROAD) flow/views.tcl

views: $(addprefix view_,$(VIEW_STAGES)) pin-table

view_lef: $(VIEW_NEEDS)
	$(call stage,view_lef,$(VIEWS)/$(DESIGN).lef,\
	    $(VIEW_DB) flow/views.tcl $(SETTINGS) $(BACK_END),\
	    WRANGEL_VIEW=lef $(VIEW_RUN))

view_netlist: $(VIEW_NEEDS)
	$(call stage,view_netlist,$(VIEWS)/$(DESIGN).v,\
	    $(VIEW_DB) flow/views.tcl $(SETTINGS) $(BACK_END),\
	    WRANGEL_VIEW=netlist $(VIEW_RUN))

view_netlist_supply: $(VIEW_NEEDS)
	$(call stage,view_netlist_supply,$(VIEWS)/$(DESIGN)_supply.v,\
	    $(VIEW_DB) flow/views.tcl $(SETTINGS) $(BACK_END),\
	    WRANGEL_VIEW=netlist_supply $(VIEW_RUN))

view_sdc_%: $(VIEW_NEEDS)
	$(call stage,view_sdc_$*,$(VIEWS)/$(DESIGN)_$*.sdc,\
	    $(VIEW_DB) flow/views.tcl $(SETTINGS) $(BACK_END) $(SDC) value:$(VIEW_PARASITICS),\
	    WRANGEL_VIEW=sdc WRANGEL_MODE=$* $(VIEW_RUN))

view_spef_%: $(VIEW_NEEDS)
	$(call stage,view_spef_$*,$(VIEWS)/$(DESIGN)_$*.spef,\
	    $(VIEW_DB) flow/views.tcl $(SETTINGS) $(BACK_END),\
	    WRANGEL_VIEW=spef WRANGEL_CORNER=$* $(VIEW_RUN))

view_liberty_%: $(VIEW_NEEDS)
	$(call stage,view_liberty_$*,$(VIEWS)/$(DESIGN)_$*.lib,\
	    $(VIEW_DB) flow/views.tcl $(SETTINGS) $(BACK_END) $(SDC) value:$(VIEW_PARASITICS),\
	    WRANGEL_VIEW=liberty WRANGEL_CORNER=$* $(VIEW_RUN))

pin-table: $(VIEW_NEEDS)
	$(call stage,pin_table,$(VIEWS)/$(DESIGN)_pins.rst,\
	    $(VIEW_DB) scripts/pin_table.tcl flow/pin_order.txt $(SETTINGS) $(BACK_END),\
	    WRANGEL_PIN_DB=$(VIEW_DB) $(OPENROAD) scripts/pin_table.tcl)

# The check must fail on a west order with two pins swapped
pin-table-selftest: $(VIEW_NEEDS)
	@mkdir -p $(BUILD)/logs
	@sed -e '/^west   desc_valid$$/{h;d}' -e '/^west   desc_ready$$/G' flow/pin_order.txt \
	    > $(BUILD)/logs/pin_order_swapped.txt
	@if WRANGEL_PIN_DB=$(VIEW_DB) WRANGEL_PIN_ORDER=$(BUILD)/logs/pin_order_swapped.txt \
	        WRANGEL_PIN_TABLE=$(BUILD)/logs/pins_swapped.rst $(OPENROAD) scripts/pin_table.tcl \
	        > $(BUILD)/logs/pin_table_swapped.log 2>&1; then \
	    echo "pin_table passed a swapped west order"; \
	    exit 1; \
	fi
	@grep '^FAIL pin_order' $(BUILD)/logs/pin_table_swapped.log
	@echo "pin_table failed on the swapped west order, as it must"

SIGNOFF_RUN ?= build/signoff/$(notdir $(BUILD))

ir-report:
	python3 scripts/ir_report.py $(SIGNOFF_RUN)

# The IR report must fail when the tap currents miss the drawn current
ir-report-selftest:
	@mkdir -p $(BUILD)/logs/ir_report_test $(BUILD)/logs/ir_report_broken
	python3 scripts/ir_report.py tests/cases/ir_report/good --die 60 80 \
	    --out $(BUILD)/logs/ir_report_test/ir_report.rst
	@if python3 scripts/ir_report.py tests/cases/ir_report/broken --die 60 80 \
	        --out $(BUILD)/logs/ir_report_broken/ir_report.rst 2> $(BUILD)/logs/ir_report_broken.log; then \
	    echo "ir_report passed a broken sign-off output"; \
	    exit 1; \
	fi
	@grep '^FAIL ir_report' $(BUILD)/logs/ir_report_broken.log
	@echo "ir_report failed on the broken sign-off output, as it must"

# The global route's congestion heat map (picture and table) and the
# router's own overflow table, on the global-route checkpoint
congestion-map: global_route
	@mkdir -p $(BUILD)/reports/congestion $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen WRANGEL_CONGESTION_OUT=$(BUILD)/reports/congestion \
	    $(OPENROAD) flow/congestion_map.tcl > $(BUILD)/logs/congestion_map.log 2>&1
	@sed -n '/GRT-0096/,/^Total /p' $(BUILD)/logs/congestion_map.log > $(BUILD)/reports/congestion/overflow_table.txt
	@grep -q '^Total ' $(BUILD)/reports/congestion/overflow_table.txt || \
	    { echo "congestion-map: no final congestion table in the log"; exit 1; }
	@cat $(BUILD)/reports/congestion/overflow_table.txt >> $(BUILD)/reports/congestion/congestion_summary.txt
	@cat $(BUILD)/reports/congestion/congestion_summary.txt

checklist:
	$(if $(RUN_NAME),,$(error RUN_NAME and RUN_COMMIT name the run that the checklist reports))
	python3 scripts/checklist.py --report $(SIGNOFF_RUN)/report.json --build $(BUILD) \
	    --run $(RUN_NAME) --commit $(RUN_COMMIT)

# The checklist must fail on a malformed report, electrical item, skew line or strict antenna
# verdict, and on a missed target that no pending row covers
checklist-selftest:
	@mkdir -p $(BUILD)/logs
	python3 scripts/checklist.py --report tests/cases/checklist_report.json \
	    --build tests/cases/checklist_build --run test --commit HEAD \
	    --pending tests/cases/checklist_pending --out $(BUILD)/logs/checklist_test.rst
	@grep -qF '``decap_share``: test row: one row short' $(BUILD)/logs/checklist_test.rst || \
	    { echo "checklist gave no cause for the decap target"; exit 1; }
	@for row in 'Register skew, core_clk .* not met \([0-9]+\)' \
	            'Register skew, ahb_hclk .* 0\.377 ns, insertion 1\.234 to 1\.611 +run test \([0-9a-f]+\) +met' \
	            'Register skew, tap_tck .* 0\.177 ns, .* +run test \([0-9a-f]+\) +met' \
	            'SRAM clock lead .* 0\.848 to 1\.392 ns over 10 of 10 +run test \([0-9a-f]+\) +met' \
	            'Max slew, all sessions .* 2 pins over in 1 of 6 sessions; +run test \([0-9a-f]+\) +not met \([0-9]+\)' \
	            'Max capacitance, all sessions .* 0 pins over in 6 sessions; worst +run test \([0-9a-f]+\) +met' \
	            'Max fanout, all sessions .* 0 pins over in 6 sessions; worst +run test \([0-9a-f]+\) +met' \
	            'Antenna diodes at the SRAMs .* 0 of 4702 without a diode +run test \([0-9a-f]+\) +met' \
	            'Antenna, strict deck on the GDS .* 2 markers, 0 above 220; worst +run test \([0-9a-f]+\) +met'; do \
	    grep -qE "^$$row$$" $(BUILD)/logs/checklist_test.rst || { echo "checklist has no row $$row"; exit 1; }; \
	done
	@python3 -c 'import sys; sys.path.insert(0, "scripts"); import checklist; \
	    lines = checklist.cell_lines("at clkbuf_1_1_0_u_ x_ y_z", 34); \
	    sys.exit(0 if lines == ["at clkbuf_1_1_0_u\\_ x\\_ y_z"] else \
	             "checklist leaves a word ending in _ unescaped: %s" % lines)'
	@for text in 'buf_3/X 8 (at most 8),' 'shift/typ_1p20V_25C' \
	             '``checklist-test:electrical:slew/func/fast_*``: test row' '``clock_skew``: test row' \
	             '211.0 in u_desc_ram.u_macro'; do \
	    grep -qF "$$text" $(BUILD)/logs/checklist_test.rst || { echo "checklist does not give $$text"; exit 1; }; \
	done
	@if python3 scripts/checklist.py --report tests/cases/checklist_broken_report.json \
	        --build tests/cases/checklist_build --run test --commit HEAD \
	        --pending tests/cases/checklist_pending \
	        --out $(BUILD)/logs/checklist_broken.rst 2> $(BUILD)/logs/checklist_broken.log; then \
	    echo "checklist passed a malformed report"; \
	    exit 1; \
	fi
	@grep FAIL $(BUILD)/logs/checklist_broken.log
	@echo "checklist failed on the malformed report, as it must"
	@if python3 scripts/checklist.py --report tests/cases/checklist_report.json \
	        --build tests/cases/checklist_build --run test --commit HEAD \
	        --pending tests/cases/checklist_pending_without_decap \
	        --out $(BUILD)/logs/checklist_uncovered.rst 2> $(BUILD)/logs/checklist_uncovered.log; then \
	    echo "checklist passed a missed target without a cause"; \
	    exit 1; \
	fi
	@grep '^FAIL checklist: Decap in every row' $(BUILD)/logs/checklist_uncovered.log
	@echo "checklist failed on the missed target without a cause, as it must"
	@sed 's/"2 pins over; worst/"2 pins over, worst/' tests/cases/checklist_report.json \
	    > $(BUILD)/logs/checklist_bad_electrical.json
	@if python3 scripts/checklist.py --report $(BUILD)/logs/checklist_bad_electrical.json \
	        --build tests/cases/checklist_build --run test --commit HEAD \
	        --pending tests/cases/checklist_pending \
	        --out $(BUILD)/logs/checklist_bad_electrical.rst 2> $(BUILD)/logs/checklist_bad_electrical.log; then \
	    echo "checklist passed a malformed electrical item"; \
	    exit 1; \
	fi
	@grep '^FAIL checklist: report.json electrical/slew/func/fast_1p32V_m40C: cannot read' \
	    $(BUILD)/logs/checklist_bad_electrical.log
	@echo "checklist failed on the malformed electrical item, as it must"
	@rm -rf $(BUILD)/logs/checklist_bad_skew
	@cp -r tests/cases/checklist_build $(BUILD)/logs/checklist_bad_skew
	@sed -i 's/, skew 0.377 ns,/, skew 0.377,/' $(BUILD)/logs/checklist_bad_skew/reports/check_layout_slow.txt
	@if python3 scripts/checklist.py --report tests/cases/checklist_report.json \
	        --build $(BUILD)/logs/checklist_bad_skew --run test --commit HEAD \
	        --pending tests/cases/checklist_pending \
	        --out $(BUILD)/logs/checklist_bad_skew.rst 2> $(BUILD)/logs/checklist_bad_skew.log; then \
	    echo "checklist passed a malformed skew line"; \
	    exit 1; \
	fi
	@grep '^FAIL checklist: check_layout clock_skew: cannot read' $(BUILD)/logs/checklist_bad_skew.log
	@echo "checklist failed on the malformed skew line, as it must"
	@rm -rf $(BUILD)/logs/checklist_bad_antenna
	@cp -r tests/cases/checklist_build $(BUILD)/logs/checklist_bad_antenna
	@sed -i 's/^antenna_strict: 2 markers, 0 above 220$$/antenna_strict: 2 markers; 0 above 220/' \
	    $(BUILD)/logs/checklist_bad_antenna/reports/antenna_strict.txt
	@if python3 scripts/checklist.py --report tests/cases/checklist_report.json \
	        --build $(BUILD)/logs/checklist_bad_antenna --run test --commit HEAD \
	        --pending tests/cases/checklist_pending \
	        --out $(BUILD)/logs/checklist_bad_antenna.rst 2> $(BUILD)/logs/checklist_bad_antenna.log; then \
	    echo "checklist passed a malformed antenna_strict verdict"; \
	    exit 1; \
	fi
	@grep '^FAIL checklist: .*/antenna_strict.txt: cannot read the antenna_strict verdict' \
	    $(BUILD)/logs/checklist_bad_antenna.log
	@echo "checklist failed on the malformed antenna_strict verdict, as it must"

# ============================================================================
# Checks
# ============================================================================

check-back-end: check-scan-shift check-reset-x check-layout check-bist-faults-final check-antenna-strict

check-scan-shift: view_netlist
	bash scripts/check_scan_shift.sh $(VIEWS)/$(DESIGN).v $(BUILD)/scan_chains.tsv $(SIM)/scan_shift

check-bist-faults-final: view_netlist
	bash scripts/check_bist_faults.sh $(VIEWS)/$(DESIGN).v $(SIM)/bist_faults

check-reset-x: view_netlist
	bash scripts/check_reset_x.sh $(VIEWS)/$(DESIGN).v $(SIM)/reset_x

# Both corners run before the verdict
check-layout: final
	@mkdir -p $(BUILD)/reports
	@failed=0; \
	for corner in slow fast; do \
	    WRANGEL_CORNER=$$corner $(OPENROAD) scripts/check_layout.tcl \
	        > $(BUILD)/reports/check_layout_$$corner.txt 2>&1 || failed=1; \
	    grep -q '^check_layout: all passed' $(BUILD)/reports/check_layout_$$corner.txt || failed=1; \
	    grep -E '^(pass|FAIL|note|check_layout|Error)' $(BUILD)/reports/check_layout_$$corner.txt; \
	done; \
	exit $$failed

# Each check must fail on a copy of the final design with planted faults
check-scan-shift-selftest: final
	@mkdir -p $(SIM) $(BUILD)/logs
	WRANGEL_CHECK_DB=$(BUILD)/15_final.odb WRANGEL_FAULTY_NETLIST=$(SIM)/scan_faults.v \
	    $(OPENROAD) tests/cases/scan_chain_faults.tcl > $(BUILD)/logs/scan_faults.log 2>&1
	@if bash scripts/check_scan_shift.sh $(SIM)/scan_faults.v $(BUILD)/scan_chains.tsv \
	        $(SIM)/scan_faults > $(BUILD)/logs/check_scan_faults.log 2>&1; then \
	    echo "check_scan_shift passed a netlist with broken chains"; \
	    exit 1; \
	fi
	@grep FAIL $(BUILD)/logs/check_scan_faults.log
	@for chain in 3 5; do \
	    grep -q "^SCAN FAIL chain $$chain" $(BUILD)/logs/check_scan_faults.log \
	        || { echo "check_scan_shift missed the fault in chain $$chain"; exit 1; }; \
	done
	@echo "check_scan_shift failed on both broken chains, as it must"

check-reset-x-selftest: final
	@mkdir -p $(SIM) $(BUILD)/logs
	WRANGEL_CHECK_DB=$(BUILD)/15_final.odb WRANGEL_FAULTY_NETLIST=$(SIM)/reset_faults.v \
	    $(OPENROAD) tests/cases/reset_x_faults.tcl > $(BUILD)/logs/reset_faults.log 2>&1
	@if bash scripts/check_reset_x.sh $(SIM)/reset_faults.v $(SIM)/reset_faults \
	        > $(BUILD)/logs/check_reset_faults.log 2>&1; then \
	    echo "check_reset_x passed a netlist with an unreset register"; \
	    exit 1; \
	fi
	@grep -q "^RESET FAIL raster_valid" $(BUILD)/logs/check_reset_faults.log \
	    || { echo "check_reset_x missed the unreset raster_valid"; exit 1; }
	@grep FAIL $(BUILD)/logs/check_reset_faults.log
	@echo "check_reset_x failed on the unreset register, as it must"

check-layout-selftest: final
	@mkdir -p $(BUILD)/logs
	@if WRANGEL_CHECK_FAULTS=tests/cases/layout_faults.tcl $(OPENROAD) scripts/check_layout.tcl \
	        > $(BUILD)/logs/check_layout_faults.log 2>&1; then \
	    echo "check_layout passed a layout with planted faults"; \
	    exit 1; \
	fi
	@grep -E '^FAIL' $(BUILD)/logs/check_layout_faults.log
	@for item in decap spare_distance pin_order clock_skew sram_diodes; do \
	    grep -q "^planted $$item" $(BUILD)/logs/check_layout_faults.log \
	        || { echo "the $$item fault was not planted"; exit 1; }; \
	done
	@grep '^planted ' $(BUILD)/logs/check_layout_faults.log | while read -r _ item detail; do \
	    grep "^FAIL $$item" $(BUILD)/logs/check_layout_faults.log | grep -qF -- "$$detail" \
	        || { echo "check_layout missed the $$item fault $$detail"; exit 1; }; \
	done
	@echo "check_layout failed on every planted fault, as it must"

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off run on this build, recorded in runs/signoff.csv, and
# the own checks. Every part runs before the verdict, and any failure
# fails the target.
SIGNOFF_OUT ?= $(SIGNOFF_RUN)
# The strict antenna deck runs beside sign-off, at this thread count
ANTENNA_THREADS ?= 4

signoff: gds views
	@mkdir -p $(BUILD)/reports
	@failed=0; \
	antenna_start=$$(date +%s); \
	$(MAKE) --no-print-directory check-antenna-strict BUILD=$(BUILD) THREADS=$(ANTENNA_THREADS) \
	    > $(BUILD)/logs/check-antenna-strict.log 2>&1 & antenna=$$!; \
	start=$$(date +%s); \
	signoff run signoff/wrangel_ras.toml -D build=$(BUILD) -j $(THREADS) --record \
	    --out $(SIGNOFF_OUT) > $(BUILD)/logs/signoff.log 2>&1 || failed=1; \
	printf 'signoff\t%d\t%s\n' $$(( $$(date +%s) - start )) $(THREADS) >> $(BUILD)/stage_times.tsv; \
	tail -3 $(BUILD)/logs/signoff.log; \
	for check in check-scan-shift check-reset-x check-layout check-bist-faults-final; do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$check BUILD=$(BUILD) > $(BUILD)/logs/$$check.log 2>&1 \
	        || { failed=1; echo "$$check: FAIL, log in $(BUILD)/logs/$$check.log"; }; \
	    printf '%s\t%d\t%s\n' $$check $$(( $$(date +%s) - start )) 1 >> $(BUILD)/stage_times.tsv; \
	    tail -1 $(BUILD)/logs/$$check.log; \
	done; \
	wait $$antenna || { failed=1; echo "check-antenna-strict: FAIL, log in $(BUILD)/logs/check-antenna-strict.log"; }; \
	printf 'check-antenna-strict\t%d\t%s\n' $$(( $$(date +%s) - antenna_start )) $(ANTENNA_THREADS) >> $(BUILD)/stage_times.tsv; \
	tail -2 $(BUILD)/logs/check-antenna-strict.log; \
	exit $$failed
