# Layout stages of kvc, each redone when the content of its inputs changes

BUILD ?= build
TOP ?= kvc
FLOW_HOME ?= /opt/orfs/flow
FLOW_NETLIST ?= $(BUILD)/synth/$(TOP).v
FLOW_SDC ?= constraints/kvc_func.sdc
FLOW_SDC_FILES ?= $(FLOW_SDC) $(wildcard constraints/*.tcl)
FLOW_HOOKS ?= tools/hooks
PNR ?= $(error PNR, the router's command line, comes from tools/tools.mk)
# Pictures and the floorplan check read DEF only, so the open OpenROAD serves
OPENROAD ?= openroad -exit -no_splash -threads 4

# A speed grade other than the base one names its own settings file (flow/kvc_fast.mk)
FLOW_GRADE_SETTINGS ?=
export FLOW_GRADE_SETTINGS

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(FLOW_NETLIST) \
    FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(FLOW_HOOKS)
FLOW_COMMON = flow/settings.tcl flow/common.tcl $(FLOW_GRADE_SETTINGS)

PLACED_DEF := $(BUILD)/detail_place/$(TOP).def
PLACED_NETLIST := $(BUILD)/detail_place/$(TOP)_placed.v

# Stage inputs beside the stage's own script and the common files
floorplan_INPUTS = $(FLOW_NETLIST)
tapcell_INPUTS = $(BUILD)/floorplan/$(TOP).odb
power_grid_INPUTS = $(BUILD)/tapcell/$(TOP).odb
scan_swap_INPUTS = $(BUILD)/power_grid/$(TOP).odb
global_place_INPUTS = $(BUILD)/scan_swap/$(TOP).odb flow/spare_cells.tcl $(FLOW_SDC_FILES)
scan_stitch_INPUTS = $(BUILD)/global_place/$(TOP).odb $(FLOW_SDC_FILES)
detail_place_INPUTS = $(BUILD)/scan_stitch/$(TOP).odb $(FLOW_SDC_FILES)
place_report_INPUTS = $(BUILD)/detail_place/$(TOP).odb $(FLOW_SDC_FILES)

# The router's command line counts as an input too
define layout_stage
$(BUILD)/$(1)/inputs.hash: flow/$(1).tcl $(FLOW_COMMON) $$(wildcard $(FLOW_HOOKS)/$(1).tcl) $$($(1)_INPUTS) FORCE
	@mkdir -p $$(@D)
	@{ echo '$$(PNR)'; sha256sum $$(filter-out FORCE,$$^); } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(BUILD)/$(1)/$(2): $(BUILD)/$(1)/inputs.hash
	$$(FLOW_ENV) $$(PNR) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

$(foreach stage,floorplan tapcell power_grid scan_swap global_place scan_stitch detail_place,\
    $(eval $(call layout_stage,$(stage),$(TOP).odb)))
$(eval $(call layout_stage,place_report,summary.txt))

$(BUILD)/detail_place/$(TOP).def $(PLACED_NETLIST): $(BUILD)/detail_place/$(TOP).odb

.PHONY: FORCE floorplan place layout-picture check-floorplan check-floorplan-bad
FORCE:

floorplan: $(BUILD)/power_grid/$(TOP).odb

place: $(BUILD)/place_report/summary.txt
	cat $<

# Picture of the placed block, small enough to commit
layout-picture: $(BUILD)/place_report/$(TOP).png

$(BUILD)/place_report/$(TOP).png: $(PLACED_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ \
	    $(OPENROAD) scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -20 $(@D)/picture.log; exit 1; }

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF) $(BUILD)/scan_swap/$(TOP).def
	@mkdir -p $(BUILD)/place_report
	FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(PLACED_DEF) CHECK_SCAN_DEF=$(BUILD)/scan_swap/$(TOP).def \
	    CHECK_TARGET_DIE="$(CHECK_TARGET_DIE)" \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/place_report/check_floorplan.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(BUILD)/place_report/check_floorplan.log; exit 1; }
	grep -E '^check_floorplan:' $(BUILD)/place_report/check_floorplan.log

# The check must fail on a known bad floorplan
check-floorplan-bad:
	@mkdir -p $(BUILD)/check_floorplan
	@if FLOW_HOME=$(FLOW_HOME) CHECK_DEF=tests/cases/floorplan_bad.def CHECK_SCAN_DEF=tests/cases/floorplan_bad.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan/bad.log 2>&1; then \
	    cat $(BUILD)/check_floorplan/bad.log; echo "check-floorplan-bad: the bad floorplan passed"; exit 1; \
	else \
	    grep -E '^(FAIL|Error)' $(BUILD)/check_floorplan/bad.log; echo "check-floorplan-bad: failed as it must"; \
	fi

# A grade's placed DEF with a pin and a macro moved (FLOORPLAN_DAMAGE, a sed script) must fail the
# check, with each line of FLOORPLAN_DAMAGE_EXPECTED within one of its failures
FLOORPLAN_DAMAGE ?=
FLOORPLAN_DAMAGE_EXPECTED ?=
.PHONY: check-floorplan-damaged
check-floorplan-damaged: $(PLACED_DEF) $(BUILD)/scan_swap/$(TOP).def
	@[ -n "$(FLOORPLAN_DAMAGE)" ] || { echo "check-floorplan-damaged: no FLOORPLAN_DAMAGE for this design"; exit 1; }
	@mkdir -p $(BUILD)/check_floorplan
	sed -f $(FLOORPLAN_DAMAGE) $(PLACED_DEF) > $(BUILD)/check_floorplan/damaged.def
	@[ $$(cmp -l $(PLACED_DEF) $(BUILD)/check_floorplan/damaged.def 2>/dev/null | wc -l) -gt 0 ] \
	    || { echo "check-floorplan-damaged: $(FLOORPLAN_DAMAGE) changed nothing"; exit 1; }
	@if FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(BUILD)/check_floorplan/damaged.def CHECK_SCAN_DEF=$(BUILD)/scan_swap/$(TOP).def \
	    CHECK_TARGET_DIE="$(CHECK_TARGET_DIE)" \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan/damaged.log 2>&1; then \
	    cat $(BUILD)/check_floorplan/damaged.log; echo "check-floorplan-damaged: the damaged floorplan passed"; exit 1; \
	fi
	@grep -E '^(FAIL|Error)' $(BUILD)/check_floorplan/damaged.log
	@while IFS= read -r expected; do \
	    grep -E '^FAIL' $(BUILD)/check_floorplan/damaged.log | grep -qF -- "$$expected" \
	        || { echo "check-floorplan-damaged: expected, not seen: $$expected"; exit 1; }; \
	done < $(FLOORPLAN_DAMAGE_EXPECTED)
	@echo "check-floorplan-damaged: failed as it must"

# Clock tree, routing and hand-off. Timing repair after the tree also loads the shift
# constraints, so that hold on the scan paths is repaired too.
FLOW_SHIFT_SDC ?= constraints/kvc_shift.sdc
FLOW_ENV += FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC)
ROUTE_SDC_FILES = $(FLOW_SDC_FILES) $(FLOW_SHIFT_SDC)
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views

cts_INPUTS = $(BUILD)/detail_place/$(TOP).odb flow/tree_sinks.tcl $(ROUTE_SDC_FILES)
global_route_INPUTS = $(BUILD)/cts/$(TOP).odb $(ROUTE_SDC_FILES)
detail_route_INPUTS = $(BUILD)/global_route/$(TOP).odb $(ROUTE_SDC_FILES)
eco_INPUTS = $(BUILD)/detail_route/$(TOP).odb $(BUILD)/detail_route/$(TOP).spef $(ROUTE_SDC_FILES)
finish_INPUTS = $(BUILD)/eco/$(TOP).odb $(BUILD)/eco/summary.txt $(ROUTE_SDC_FILES)
views_INPUTS = $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).spef $(FLOW_SDC_FILES)

$(foreach stage,cts global_route detail_route eco,$(eval $(call layout_stage,$(stage),$(TOP).odb)))
$(eval $(call layout_stage,finish,summary.txt))

$(BUILD)/cts/chains.txt: $(BUILD)/cts/$(TOP).odb
$(BUILD)/detail_route/$(TOP).spef: $(BUILD)/detail_route/$(TOP).odb
$(BUILD)/eco/summary.txt: $(BUILD)/eco/$(TOP).odb

$(FINAL)/$(TOP).odb $(FINAL)/$(TOP).def $(FINAL)/$(TOP).v $(FINAL)/$(TOP).spef: $(BUILD)/finish/summary.txt

# One session a corner, because a view written with several corners loaded takes the
# slow corner's clock-to-output
$(VIEWS)/inputs.hash: flow/views.tcl scripts/stamp_view.py $(FLOW_COMMON) $(views_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The sources whose last commit each view names in its first line
VIEW_SOURCES ?= rtl models constraints flow tools Makefile design.json

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/inputs.hash
	$(FLOW_ENV) VIEW_CORNER=$* $(PNR) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 \
	    || { tail -30 $(VIEWS)/views_$*.log; exit 1; }
	python3 scripts/stamp_view.py --generator 'flow/views.tcl (make views)' --sources '$(VIEW_SOURCES)' \
	    $@ $(if $(filter tt,$*),$(VIEWS)/$(TOP).lef)

$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP)_tt.lib

# The layout with the kit's cells, streamed by KLayout
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def scripts/merge_gds.py
	FLOW_HOME=$(FLOW_HOME) python3 scripts/merge_gds.py $< $@ > $(FINAL)/merge_gds.log 2>&1 \
	    || { tail -20 $(FINAL)/merge_gds.log; exit 1; }

$(FINAL)/$(TOP).png: $(FINAL)/$(TOP).def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$< PICTURE_PNG=$@ \
	    $(OPENROAD) scripts/layout_picture.tcl > $(FINAL)/picture.log 2>&1 \
	    || { tail -20 $(FINAL)/picture.log; exit 1; }

.PHONY: global-route route views update-views gds routed-picture
# Through global routing and its repair, where a layout is judged before detailed routing
global-route: $(BUILD)/global_route/$(TOP).odb
	grep -E '^(routed|repaired) ' $(BUILD)/global_route/global_route.log

route: $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).def $(FINAL)/$(TOP).v $(FINAL)/$(TOP).spef
	cat $(BUILD)/finish/summary.txt

views: $(VIEWS)/$(TOP).lef $(foreach corner,ss tt ff,$(VIEWS)/$(TOP)_$(corner).lib)

# Committed copies of the views, which sign-off holds equal to a fresh build
COMMITTED_VIEWS := views
update-views: views
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS)/$(TOP).lef $(foreach corner,ss tt ff,$(VIEWS)/$(TOP)_$(corner).lib) $(COMMITTED_VIEWS)/

gds: $(FINAL)/$(TOP).gds

routed-picture: $(FINAL)/$(TOP).png

# Hold-repair cells of each stage, by the stage that inserted them and the kind of end they
# protect (the rule is in scripts/hold_census.tcl)
HOLD := $(BUILD)/hold
HOLD_STAGE_DEFS = cts=$(BUILD)/cts/$(TOP).def global_route=$(BUILD)/global_route/$(TOP).def \
    eco=$(BUILD)/eco/$(TOP).def final=$(FINAL)/$(TOP).def

.PHONY: hold-census hold-anatomy
hold-census: $(FINAL)/$(TOP).def
	@mkdir -p $(HOLD)
	HOLD_STAGES="$(HOLD_STAGE_DEFS)" HOLD_REPORT=$(HOLD)/stages.txt FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) scripts/hold_stages.tcl > $(HOLD)/stages.log 2>&1 || { tail -20 $(HOLD)/stages.log; exit 1; }
	cat $(HOLD)/stages.txt

# Hold before repair, taken apart on the tree that the clock-tree stage saves before its repair
hold-anatomy: $(BUILD)/cts/$(TOP).odb
	@mkdir -p $(HOLD)/anatomy
	$(FLOW_ENV) ANATOMY_WORK=$(HOLD)/anatomy $(PNR) scripts/hold_anatomy.tcl > $(HOLD)/anatomy/anatomy.log 2>&1 \
	    || { tail -20 $(HOLD)/anatomy/anatomy.log; exit 1; }
	cat $(HOLD)/anatomy/session.txt
	python3 scripts/hold_anatomy.py $(HOLD)/anatomy --csv $(HOLD)/anatomy/ends.csv | tee $(HOLD)/anatomy.txt

# Worst setup slack of each pipeline stage at SS, on the routed database by default
STAGES_DB ?= $(FINAL)/$(TOP).odb
STAGES_SPEF ?= $(FINAL)/$(TOP).spef
STAGES_SDC ?= $(FLOW_SDC)
STAGES_NAME ?= final
.PHONY: stage-slacks
stage-slacks:
	@mkdir -p $(BUILD)/stages
	FLOW_HOME=$(FLOW_HOME) FLOW_HOOKS=$(FLOW_HOOKS) STAGES_DB=$(STAGES_DB) STAGES_SPEF=$(STAGES_SPEF) STAGES_SDC=$(STAGES_SDC) \
	    STAGES_PROPAGATED=$(if $(STAGES_SPEF),1,0) STAGES_REPORT=$(BUILD)/stages/$(STAGES_NAME).txt \
	    $(PNR) scripts/stage_slacks.tcl > $(BUILD)/stages/$(STAGES_NAME).log 2>&1 \
	    || { tail -20 $(BUILD)/stages/$(STAGES_NAME).log; exit 1; }
	cat $(BUILD)/stages/$(STAGES_NAME).txt
