# ----------------------------------------------------------------------------
# antenna_strict.mk
# Strict antenna check of the final GDS
# ----------------------------------------------------------------------------

ANTENNA_DIR      = $(BUILD)/antenna_strict
ANTENNA_TEST     = $(BUILD)/antenna_strict_test
ANTENNA_LEF_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
ANTENNA_LEFS     = $(ANTENNA_LEF_DIR)/sg13g2_stdcell.lef \
                   $(ANTENNA_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                   $(ANTENNA_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
ANTENNA_DECK     = KLAYOUT="$(KLAYOUT)" bash scripts/antenna_strict_deck.sh
ANTENNA_LIST     = python3 scripts/antenna_strict.py

.PHONY: check-antenna-strict check-antenna-strict-selftest

# The GDS and DEF come from the gds stage, which this check does not start
check-antenna-strict:
	@for file in $(BUILD)/15_final.gds $(BUILD)/15_final.def $(ANTENNA_LEFS); do \
	    [ -f $$file ] || { echo "FAIL check-antenna-strict: $$file is missing; stream the GDS first"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/reports
	$(ANTENNA_DECK) $(ANTENNA_DIR) $(BUILD)/15_final.gds $(DESIGN) $(THREADS)
	@status=0; \
	$(ANTENNA_LIST) $(ANTENNA_DIR)/antenna.lyrdb --def $(BUILD)/15_final.def --lef $(ANTENNA_LEFS) \
	    > $(BUILD)/reports/antenna_strict.txt || status=$$?; \
	grep -v ', stands (at most' $(BUILD)/reports/antenna_strict.txt || true; \
	echo "listing in $(BUILD)/reports/antenna_strict.txt"; \
	exit $$status

# The deck and listing must fail on wired inverter inputs, one without a
# diode and one whose diode joins on Metal3, and pass them with a diode on
# Metal1 beside each gate. The kit's own deck does not flag the second.
check-antenna-strict-selftest:
	@rm -rf $(ANTENNA_TEST)
	@mkdir -p $(ANTENNA_TEST)
	$(KLAYOUT) tests/cases/antenna_strict_cases.py -rd out_dir=$(ANTENNA_TEST)/cases
	$(ANTENNA_DECK) $(ANTENNA_TEST)/bad $(ANTENNA_TEST)/cases/bad.gds antenna_case $(THREADS)
	$(ANTENNA_DECK) $(ANTENNA_TEST)/good $(ANTENNA_TEST)/cases/good.gds antenna_case $(THREADS)
	@if $(ANTENNA_LIST) $(ANTENNA_TEST)/bad/antenna.lyrdb --def $(ANTENNA_TEST)/cases/bad.def \
	        --lef $(ANTENNA_LEFS) > $(ANTENNA_TEST)/bad.txt; then \
	    cat $(ANTENNA_TEST)/bad.txt; \
	    echo "antenna_strict passed the bad case"; \
	    exit 1; \
	fi
	@grep -E '^antenna_strict: [0-9]+ markers, [1-9][0-9]* above 220$$' $(ANTENNA_TEST)/bad.txt \
	    || { tail -1 $(ANTENNA_TEST)/bad.txt; echo "antenna_strict failed the bad case without a marker above 220"; exit 1; }
	@for marker in 'Ant\.b_Metal3 .*: sum_m1_m3 [0-9.]+, above 220, in victim' \
	               'Ant\.b_Metal2 .*: sum_m1_m2 [0-9.]+, above 220, in late'; do \
	    grep -E "^$$marker \(sg13g2_inv_1\)$$" $(ANTENNA_TEST)/bad.txt \
	        || { echo "antenna_strict did not name the marker $$marker"; exit 1; }; \
	done
	@if ! $(ANTENNA_LIST) $(ANTENNA_TEST)/good/antenna.lyrdb --def $(ANTENNA_TEST)/cases/good.def \
	        --lef $(ANTENNA_LEFS) > $(ANTENNA_TEST)/good.txt; then \
	    cat $(ANTENNA_TEST)/good.txt; \
	    echo "antenna_strict failed the good case"; \
	    exit 1; \
	fi
	@tail -1 $(ANTENNA_TEST)/good.txt
	@! grep -E 'in (victim|late) ' $(ANTENNA_TEST)/good.txt || { echo "a diode beside its gate did not clear it"; exit 1; }
	@grep -qE '^Ant\.b_Metal2 at .*: sum_m1_m2 [0-9.]+, stands \(at most 220\), in marginal ' $(ANTENNA_TEST)/good.txt \
	    || { echo "antenna_strict did not write down the marginal input as standing"; exit 1; }
	@: > $(ANTENNA_TEST)/empty.lyrdb
	@sed '/\[#sum_m1_m2\]/d' $(ANTENNA_TEST)/good/antenna.lyrdb > $(ANTENNA_TEST)/no_ratio.lyrdb
	@sed '/^ <categories>/,/^ <\/categories>/c\ <categories/>' $(ANTENNA_TEST)/good/antenna.lyrdb \
	    > $(ANTENNA_TEST)/no_categories.lyrdb
	@for broken in empty no_ratio no_categories; do \
	    if $(ANTENNA_LIST) $(ANTENNA_TEST)/$$broken.lyrdb > $(ANTENNA_TEST)/$$broken.txt; then \
	        echo "antenna_strict passed the report $$broken.lyrdb"; \
	        exit 1; \
	    fi; \
	    tail -1 $(ANTENNA_TEST)/$$broken.txt; \
	done
	@echo "antenna_strict failed on the bad case and passed the good case, as it must"
