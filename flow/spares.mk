# Spare-cell groups on the placed and routed databases, held to the grade's settings and to the
# spares that global placement placed

SPARES := $(BUILD)/spares
SPARES_REFERENCE := $(SPARES)/global_place.txt
SPARES_CASES := spares_group_removed spares_input_open

.PHONY: check-spares check-spares-routed check-spares-bad

$(SPARES_REFERENCE): $(BUILD)/global_place/$(TOP).odb scripts/list_spares.tcl
	@mkdir -p $(@D)
	$(FLOW_ENV) SPARES_DB=$< SPARES_LIST=$@ $(PNR) scripts/list_spares.tcl > $(SPARES)/list.log 2>&1 \
	    || { tail -5 $(SPARES)/list.log; exit 1; }

check_spares = $(FLOW_ENV) SPARES_DB=$(1) SPARES_REFERENCE=$(SPARES_REFERENCE) $(PNR) scripts/check_spares.tcl

check-spares: $(BUILD)/detail_place/$(TOP).odb $(SPARES_REFERENCE) scripts/check_spares.tcl
	$(call check_spares,$<) > $(SPARES)/placed.log 2>&1 || { grep -E '^(FAIL|Error)' $(SPARES)/placed.log; exit 1; }
	grep -E '^check_spares:' $(SPARES)/placed.log

check-spares-routed: $(FINAL)/$(TOP).odb $(SPARES_REFERENCE) scripts/check_spares.tcl
	$(call check_spares,$<) > $(SPARES)/routed.log 2>&1 || { grep -E '^(FAIL|Error)' $(SPARES)/routed.log; exit 1; }
	grep -E '^check_spares:' $(SPARES)/routed.log

# Copies of the placed database, each damaged by a case in tests/cases, must fail the check with
# every line of the case's .expected within one of its failures
check-spares-bad: $(BUILD)/detail_place/$(TOP).odb $(SPARES_REFERENCE) scripts/check_spares.tcl scripts/damage_spares.tcl \
    $(foreach case,$(SPARES_CASES),tests/cases/$(case).tcl tests/cases/$(case).expected)
	rm -rf $(SPARES)/bad
	@mkdir -p $(SPARES)/bad
	@for case in $(SPARES_CASES); do \
	    $(FLOW_ENV) SPARES_DB=$< SPARES_DAMAGE=tests/cases/$$case.tcl SPARES_DAMAGED=$(SPARES)/bad/$$case.odb \
	        $(PNR) scripts/damage_spares.tcl > $(SPARES)/bad/$$case.damage.log 2>&1 \
	        || { tail -20 $(SPARES)/bad/$$case.damage.log; echo "check-spares-bad: $$case could not be made"; exit 1; }; \
	    if $(call check_spares,$(SPARES)/bad/$$case.odb) > $(SPARES)/bad/$$case.log 2>&1; then \
	        cat $(SPARES)/bad/$$case.log; echo "check-spares-bad: $$case passed"; exit 1; \
	    fi; \
	    grep -E '^(FAIL|Error)' $(SPARES)/bad/$$case.log; \
	    while IFS= read -r expected; do \
	        grep -E '^FAIL spares:' $(SPARES)/bad/$$case.log | grep -qF -- "$$expected" \
	            || { echo "check-spares-bad: $$case: expected, not seen: $$expected"; exit 1; }; \
	    done < tests/cases/$$case.expected; \
	    echo "check-spares-bad: $$case failed as it must"; \
	done
