# kvc_eco: register readback in the STATUS beat, as a functional ECO on kvc's routed layout. The
# frozen design's sources stay as they are; the ECO's RTL and bench are the frozen ones with the
# patches below applied, in a copy under $(ECO).

ECO := $(BUILD)/kvc_eco
ECO_SRC := $(ECO)/src
ECO_RTL_PATCH := eco/readback_rtl.patch
ECO_TB_PATCH := eco/readback_tb.patch
ECO_PATCHES = $(ECO_RTL_PATCH) $(wildcard $(ECO_TB_PATCH))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CONFIG := signoff/kvc_eco.toml

include tools/eco.mk

# The routed layout that the ECO starts from must be kvc's of release 1.8
ECO_START_GDS_SHA256 := 35336351f489b41728dc58a6297d3d333747c8b66d1ace481d5c2f5bb131afb5

.PHONY: eco-src eco-synth eco-registers eco-registers-bad eco-scope-bad eco-keep-cone eco-bench eco-mutants \
    eco-layout eco-gds eco-picture

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.hash: FORCE
	$(call hash,$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv))

# The copy is made whole again from the frozen sources whenever a patch or a source changes
$(ECO_SRC)/applied: $(ECO_SRC)/inputs.hash
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; done
	touch $@

# Synthesis of the patched RTL with the frozen design's settings (tools/tools.mk's rule, in a
# make of its own with the patched sources)
eco-synth: $(ECO)/synth/$(TOP).v

ifneq ($(SYNTH_DIR),$(ECO)/synth)
$(ECO)/synth/$(TOP).v: $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO)/synth RTL_FILES="$(ECO_RTL_FILES)" $@
endif

# Registers whose next state differs between the frozen and the patched netlist, each shown by a
# counterexample, with every other compare point proved equal
eco-registers: $(ECO)/changed/registers.txt
	@wc -l < $<

$(ECO)/changed/inputs.hash: $(SYNTH_DIR)/$(TOP).v $(ECO)/synth/$(TOP).v FORCE
	$(call hash,$(SYNTH_DIR)/$(TOP).v $(ECO)/synth/$(TOP).v $(SYNTH_DIR)/reference.v.boxes \
	    scripts/cut_registers.py $(CHANGED_REGISTERS_SCRIPT))

$(ECO)/changed/registers.txt: $(ECO)/changed/inputs.hash
	$(CHANGED_REGISTERS) $(SYNTH_DIR)/$(TOP).v $(ECO)/synth/$(TOP).v $(SYNTH_DIR)/reference.v.boxes \
	    $(ECO)/changed/work > $(ECO)/changed/changed.log 2>&1 || { tail -20 $(ECO)/changed/changed.log; exit 1; }
	tail -1 $(ECO)/changed/changed.log
	cp $(ECO)/changed/work/registers.txt $@

# The patched netlist with the scan flops and chains of the routed layout, which the ECO keeps
$(ECO)/netlist/inputs.hash: $(FINAL)/$(TOP).v $(ECO)/synth/$(TOP).v FORCE
	$(call hash,$(FINAL)/$(TOP).v $(ECO)/synth/$(TOP).v scripts/scan_like_layout.py)

$(ECO)/netlist/$(TOP).v: $(ECO)/netlist/inputs.hash
	python3 scripts/scan_like_layout.py $(FINAL)/$(TOP).v $(ECO)/synth/$(TOP).v > $@.new
	mv $@.new $@

# The start: kvc's routed layout of release 1.8, and sign-off's parasitics of it
$(ECO)/start/checked: $(FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	@echo "$(ECO_START_GDS_SHA256)  $<" | sha256sum --check --status \
	    || { echo "eco: $< is not kvc's GDS of release 1.8"; sha256sum $<; exit 1; }
	@echo "eco: $< is kvc's GDS of release 1.8"
	touch $@

$(ECO)/start/inputs.hash: $(FINAL)/$(TOP).def FORCE
	$(call hash,$(FINAL)/$(TOP).def $(SIGNOFF_CONFIG) signoff/kvc.limits.toml)

$(ECO)/start/signoff/parasitics/SS.spef: $(ECO)/start/inputs.hash $(ECO)/start/checked
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(ECO)/start/signoff > $(ECO)/start/signoff.log 2>&1 \
	    || { tail -20 $(ECO)/start/signoff.log; exit 1; }
	test -s $@

# Round 1: the patch, placed and routed on the frozen layout
ECO_ENV = $(FLOW_ENV) FLOW_BUILD=$(BUILD) ECO_REGISTERS=$(ECO)/changed/registers.txt
ECO_KEEP_CONE ?=

$(ECO)/patch/inputs.hash: eco/readback.tcl eco/cones.tcl $(FLOW_COMMON) $(FLOW_HOOKS)/readback.tcl \
        $(ECO)/start/checked $(FINAL)/$(TOP).odb $(ECO)/start/signoff/parasitics/SS.spef \
        $(ECO)/netlist/$(TOP).v $(ECO)/changed/registers.txt $(ROUTE_SDC_FILES) FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; echo 'keep cone: $(ECO_KEEP_CONE)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO)/patch/$(TOP).def: $(ECO)/patch/inputs.hash
	$(ECO_ENV) ECO_STAGE=$(ECO)/patch ECO_START_SPEF=$(ECO)/start/signoff/parasitics/SS.spef \
	    ECO_NETLIST=$(ECO)/netlist/$(TOP).v ECO_KEEP_CONE='$(ECO_KEEP_CONE)' \
	    $(PNR) eco/readback.tcl > $(ECO)/patch/readback.log 2>&1 || { tail -30 $(ECO)/patch/readback.log; exit 1; }

$(ECO)/patch/$(TOP).odb: $(ECO)/patch/$(TOP).def

# Sign-off's parasitics of the patched layout
$(ECO)/patch/signoff/parasitics/SS.spef: $(ECO)/patch/$(TOP).def
	signoff run $(ECO_CONFIG) -D stage=patch --only parasitics --out $(ECO)/patch/signoff \
	    > $(ECO)/patch/signoff.log 2>&1 || { tail -20 $(ECO)/patch/signoff.log; exit 1; }
	test -s $@

# Round 2: the patch's repair, on those parasitics
$(ECO)/final/inputs.hash: eco/readback_repair.tcl eco/cones.tcl $(FLOW_COMMON) \
        $(FLOW_HOOKS)/readback_repair.tcl $(FLOW_HOOKS)/readback_checks.tcl $(ECO)/patch/$(TOP).odb \
        $(ECO)/patch/signoff/parasitics/SS.spef $(ECO)/changed/registers.txt $(ROUTE_SDC_FILES) FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO)/final/$(TOP).odb: $(ECO)/final/inputs.hash
	$(ECO_ENV) ECO_STAGE=$(ECO)/final ECO_START_ODB=$(ECO)/patch/$(TOP).odb \
	    ECO_START_SPEF=$(ECO)/patch/signoff/parasitics/SS.spef \
	    $(PNR) eco/readback_repair.tcl > $(ECO)/final/readback_repair.log 2>&1 \
	    || { tail -30 $(ECO)/final/readback_repair.log; exit 1; }

$(ECO)/final/$(TOP).def $(ECO)/final/$(TOP).v $(ECO)/final/$(TOP).spef: $(ECO)/final/$(TOP).odb

eco-layout: $(ECO)/final/$(TOP).odb
	head -1 $(ECO)/patch/changes.txt $(ECO)/final/changes.txt
	cat $(ECO)/final/summary.txt
	python3 scripts/rerouted_nets.py $(FINAL)/$(TOP).def $(ECO)/final/$(TOP).def

$(ECO)/final/$(TOP).gds: $(ECO)/final/$(TOP).def scripts/merge_gds.py
	FLOW_HOME=$(FLOW_HOME) python3 scripts/merge_gds.py $< $@ > $(ECO)/final/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO)/final/merge_gds.log; exit 1; }

eco-gds: $(ECO)/final/$(TOP).gds

# The layout with the cells that the patch and its repair added marked, and the SRAM macros outlined
ECO_PICTURE_LEFS := $(foreach master,fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)

$(ECO)/final/$(TOP).png: $(ECO)/final/$(TOP).gds $(ECO)/final/$(TOP).def eco/readback_picture.py
	cat $(ECO)/patch/changes.txt $(ECO)/final/changes.txt > $(ECO)/final/all_changes.txt
	python3 eco/readback_picture.py $(ECO)/final/$(TOP).gds $(ECO)/final/$(TOP).def \
	    $(ECO)/final/all_changes.txt $@ $(ECO_PICTURE_LEFS)

eco-picture: $(ECO)/final/$(TOP).png

# The committed copy of that picture, which the README shows
.PHONY: eco-readme-picture
eco-readme-picture: $(ECO)/final/$(TOP).png
	convert $< -resize 480x -colors 64 -strip PNG8:doc/kvc_eco_layout.png

# The register proof must fail on a list that leaves one changed register out
ECO_LEFT_OUT := u_output_packer.out_data[200]$$_DFF_P_

eco-registers-bad: $(ECO)/changed/registers.txt
	@mkdir -p $(ECO)/changed_bad
	grep -vxF '$(ECO_LEFT_OUT)' $< > $(ECO)/changed_bad/registers.txt
	@[ $$(wc -l < $(ECO)/changed_bad/registers.txt) -eq $$(($$(wc -l < $<) - 1)) ] \
	    || { echo "eco-registers-bad: $(ECO_LEFT_OUT) is not on the list"; exit 1; }
	@if CHANGED_REGISTERS_LIST=$(ECO)/changed_bad/registers.txt $(CHANGED_REGISTERS) $(SYNTH_DIR)/$(TOP).v \
	    $(ECO)/synth/$(TOP).v $(SYNTH_DIR)/reference.v.boxes $(ECO)/changed_bad/work > $(ECO)/changed_bad/check.log 2>&1; then \
	    cat $(ECO)/changed_bad/check.log; echo "eco-registers-bad: the short list passed"; exit 1; \
	fi
	tail -2 $(ECO)/changed_bad/check.log
	@echo "eco-registers-bad: failed as it must"

# The patch stage must fail when the list of changed registers leaves out one bit's output and skid
# registers, since the patch then adds cells outside the listed cones. (The two share the cone of
# their data, so either alone keeps it in a listed cone.)
ECO_LEFT_OUT_BIT := 200

eco-scope-bad: $(ECO)/patch/$(TOP).def
	@mkdir -p $(ECO)/scope_bad
	grep -vxF -e 'u_output_packer.out_data[$(ECO_LEFT_OUT_BIT)]$$_DFF_P_' \
	    -e 'u_output_packer.skid_data[$(ECO_LEFT_OUT_BIT)]$$_DFF_P_' $(ECO)/changed/registers.txt \
	    > $(ECO)/scope_bad/registers.txt
	@[ $$(wc -l < $(ECO)/scope_bad/registers.txt) -eq $$(($$(wc -l < $(ECO)/changed/registers.txt) - 2)) ] \
	    || { echo "eco-scope-bad: bit $(ECO_LEFT_OUT_BIT) is not on the list"; exit 1; }
	@if $(ECO_ENV) ECO_REGISTERS=$(ECO)/scope_bad/registers.txt ECO_STAGE=$(ECO)/scope_bad \
	    ECO_START_SPEF=$(ECO)/start/signoff/parasitics/SS.spef ECO_NETLIST=$(ECO)/netlist/$(TOP).v \
	    $(PNR) eco/readback.tcl > $(ECO)/scope_bad/readback.log 2>&1; then \
	    tail -5 $(ECO)/scope_bad/readback.log; echo "eco-scope-bad: the short list passed"; exit 1; \
	fi
	grep -E 'outside the cones' $(ECO)/scope_bad/readback.log | head -3
	@echo "eco-scope-bad: failed as it must"

# A deliberately wrong layout for sign-off's fault list: one changed register keeps its old cone.
# It runs the patch stage alone on files already built, and puts its DEF where sign-off reads the
# final one.
ECO_KEPT_REGISTER := u_output_packer.out_data[150]$$_DFF_P_

eco-keep-cone:
	@mkdir -p $(ECO)/keep_cone
	$(ECO_ENV) ECO_STAGE=$(ECO)/keep_cone ECO_START_SPEF=$(ECO)/start/signoff/parasitics/SS.spef \
	    ECO_NETLIST=$(ECO)/netlist/$(TOP).v ECO_KEEP_CONE='$(ECO_KEPT_REGISTER)' \
	    $(PNR) eco/readback.tcl > $(ECO)/keep_cone/readback.log 2>&1 || { tail -30 $(ECO)/keep_cone/readback.log; exit 1; }
	grep 'keeps its old cone' $(ECO)/keep_cone/readback.log
	cp $(ECO)/keep_cone/$(TOP).def $(ECO)/final/$(TOP).def

# The patched testbench with the sign-off checks on the sources, and its mutants and coverage
eco-bench: $(ECO_SRC)/applied
	$(SIGNOFF) $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco_bench

# Mutants of the readback logic, each of which the patched testbench must catch
eco-mutants: $(ECO_SRC)/applied
	SIM_CHECK='$(SIM_CHECK)' python3 scripts/eco_mutants.py --design eco/design.json \
	    --patch $(ECO_RTL_PATCH) --patch $(ECO_TB_PATCH) --target rtl/kvc_page_manager.sv \
	    --work $(ECO)/mutants --jobs 6 eco/readback_mutants.txt

# Views and hand-off package of the ECO'd block: the frozen design's rules, in a make of their own
# on the ECO's build folder, with the routed files taken as they are
ECO_VIEW_SOURCES = $(VIEW_SOURCES) eco
ECO_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(ECO) VIEW_SOURCES='$(ECO_VIEW_SOURCES)' \
    COMMITTED_VIEWS=views/kvc_eco RECORD_NAME=kvc_eco \
    HANDOFF_RUN='--def $(ECO)/final/$(TOP).def --layout-hash $(ECO)/final/inputs.hash --views-hash $(ECO)/views/inputs.hash' \
    $(foreach file,odb def v spef gds,-o $(ECO)/final/$(TOP).$(file))

.PHONY: eco-views eco-update-views eco-handoff eco-handoff-bad

eco-views: $(ECO)/final/$(TOP).odb $(ECO)/final/$(TOP).spef
	$(ECO_SUBMAKE) views

eco-update-views: eco-views
	$(ECO_SUBMAKE) update-views

eco-handoff: $(ECO)/final/$(TOP).gds eco-views
	$(ECO_SUBMAKE) handoff

eco-handoff-bad: eco-handoff
	$(ECO_SUBMAKE) handoff-bad

# Whole sign-off of the ECO'd block, with the project's own checks on its netlist and layout.
# ECO_SIGNOFF_FLAGS=--record renews its rows of runs/signoff.csv alone.
ECO_SIGNOFF_OUT := $(BUILD)/signoff/kvc_eco
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO_CHECKS := $(BUILD)/checks_eco

.PHONY: signoff-eco

signoff-eco: eco-layout eco-gds eco-picture eco-views
	@mkdir -p $(ECO_CHECKS)
	@rm -f $(ECO_CHECKS)/signoff.failed
	$(SIGNOFF) $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) 2>&1 | tee $(ECO_CHECKS)/signoff.log \
	    || touch $(ECO_CHECKS)/signoff.failed
	@$(MAKE) --no-print-directory checks CHECKS=$(ECO_CHECKS) SIGNOFF_CONFIG=$(ECO_CONFIG) \
	    CHECK_NETLIST=$(ECO)/final/$(TOP).v CHECK_DEF=$(ECO)/final/$(TOP).def CHECK_SPEF=$(ECO)/final/$(TOP).spef \
	    WORKLOAD_LOG=$(ECO_SIGNOFF_OUT)/$(WORKLOAD_RUN) RTL_FILES='$(ECO_RTL_FILES)' \
	    || touch $(ECO_CHECKS)/signoff.failed
	@$(MAKE) --no-print-directory eco-paths || touch $(ECO_CHECKS)/signoff.failed
	@echo "signoff-eco: $$(tail -n 1 $(ECO_CHECKS)/signoff.log)"
	@[ ! -f $(ECO_CHECKS)/signoff.failed ]

# Worst paths through the added cells, setup at SS and hold at FF, on sign-off's parasitics of the
# ECO'd layout (make signoff-eco first)
.PHONY: eco-paths
eco-paths: $(ECO)/final/$(TOP).odb
	@mkdir -p $(ECO)/report
	@test -s $(ECO_SIGNOFF_OUT)/parasitics/SS.spef || { echo "eco-paths: no sign-off parasitics of kvc_eco"; exit 1; }
	for corner in ss ff; do \
	    $(FLOW_ENV) PATHS_CORNER=$$corner PATHS_ODB=$(ECO)/final/$(TOP).odb PATHS_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef \
	        PATHS_CHANGES="$(ECO)/patch/changes.txt $(ECO)/final/changes.txt" PATHS_REPORT=$(ECO)/report/paths_$$corner.rpt \
	        $(PNR) eco/readback_paths.tcl > $(ECO)/report/paths_$$corner.log 2>&1 \
	        || { tail -20 $(ECO)/report/paths_$$corner.log; exit 1; }; \
	    head -2 $(ECO)/report/paths_$$corner.rpt; \
	done
