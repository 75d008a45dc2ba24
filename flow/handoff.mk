# Hand-off package of the kvc hard macro, remade whole by every run

HANDOFF := $(BUILD)/handoff/$(TOP)
HANDOFF_FILES = $(FINAL)/$(TOP).gds $(VIEWS)/$(TOP).lef $(FINAL)/$(TOP).v $(FINAL)/$(TOP).spef \
    $(foreach corner,ss tt ff,$(VIEWS)/$(TOP)_$(corner).lib) \
    $(FLOW_SDC) $(FLOW_SHIFT_SDC) constraints/kvc_boundary.tcl
HANDOFF_RUN = --def $(FINAL)/$(TOP).def --layout-hash $(BUILD)/finish/inputs.hash \
    --views-hash $(VIEWS)/inputs.hash
HANDOFF_SCRIPTS = scripts/assemble_handoff.py scripts/check_handoff.py

.PHONY: handoff handoff-bad

handoff: $(HANDOFF_FILES) $(FINAL)/$(TOP).def $(HANDOFF_SCRIPTS)
	python3 scripts/assemble_handoff.py --out $(HANDOFF) $(HANDOFF_RUN) $(HANDOFF_FILES)
	python3 scripts/check_handoff.py $(HANDOFF)

# The check must fail on a package with a pin moved, a pin on the wrong layer and a missing arc
HANDOFF_BAD := $(BUILD)/handoff/bad
HANDOFF_DAMAGED = $(HANDOFF_BAD)/damaged/$(TOP).lef $(HANDOFF_BAD)/damaged/$(TOP)_ss.lib

handoff-bad: $(HANDOFF_FILES) $(FINAL)/$(TOP).def $(HANDOFF_SCRIPTS) tests/cases/handoff_pins.sed \
        tests/cases/handoff_no_setup.py tests/cases/handoff_bad.expected
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/damaged
	sed -f tests/cases/handoff_pins.sed $(VIEWS)/$(TOP).lef > $(HANDOFF_BAD)/damaged/$(TOP).lef
	python3 tests/cases/handoff_no_setup.py $(VIEWS)/$(TOP)_ss.lib $(HANDOFF_BAD)/damaged/$(TOP)_ss.lib
	python3 scripts/assemble_handoff.py --out $(HANDOFF_BAD)/$(TOP) $(HANDOFF_RUN) $(HANDOFF_DAMAGED) \
	    $(filter-out $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss.lib,$(HANDOFF_FILES))
	@if python3 scripts/check_handoff.py $(HANDOFF_BAD)/$(TOP) > $(HANDOFF_BAD)/check.log 2>&1; then \
	    cat $(HANDOFF_BAD)/check.log; echo "handoff-bad: the damaged package passed"; exit 1; \
	fi
	@grep -E '^(FAIL|check_handoff:)' $(HANDOFF_BAD)/check.log
	@missing=$$(grep -vxF -f <(grep '^FAIL' $(HANDOFF_BAD)/check.log) tests/cases/handoff_bad.expected || true); \
	if [ -n "$$missing" ]; then \
	    echo "$$missing" | sed 's/^/handoff-bad: expected, not seen: /'; exit 1; \
	fi
	@echo "handoff-bad: failed as it must"
