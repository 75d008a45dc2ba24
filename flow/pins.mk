# Pins of the fast grade against the base grade's, from their abstract LEFs

PINS := $(BUILD)/pins
PINS_BASE ?= views/kvc.lef
PINS_OTHER ?= $(BUILD)/kvc_fast/views/kvc.lef

.PHONY: compare-pins compare-pins-bad

# The LEFs are not prerequisites, so that a missing one fails the check instead of starting a layout stage
compare-pins: scripts/compare_pins.py
	@mkdir -p $(PINS)
	python3 scripts/compare_pins.py $(PINS_BASE) $(PINS_OTHER) 2>&1 | tee $(PINS)/compare.txt

# The check must fail on the other LEF with one pin moved and another on the wrong layer
PINS_BAD := $(PINS)/bad

compare-pins-bad: scripts/compare_pins.py tests/cases/pins_moved.sed tests/cases/pins_moved.expected
	rm -rf $(PINS_BAD)
	mkdir -p $(PINS_BAD)
	sed -f tests/cases/pins_moved.sed $(PINS_OTHER) > $(PINS_BAD)/kvc.lef
	@! cmp -s $(PINS_OTHER) $(PINS_BAD)/kvc.lef \
	    || { echo "compare-pins-bad: tests/cases/pins_moved.sed changed nothing"; exit 1; }
	@if python3 scripts/compare_pins.py $(PINS_BASE) $(PINS_BAD)/kvc.lef > $(PINS_BAD)/compare.txt 2>&1; then \
	    cat $(PINS_BAD)/compare.txt; echo "compare-pins-bad: the damaged LEF passed"; exit 1; \
	fi
	@grep -E '^(FAIL|compare_pins:)' $(PINS_BAD)/compare.txt
	@missing=$$(grep -vxF -f <(grep '^FAIL' $(PINS_BAD)/compare.txt) tests/cases/pins_moved.expected || true); \
	if [ -n "$$missing" ]; then \
	    echo "$$missing" | sed 's/^/compare-pins-bad: expected, not seen: /'; exit 1; \
	fi
	@echo "compare-pins-bad: failed as it must"

# The committed LEFs and the damaged case, for CI, which builds no views
.PHONY: pins-committed
pins-committed:
	$(MAKE) --no-print-directory compare-pins compare-pins-bad PINS_OTHER=views/kvc_fast/kvc.lef
