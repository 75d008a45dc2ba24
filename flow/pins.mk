# Pins of the derivatives against the base grade's, from their abstract LEFs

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

# kvc_compact's pins on kvc's edges, in kvc's order and layers, none beside a macro or its halo. Its
# macros come from its placed DEF, which CI builds too.
COMPACT_PINS ?= $(BUILD)/kvc_compact/views/kvc.lef
COMPACT_PINS_DEF ?= $(BUILD)/kvc_compact/detail_place/kvc.def
pin_order = python3 scripts/pin_order.py $(PINS_BASE) $(1) --def $(COMPACT_PINS_DEF) \
    --macro-lefs $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
PIN_ORDER_CASES := compact_pins_swapped compact_pin_beside_macro

.PHONY: pin-order pin-order-bad
pin-order: scripts/pin_order.py scripts/compare_pins.py
	@mkdir -p $(PINS)
	$(call pin_order,$(COMPACT_PINS)) 2>&1 | tee $(PINS)/order.txt

# The check must fail on the LEF with two pins swapped, and on it with a pin moved beside a macro
pin-order-bad: scripts/pin_order.py scripts/compare_pins.py
	rm -rf $(PINS_BAD)/order
	mkdir -p $(PINS_BAD)/order
	@for case in $(PIN_ORDER_CASES); do \
	    sed -f tests/cases/$$case.sed $(COMPACT_PINS) > $(PINS_BAD)/order/$$case.lef; \
	    ! cmp -s $(COMPACT_PINS) $(PINS_BAD)/order/$$case.lef \
	        || { echo "pin-order-bad: tests/cases/$$case.sed changed nothing"; exit 1; }; \
	    if $(call pin_order,$(PINS_BAD)/order/$$case.lef) > $(PINS_BAD)/order/$$case.txt 2>&1; then \
	        cat $(PINS_BAD)/order/$$case.txt; echo "pin-order-bad: $$case passed"; exit 1; \
	    fi; \
	    grep -E '^(FAIL|pin_order:)' $(PINS_BAD)/order/$$case.txt; \
	    missing=$$(grep -vxF -f <(grep '^FAIL' $(PINS_BAD)/order/$$case.txt) tests/cases/$$case.expected || true); \
	    if [ -n "$$missing" ]; then \
	        echo "$$missing" | sed 's/^/pin-order-bad: expected, not seen: /'; exit 1; \
	    fi; \
	done
	@echo "pin-order-bad: failed as it must, in $(words $(PIN_ORDER_CASES)) cases"

# The committed LEFs and the damaged cases, for CI, which builds no views. Revision A1's and kvc_wide's
# pins must equal kvc_compact's.
.PHONY: pins-committed
pins-committed:
	$(MAKE) --no-print-directory compare-pins compare-pins-bad PINS_OTHER=views/kvc_fast/kvc.lef
	$(MAKE) --no-print-directory pin-order pin-order-bad COMPACT_PINS=views/kvc_compact/kvc.lef
	$(MAKE) --no-print-directory compare-pins PINS_BASE=views/kvc_compact/kvc.lef PINS_OTHER=views/kvc_compact_a1/kvc.lef \
	    PINS=$(BUILD)/pins/kvc_compact_a1
	$(MAKE) --no-print-directory compare-pins PINS_BASE=views/kvc_compact/kvc.lef PINS_OTHER=views/kvc_wide/kvc.lef \
	    PINS=$(BUILD)/pins/kvc_wide
