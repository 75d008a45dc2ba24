# Release 1.7: kvc_wide, the compact derivative with its codebook in two 256x256 macros in place of
# four 256x128 (doc/plan.rst, Wide-codebook derivative). Its sources are revision A1's (eco/ring_low.mk)
# with the patches below and the new codebook wrapper, in a copy under $(WIDE). Its constraints,
# settings, floorplan and sign-off configuration are its own, in a make of its own under $(WIDE):
# make wide-synth, wide-place, wide-route and so on.

WIDE ?= $(BUILD)/kvc_wide
WIDE_SRC := $(WIDE)/src
WIDE_RTL_PATCH := wide/kvc_wide_rtl.patch
WIDE_TB_PATCH := wide/kvc_wide_tb.patch
WIDE_PATCHES = $(WIDE_RTL_PATCH) $(wildcard $(WIDE_TB_PATCH))
WIDE_OWN_RTL := rtl/kvc_codebook_wide_sram.sv
# The file list of kvc_wide.json: A1's, with the wide wrapper in place of kvc_codebook_sram
WIDE_RTL_FILES = $(addprefix $(WIDE_SRC)/,$(subst rtl/kvc_codebook_sram.sv,$(WIDE_OWN_RTL),$(RTL_FILES)))
WIDE_CONFIG := signoff/kvc_wide.toml
# The die of 109.512 by 164.268 um, kvc_compact's, which flow/kvc_wide.tcl fixes
WIDE_DIE := 109.512 164.268
# A trial of other layout settings goes to a folder of its own: make wide-route WIDE=... WIDE_SETTINGS=...
WIDE_SETTINGS ?= flow/kvc_wide.tcl
WIDE_MACRO_MODELS := models/fakeram7_256x256.v models/fakeram7_256x32.v
WIDE_LIBERTY = $(filter-out %/fakeram_256x128.lib,$(LIBERTY_SS)) $(LIB_DIR)/fakeram7_256x256.lib

WIDE_VARIABLES = BUILD=$(WIDE) WIDE=$(WIDE) SYNTH_DIR=$(WIDE)/synth RTL_FILES='$(WIDE_RTL_FILES)' \
    LIBERTY_SS='$(WIDE_LIBERTY)' MACRO_MODELS='$(WIDE_MACRO_MODELS)' \
    SYNTH_SDC=constraints/kvc_wide_func.sdc FLOW_SDC=constraints/kvc_wide_func.sdc \
    FLOW_SHIFT_SDC=constraints/kvc_wide_shift.sdc FLOW_GRADE_SETTINGS=$(WIDE_SETTINGS) \
    SIGNOFF_CONFIG=$(WIDE_CONFIG) COMMITTED_VIEWS=views/kvc_wide CHECK_TARGET_DIE="$(WIDE_DIE)" \
    CHECK_TARGET_UTILIZATION=0.652 CHECK_MAX_HOLD_CELLS=250 RECORD_NAME=kvc_wide README_PICTURE=doc/kvc_wide_layout.png \
    ROUTE_POWER_BENCH='$(addprefix $(WIDE_SRC)/,rtl/kvc_pkg.sv tb/kvc_model.sv tb/kvc_bench.sv tb/kvc_tb.sv)' \
    VIEW_SOURCES='$(VIEW_SOURCES) eco wide kvc_compact_a1.json kvc_wide.json' \
    HANDOFF_BAD_EXPECTED=tests/cases/wide_handoff_bad.expected GRADE=kvc_wide

.PHONY: wide-src wide-bench

wide-src: $(WIDE_SRC)/applied

$(WIDE_SRC)/inputs.hash: $(A1_SRC)/applied FORCE
	$(call hash,$(WIDE_PATCHES) $(WIDE_OWN_RTL) $(A1_PATCHES) $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv))

# The copy is made whole again from A1's patched sources whenever a patch or a source changes
$(WIDE_SRC)/applied: $(WIDE_SRC)/inputs.hash
	rm -rf $(WIDE_SRC)/rtl $(WIDE_SRC)/tb
	cp -r $(A1_SRC)/rtl $(A1_SRC)/tb $(WIDE_SRC)/
	cp $(WIDE_OWN_RTL) $(WIDE_SRC)/rtl/
	for patch in $(WIDE_PATCHES); do patch -d $(WIDE_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; done
	touch $@

wide-bench: wide-src
	$(SIGNOFF) $(WIDE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/wide_bench

# Every bench run at 8 lanes, where a group's second slot takes the word kept from macro 1
.PHONY: wide-bench-lanes8
wide-bench-lanes8:
	bash scripts/run_lanes8_wide.sh

# The floorplan stage of kvc_wide is its own script, flow/kvc_wide_floorplan.tcl, since the shared
# one places four codebook macros. It runs in kvc_wide's make, and the other stages run there with
# its result taken as made (make -o), so that the shared rule for it never runs.
WIDE_FLOORPLAN := $(WIDE)/floorplan/$(TOP).odb
# Global placement too, since kvc_wide's regions hold the lanes' centroid registers apart
# (flow/kvc_wide_global_place.tcl)
WIDE_GLOBAL_PLACE := $(WIDE)/global_place/$(TOP).odb

ifeq ($(GRADE),)
wide-%: FORCE
	$(MAKE) --no-print-directory a1-src
	$(MAKE) --no-print-directory wide-src
	$(if $(filter synth lint equiv,$*),,$(MAKE) --no-print-directory $(WIDE_VARIABLES) wide-floorplan-stage)
	$(if $(filter synth lint equiv,$*),,$(MAKE) --no-print-directory $(WIDE_VARIABLES) -o $(WIDE_FLOORPLAN) wide-global-place-stage)
	$(MAKE) --no-print-directory $(WIDE_VARIABLES) -o $(WIDE_FLOORPLAN) -o $(WIDE_GLOBAL_PLACE) $*
else ifeq ($(GRADE),kvc_wide)
wide-%: FORCE
	$(MAKE) --no-print-directory -o $(WIDE_FLOORPLAN) -o $(WIDE_GLOBAL_PLACE) $*

.PHONY: wide-floorplan-stage
wide-floorplan-stage: $(BUILD)/floorplan/wide.done

$(BUILD)/floorplan/wide_inputs.hash: flow/kvc_wide_floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST) FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/floorplan/wide.done: $(BUILD)/floorplan/wide_inputs.hash
	$(FLOW_ENV) $(PNR) flow/kvc_wide_floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 \
	    || { tail -30 $(BUILD)/floorplan/floorplan.log; exit 1; }
	touch $@

.PHONY: wide-global-place-stage
wide-global-place-stage: $(BUILD)/global_place/wide.done

$(BUILD)/global_place/wide_inputs.hash: flow/kvc_wide_global_place.tcl flow/kvc_wide_regions.tcl flow/spare_cells.tcl \
    $(FLOW_COMMON) $(BUILD)/scan_swap/$(TOP).odb $(FLOW_SDC_FILES) FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/global_place/wide.done: $(BUILD)/global_place/wide_inputs.hash
	$(FLOW_ENV) $(PNR) flow/kvc_wide_global_place.tcl > $(BUILD)/global_place/global_place.log 2>&1 \
	    || { tail -30 $(BUILD)/global_place/global_place.log; exit 1; }
	touch $@

# Gcell usage of a fresh global route of the saved stage, at the pin edges of the codebook macros
CONGESTION_STAGE ?= global_route
CONGESTION_DIR ?= $(BUILD)/congestion
CONGESTION_WINDOWS := west_pin_edge=35.41,78,41.1,162 east_pin_edge=68.4,78,74.11,162
.PHONY: congestion-map
congestion-map: $(BUILD)/$(CONGESTION_STAGE)/$(TOP).odb scripts/congestion_map.tcl scripts/congestion_map.py
	@mkdir -p $(CONGESTION_DIR)
	$(FLOW_ENV) CONGESTION_STAGE=$(CONGESTION_STAGE) CONGESTION_DIR=$(CONGESTION_DIR) \
	    $(PNR) scripts/congestion_map.tcl > $(CONGESTION_DIR)/$(CONGESTION_STAGE).log 2>&1 \
	    || { grep -E 'FAIL|ERROR' $(CONGESTION_DIR)/$(CONGESTION_STAGE).log || tail -20 $(CONGESTION_DIR)/$(CONGESTION_STAGE).log; exit 1; }
	sed -n '/Final congestion report/,/Tightest area/p' $(CONGESTION_DIR)/$(CONGESTION_STAGE).log
	python3 scripts/congestion_map.py --guides $(CONGESTION_DIR)/$(CONGESTION_STAGE).guide \
	    --capacity $(CONGESTION_DIR)/$(CONGESTION_STAGE).capacity --report $(CONGESTION_DIR)/$(CONGESTION_STAGE).txt \
	    --png $(CONGESTION_DIR)/$(CONGESTION_STAGE).png $(CONGESTION_WINDOWS)
endif
