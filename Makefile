# Eranthis-KVC build. Every result goes under build/.

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# build/ may be a link to a cache; CI starts without one
BUILD := build
$(shell [ -d $(BUILD) ] || mkdir -p "$$(readlink -m $(BUILD))")

# Design
TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF := signoff run -j 4

# Stamp of file contents: a stage reruns when its inputs change, whatever their dates
hash = mkdir -p $(@D) && sha256sum $(1) > $@.new.$$$$ && { cmp -s $@.new.$$$$ $@ && rm $@.new.$$$$ || mv $@.new.$$$$ $@; }

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include model/model.mk
-include flow/flow.mk
include flow/handoff.mk
include eco/readback.mk
include flow/kvc_fast.mk
include flow/kvc_compact.mk
include eco/ring_low.mk
include wide/kvc_wide.mk
include flow/pins.mk
include flow/spares.mk
-include signoff/checks.mk

.PHONY: lint synth equiv equiv-placed bench bench-mutants early test

lint: $(LINT_DIR)/passed

synth: $(SYNTH_DIR)/cells_by_unit.txt
	cat $<

# Cells by unit, failing above the SLVT share of the specification
$(SYNTH_DIR)/cells_by_unit.txt: $(SYNTH_DIR)/$(TOP).v scripts/netlist_cells.tcl
	tclsh scripts/netlist_cells.tcl $< > $@

equiv: $(EQUIV_DIR)/passed

# Sign-off checks on the sources
BENCH_CHECKS := lock,design,bench
bench:
	$(SIGNOFF) $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

# The same with the mutants that the bench must catch and the coverage that it must reach, for CI
bench-mutants:
	$(MAKE) --no-print-directory bench BENCH_CHECKS=$(BENCH_CHECKS),mutants,coverage

# Constraints and taps on a placed DEF, or on a netlist
EARLY ?= $(PLACED_DEF)
early: $(EARLY)
	@[ -n "$(EARLY)" ] || { echo "early: no placed DEF (PLACED_DEF) and no EARLY given"; exit 1; }
	$(SIGNOFF) $(SIGNOFF_CONFIG) --early $(EARLY)

# CI: the bench with its mutants, then each design's sources, synthesis or placement and their
# checks, the early constraint checks of kvc, kvc_fast, kvc_compact and kvc_wide among them, in
# chains that run side by side. A failed stage stops the stages after it in its chain.
TEST_JOBS ?= 4
TEST_PREPARE := eco-src a1-src wide-src
TEST_CHAINS := \
    'eco: eco-bench eco-mutants' \
    'kvc: synth place equiv-placed early check-floorplan eco-registers eco-registers-bad' \
    'compact: compact-place compact-early compact-check-floorplan compact-check-floorplan-damaged compact-check-spares compact-check-spares-bad' \
    'bench: a1-bench pins-committed bench-mutants' \
    'fast: fast-place fast-early fast-check-floorplan' \
    'wide: wide-bench wide-place wide-early'
test:
	@$(MAKE) --no-print-directory $(TEST_PREPARE) > /dev/null || { echo "test: the patched sources could not be made"; exit 1; }
	@bash scripts/test_chains.sh $(BUILD)/test $(TEST_JOBS) $(TEST_CHAINS)

equiv-placed:
	@[ -n "$(PLACED_NETLIST)" ] || { echo "equiv-placed: the flow gives no PLACED_NETLIST"; exit 1; }
	$(MAKE) --no-print-directory equiv NETLIST=$(PLACED_NETLIST)

# The small layout picture of the README, made from the routed picture
README_PICTURE ?= doc/kvc_layout.png
readme-picture: $(FINAL)/$(TOP).png
	convert $< -resize 360x -colors 64 -strip PNG8:$(README_PICTURE)
include flow/power.mk
