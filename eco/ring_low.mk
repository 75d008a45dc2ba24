# Revision A1 of kvc_compact, an inclusive ring-low threshold made in the metal layers alone on the
# compact's routed layout (revision A0). The compact's sources stay as they are; A1's
# RTL and bench are the compact's (the readback copy, eco/readback.mk) with the patches below applied,
# in a copy under $(A1).

# A make inside the compact's build (GRADE set) is given A1 by the top
A1 ?= $(BUILD)/kvc_compact_a1
A1_SRC := $(A1)/src
A1_RTL_PATCH := eco/ring_low_rtl.patch
A1_TB_PATCH := eco/ring_low_tb.patch
A1_PATCHES = $(A1_RTL_PATCH) $(wildcard $(A1_TB_PATCH))
A1_RTL_FILES = $(addprefix $(A1_SRC)/,$(RTL_FILES))
A1_CONFIG := signoff/kvc_compact_a1.toml

.PHONY: a1-src a1-synth

a1-src: $(A1_SRC)/applied

$(A1_SRC)/inputs.hash: $(ECO_SRC)/applied FORCE
	$(call hash,$(A1_PATCHES) $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv))

# The copy is made whole again from the compact's patched sources whenever a patch or a source changes
$(A1_SRC)/applied: $(A1_SRC)/inputs.hash
	rm -rf $(A1_SRC)/rtl $(A1_SRC)/tb
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(A1_SRC)/
	for patch in $(A1_PATCHES); do patch -d $(A1_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; done
	touch $@

# Synthesis of the A1 RTL with the compact's constraints and settings, in a make of its own: the
# netlist that sign-off's equivalence compares A1's routed netlist with
a1-synth: $(A1)/synth/$(TOP).v

ifneq ($(SYNTH_DIR),$(A1)/synth)
$(A1)/synth/$(TOP).v: $(A1_SRC)/applied FORCE
	$(MAKE) --no-print-directory $(COMPACT_VARIABLES) SYNTH_DIR=$(A1)/synth RTL_FILES="$(A1_RTL_FILES)" $@
endif

# Layout targets run in a make with the compact's variables, in which BUILD is the compact's folder
A1_START_GDS_SHA256 := a7db4b9bb978ca4f790496687e122f88d08876bbebfe35edf268d37940f3e5ba
A1_LAYOUT_TARGETS := a1-start a1-estimate a1-route a1-layout a1-gds a1-fault-tie a1-fault-resized a1-spares a1-spares-bad
.PHONY: $(A1_LAYOUT_TARGETS)

# A1's own make (A1_INNER, the views, package and checks on A1's folder) has none of these rules, since
# there BUILD is A1's folder and the flow's rules for it stand.
ifeq ($(GRADE),)
$(A1_LAYOUT_TARGETS): FORCE
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory $(COMPACT_VARIABLES) A1=$(A1) $@
else ifeq ($(A1_INNER),)
A1_ENV = $(FLOW_ENV) A1_START_ODB=$(BUILD)/final/$(TOP).odb

a1-start: $(A1)/start/checked

# The start must be kvc_compact's layout of release 1.8, revision A0
$(A1)/start/checked: $(BUILD)/final/$(TOP).gds
	@mkdir -p $(@D)
	@echo "$(A1_START_GDS_SHA256)  $<" | sha256sum --check --status \
	    || { echo "a1: $< is not the GDS of revision A0"; sha256sum $<; exit 1; }
	@echo "a1: $< is the GDS of revision A0"
	touch $@

# The fix's slack on placement estimates, before it is routed (doc/plan.rst, Revision A1)
a1-estimate: $(A1)/start/checked
	@mkdir -p $(A1)/estimate
	$(A1_ENV) A1_ESTIMATE_REPORT=$(A1)/estimate/estimate.txt $(PNR) eco/ring_low_estimate.tcl \
	    > $(A1)/estimate/estimate.log 2>&1 || { tail -20 $(A1)/estimate/estimate.log; exit 1; }
	cat $(A1)/estimate/estimate.txt

# The ECO stage: the netlist change on A0's database, the routes in a scratch session, and their
# splice into a copy of A0's DEF
A1_ECO := $(A1)/eco

$(A1_ECO)/inputs.hash: $(A1)/start/checked FORCE
	$(call hash,$(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).def eco/ring_low_fix.tcl eco/ring_low_eco.tcl \
	    eco/ring_low_route.tcl $(FLOW_COMMON) $(FLOW_HOOKS)/ring_low_eco.tcl $(FLOW_HOOKS)/ring_low_route.tcl tools/tools.mk)

$(A1_ECO)/patched.def: $(A1_ECO)/inputs.hash
	$(A1_ENV) A1_STAGE=$(A1_ECO) $(PNR) eco/ring_low_eco.tcl > $(A1_ECO)/eco.log 2>&1 \
	    || { tail -20 $(A1_ECO)/eco.log; exit 1; }

$(A1_ECO)/routed.def: $(A1_ECO)/patched.def
	$(A1_ENV) A1_STAGE=$(A1_ECO) $(PNR) eco/ring_low_route.tcl > $(A1_ECO)/route.log 2>&1 \
	    || { tail -30 $(A1_ECO)/route.log; exit 1; }

a1-route: $(A1_ECO)/routed.def

$(A1_ECO)/spliced.def: $(A1_ECO)/routed.def scripts/splice_routes.py
	python3 scripts/splice_routes.py $(BUILD)/final/$(TOP).def $(A1_ECO)/patched.def $(A1_ECO)/routed.def \
	    $(A1_ECO)/nets.txt $(A1_ECO)/branches.txt $@.new
	mv $@.new $@

# The final database, its netlist and parasitics, and the GDS
A1_FINAL := $(A1)/final

$(A1_FINAL)/inputs.hash: $(A1_ECO)/spliced.def FORCE
	$(call hash,$(A1_ECO)/spliced.def eco/ring_low_finish.tcl $(FLOW_COMMON) $(FLOW_HOOKS)/ring_low_finish.tcl \
	    $(FLOW_SDC) $(FLOW_SHIFT_SDC))

$(A1_FINAL)/$(TOP).odb: $(A1_FINAL)/inputs.hash
	$(A1_ENV) A1_STAGE=$(A1_ECO) A1_FINAL=$(A1_FINAL) $(PNR) eco/ring_low_finish.tcl > $(A1_ECO)/finish.log 2>&1 \
	    || { tail -30 $(A1_ECO)/finish.log; exit 1; }

$(A1_FINAL)/$(TOP).def $(A1_FINAL)/$(TOP).v $(A1_FINAL)/$(TOP).spef: $(A1_FINAL)/$(TOP).odb

$(A1_FINAL)/$(TOP).gds: $(A1_FINAL)/$(TOP).def scripts/merge_gds.py
	FLOW_HOME=$(FLOW_HOME) python3 scripts/merge_gds.py $< $@ > $(A1_FINAL)/merge_gds.log 2>&1 \
	    || { tail -20 $(A1_FINAL)/merge_gds.log; exit 1; }

a1-layout: $(A1_FINAL)/$(TOP).odb
	cat $(A1_ECO)/summary.txt
	python3 scripts/rerouted_nets.py $(BUILD)/final/$(TOP).def $(A1_FINAL)/$(TOP).def

a1-gds: $(A1_FINAL)/$(TOP).gds

# Wrong layouts for sign-off's fault list. Each runs the ECO stage's steps on files already built with
# A1_FAULT set, and puts its DEF and GDS where sign-off reads A1's.
a1_fault_layout = mkdir -p $(A1)/fault_$(1) \
    && $(A1_ENV) A1_STAGE=$(A1)/fault_$(1) A1_FAULT='$(2)' $(PNR) eco/ring_low_eco.tcl > $(A1)/fault_$(1)/eco.log 2>&1 \
    && $(A1_ENV) A1_STAGE=$(A1)/fault_$(1) $(PNR) eco/ring_low_route.tcl > $(A1)/fault_$(1)/route.log 2>&1 \
    && python3 scripts/splice_routes.py $(3) $(BUILD)/final/$(TOP).def $(A1)/fault_$(1)/patched.def \
        $(A1)/fault_$(1)/routed.def $(A1)/fault_$(1)/nets.txt $(A1)/fault_$(1)/branches.txt $(A1)/fault_$(1)/spliced.def \
    && grep -h 'a1: fault' $(A1)/fault_$(1)/eco.log
a1_fault_steps = $(call a1_fault_layout,$(1),$(2),$(3)) \
    && mkdir -p $(A1_FINAL) && cp $(A1)/fault_$(1)/spliced.def $(A1_FINAL)/$(TOP).def \
    && FLOW_HOME=$(FLOW_HOME) python3 scripts/merge_gds.py $(A1_FINAL)/$(TOP).def $(A1_FINAL)/$(TOP).gds \
        > $(A1)/fault_$(1)/merge_gds.log 2>&1

A1_TIED_INPUT := tie spare_g11_xor2 A

# One comparison input of the fix stays on its tie net
a1-fault-tie:
	$(call a1_fault_steps,tie,$(A1_TIED_INPUT),)

# The netlist step gives an unused spare another size of the same outline, and its wires stay as they were
a1-fault-resized:
	$(call a1_fault_steps,resized,resized spare_g26_inv INVxp67_ASAP7_75t_R,--patched-sections)

# Spares used and left on A1's layout, and the same check on a layout with one input of the fix left
# on its tie net, which must fail
a1-spares: $(A1_FINAL)/$(TOP).odb
	python3 eco/ring_low_spares.py $(A1_FINAL)/$(TOP).def $(A1_FINAL)/spares.txt

a1-spares-bad: $(A1)/start/checked
	$(call a1_fault_layout,spares_bad,$(A1_TIED_INPUT),)
	@if python3 eco/ring_low_spares.py $(A1)/fault_spares_bad/spliced.def > $(A1)/fault_spares_bad/spares.log 2>&1; then \
	    cat $(A1)/fault_spares_bad/spares.log; echo "a1-spares-bad: the tied input passed"; exit 1; \
	fi
	grep '^FAIL' $(A1)/fault_spares_bad/spares.log
	@grep -q '^FAIL spare_g11_xor2: .* A$$' $(A1)/fault_spares_bad/spares.log
	@echo "a1-spares-bad: failed as it must"
endif

# Views, hand-off package, equivalence and sign-off of A1: the compact's rules in a make of their own
# on A1's build folder, with the final files taken as they are
ifeq ($(GRADE),)
COMPACT_SDC := constraints/kvc_compact_func.sdc
COMPACT_SHIFT_SDC := constraints/kvc_compact_shift.sdc
A1_VIEW_SOURCES = $(VIEW_SOURCES) eco kvc_compact.json kvc_compact_a1.json scripts/splice_routes.py
A1_SUBMAKE = $(MAKE) --no-print-directory $(COMPACT_VARIABLES) BUILD=$(A1) A1=$(A1) A1_INNER=1 SYNTH_DIR=$(A1)/synth \
    RTL_FILES="$(A1_RTL_FILES)" SIGNOFF_CONFIG=$(A1_CONFIG) COMMITTED_VIEWS=views/kvc_compact_a1 \
    RECORD_NAME=kvc_compact_a1 README_PICTURE=doc/kvc_compact_a1_layout.png VIEW_SOURCES='$(A1_VIEW_SOURCES)' \
    HANDOFF_RUN='--def $(A1)/final/$(TOP).def --layout-hash $(A1)/final/inputs.hash --views-hash $(A1)/views/inputs.hash' \
    $(foreach file,odb def v spef gds,-o $(A1)/final/$(TOP).$(file))

.PHONY: a1-views a1-update-views a1-handoff a1-handoff-bad a1-equiv a1-changed-layers a1-signoff a1-bench a1-drc-windows a1-paths \
    a1-picture a1-readme-picture

# The fix's slack on sign-off's parasitics of A1's layout (make a1-signoff first)
a1-paths: a1-layout
	@mkdir -p $(A1)/report
	for corner in ss ff; do \
	    spef=$(A1_SIGNOFF_OUT)/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	    test -s $$spef || { echo "a1-paths: no sign-off parasitics $$spef"; exit 1; }; \
	    $(FLOW_ENV) FLOW_SDC=$(COMPACT_SDC) FLOW_SHIFT_SDC=$(COMPACT_SHIFT_SDC) FLOW_GRADE_SETTINGS=flow/kvc_compact.tcl \
	        A1_PATHS_CORNER=$$corner A1_PATHS_ODB=$(A1)/final/$(TOP).odb A1_PATHS_SPEF=$$spef \
	        A1_PATHS_REPORT=$(A1)/report/paths_$$corner.rpt $(PNR) eco/ring_low_paths.tcl \
	        > $(A1)/report/paths_$$corner.log 2>&1 || { tail -20 $(A1)/report/paths_$$corner.log; exit 1; }; \
	    sed -n '/^block:/p' $(A1)/report/paths_$$corner.rpt; \
	done

# A1's bench with sign-off's checks on the sources, for CI
a1-bench: a1-src
	$(SIGNOFF) $(A1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/a1_bench

# The layout with the fix's new wires drawn over it, and the committed copy of that picture
A1_PICTURE_LEFS := $(foreach master,fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)

a1-picture: a1-gds
	python3 eco/ring_low_picture.py $(A1)/final/$(TOP).gds $(COMPACT)/final/$(TOP).def $(A1)/final/$(TOP).def \
	    $(A1)/final/$(TOP).png $(A1_PICTURE_LEFS)

a1-readme-picture: a1-picture
	convert $(A1)/final/$(TOP).png -resize 480x -colors 64 -strip PNG8:doc/kvc_compact_a1_layout.png

a1-views: a1-gds
	$(A1_SUBMAKE) views

a1-update-views: a1-views
	$(A1_SUBMAKE) update-views

a1-handoff: a1-views
	$(A1_SUBMAKE) handoff

a1-handoff-bad: a1-handoff
	$(A1_SUBMAKE) handoff-bad

# The project's own proof of A1's routed netlist against A1's RTL
a1-equiv: a1-layout a1-synth
	$(A1_SUBMAKE) NETLIST=$(A1)/final/$(TOP).v equiv

# The masks that differ between A0's GDS and A1's, and the die's windows that hold a change
a1-changed-layers: a1-gds
	FLOW_HOME=$(FLOW_HOME) python3 scripts/changed_layers.py $(COMPACT)/final/$(TOP).gds $(A1)/final/$(TOP).gds \
	    $(A1)/final/changed_layers.txt $(A1)/final/changed_windows.txt | grep -v ' same '

# Sign-off's DRC draws (A1_DRC_DRAWS, each a folder of a run with --only drc) against those windows
A1_DRC_DRAWS ?= $(A1_SIGNOFF_OUT)/drc
a1-drc-windows:
	@test -s $(A1)/final/changed_windows.txt || { echo "a1-drc-windows: make a1-changed-layers first"; exit 1; }
	python3 scripts/drc_windows.py --need $(A1)/final/changed_windows.txt $(A1_DRC_DRAWS)

# Whole sign-off of A1 with the project's own checks on its netlist and layout, on A0's scan chains.
# A1_SIGNOFF_FLAGS=--record renews its rows of runs/signoff.csv alone.
A1_SIGNOFF_OUT := $(BUILD)/signoff/kvc_compact_a1
A1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
A1_CHECKS := $(A1)/checks

a1-signoff: a1-views a1-src a1-synth
	@mkdir -p $(A1_CHECKS)
	@rm -f $(A1_CHECKS)/signoff.failed
	$(SIGNOFF) $(A1_CONFIG) $(A1_SIGNOFF_FLAGS) --out $(A1_SIGNOFF_OUT) 2>&1 | tee $(A1_CHECKS)/signoff.log \
	    || touch $(A1_CHECKS)/signoff.failed
	@$(A1_SUBMAKE) checks CHECKS=$(A1_CHECKS) CHECK_NETLIST=$(A1)/final/$(TOP).v CHAIN_REPORT=$(COMPACT)/cts/chains.txt \
	    CHECK_DEF=$(A1)/final/$(TOP).def CHECK_SPEF=$(A1)/final/$(TOP).spef START_DEF=$(COMPACT)/scan_swap/$(TOP).def \
	    WORKLOAD_LOG=$(A1_SIGNOFF_OUT)/$(WORKLOAD_RUN) || touch $(A1_CHECKS)/signoff.failed
	@$(MAKE) --no-print-directory a1-equiv || touch $(A1_CHECKS)/signoff.failed
	@echo "a1-signoff: $$(tail -n 1 $(A1_CHECKS)/signoff.log)"
	@[ ! -f $(A1_CHECKS)/signoff.failed ]
endif
