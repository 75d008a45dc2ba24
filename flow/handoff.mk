# Hand-off package of the kvc hard macro, remade whole by every run

HANDOFF := $(BUILD)/handoff/$(TOP)

# The package's constraints: the source SDC files with each port budget's reference register
# resolved on the routed layout (flow/package_sdc.tcl). The commit of the sources, which the
# headers name, counts as an input.
PACKAGE_SDC := $(BUILD)/handoff/sdc
PACKAGE_SDC_FILES = $(PACKAGE_SDC)/$(notdir $(FLOW_SDC)) $(PACKAGE_SDC)/$(notdir $(FLOW_SHIFT_SDC))
PACKAGE_SDC_SOURCES = $(VIEW_SOURCES)

$(PACKAGE_SDC)/inputs.hash: flow/package_sdc.tcl $(FLOW_COMMON) $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).spef \
        $(ROUTE_SDC_FILES) FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; git log -1 --format=%h -- $(PACKAGE_SDC_SOURCES); git status --porcelain \
	    --untracked-files=no -- $(PACKAGE_SDC_SOURCES); sha256sum $(filter-out FORCE,$^); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(PACKAGE_SDC)/$(notdir $(FLOW_SDC)): $(PACKAGE_SDC)/inputs.hash
	$(FLOW_ENV) PACKAGE_SDC_DIR=$(PACKAGE_SDC) PACKAGE_SOURCES='$(PACKAGE_SDC_SOURCES)' \
	    $(PNR) flow/package_sdc.tcl > $(PACKAGE_SDC)/package_sdc.log 2>&1 \
	    || { tail -30 $(PACKAGE_SDC)/package_sdc.log; exit 1; }
	cat $(PACKAGE_SDC)/reference.txt

$(PACKAGE_SDC)/$(notdir $(FLOW_SHIFT_SDC)): $(PACKAGE_SDC)/$(notdir $(FLOW_SDC))

HANDOFF_FILES = $(FINAL)/$(TOP).gds $(VIEWS)/$(TOP).lef $(FINAL)/$(TOP).v $(FINAL)/$(TOP).spef \
    $(foreach corner,ss tt ff,$(VIEWS)/$(TOP)_$(corner).lib) \
    $(PACKAGE_SDC_FILES) constraints/kvc_boundary.tcl
HANDOFF_RUN = --def $(FINAL)/$(TOP).def --layout-hash $(BUILD)/finish/inputs.hash \
    --views-hash $(VIEWS)/inputs.hash
HANDOFF_SCRIPTS = scripts/assemble_handoff.py scripts/check_handoff.py
# The scripts take the SDC files' names, each mode's period and the port budgets from the grade's
# source constraints
HANDOFF_SDC = --func-sdc $(FLOW_SDC) --shift-sdc $(FLOW_SHIFT_SDC)
# The arrival check holds the package to the grade's own die where it has one
HANDOFF_DIE = $(if $(CHECK_TARGET_DIE),--die $(CHECK_TARGET_DIE))

# The package timed alone with its own constraints, against the source constraints
PACKAGE_TIMING := $(BUILD)/handoff/timing
PACKAGE_LIBS_SS = $(LIBERTY_SS)
PACKAGE_LIBS_FF = $(subst _SS_,_FF_,$(LIBERTY_SS))
PACKAGE_TIMING_SCRIPTS = scripts/check_package_timing.py scripts/package_timing.tcl
RECORD := runs/signoff.csv
RECORD_NAME ?= $(TOP)
PACKAGE_TIMING_RUN = python3 scripts/check_package_timing.py $(HANDOFF_SDC) \
    --timer '$(PNR)' --session scripts/package_timing.tcl --libs-ss '$(PACKAGE_LIBS_SS)' \
    --libs-ff '$(PACKAGE_LIBS_FF)' --record $(RECORD) --record-name $(RECORD_NAME)

.PHONY: handoff handoff-bad handoff-signoff-spef

handoff: $(HANDOFF_FILES) $(FINAL)/$(TOP).def $(HANDOFF_SCRIPTS) $(PACKAGE_TIMING_SCRIPTS)
	python3 scripts/assemble_handoff.py --out $(HANDOFF) $(HANDOFF_RUN) $(HANDOFF_SDC) $(HANDOFF_FILES)
	python3 scripts/check_handoff.py $(HANDOFF_SDC) $(HANDOFF_DIE) $(HANDOFF)
	@$(PACKAGE_TIMING_RUN) --package $(HANDOFF) --out $(PACKAGE_TIMING) > $(PACKAGE_TIMING).log 2>&1 \
	    || { grep -vE '^(note|edge):' $(PACKAGE_TIMING).log; exit 1; }
	@grep -vE "^note:" $(PACKAGE_TIMING).log

# A measurement, not a check: the package timed as above with the parasitics that sign-off
# extracted (make signoff first; ASAP7 has one extraction rule set, so its SS and FF files must be
# equal). It shows how much of the difference to sign-off's slack is the extraction's, and how far
# the package's reference register lies from the one that the helper picks on sign-off's wires.
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics

handoff-signoff-spef: handoff
	cmp $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef
	@$(PACKAGE_TIMING_RUN) --package $(HANDOFF) --out $(PACKAGE_TIMING)_signoff_spef --measure \
	    --spef $(SIGNOFF_PARASITICS)/SS.spef > $(PACKAGE_TIMING)_signoff_spef.log 2>&1 \
	    || { grep -vE '^(note|edge):' $(PACKAGE_TIMING)_signoff_spef.log; exit 1; }
	@grep -E "^(package timing|check_package_timing):" $(PACKAGE_TIMING)_signoff_spef.log

# The arrival check must fail on a package with a pin moved, a pin on the wrong layer, a missing
# arc, and constraints with a budget from another register that name another source. The package
# timing check must fail on constraints with one budget 10 ps larger, on constraints whose
# reference pin does not exist, and on constraints that source a file outside the package.
# The expected failures write the functional SDC file's name as {func_sdc}.
HANDOFF_BAD := $(BUILD)/handoff/bad
# The failures that the damaged package must show. kvc_wide's SDC holds its boundary lines itself, so
# the damaged budget stands on another line there.
HANDOFF_BAD_EXPECTED ?= tests/cases/handoff_bad.expected
HANDOFF_DAMAGED = $(HANDOFF_BAD)/damaged/$(TOP).lef $(HANDOFF_BAD)/damaged/$(TOP)_ss.lib \
    $(HANDOFF_BAD)/damaged/$(notdir $(FLOW_SDC))

handoff-bad: $(HANDOFF_FILES) $(FINAL)/$(TOP).def $(HANDOFF_SCRIPTS) tests/cases/handoff_pins.sed \
        tests/cases/handoff_no_setup.py tests/cases/handoff_sdc.sed $(HANDOFF_BAD_EXPECTED) \
        $(PACKAGE_TIMING_SCRIPTS) $(foreach case,budget pin outside,tests/cases/package_$(case).sed \
        tests/cases/package_$(case).expected) handoff
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/damaged
	sed -f tests/cases/handoff_pins.sed $(VIEWS)/$(TOP).lef > $(HANDOFF_BAD)/damaged/$(TOP).lef
	python3 tests/cases/handoff_no_setup.py $(VIEWS)/$(TOP)_ss.lib $(HANDOFF_BAD)/damaged/$(TOP)_ss.lib
	sed -f tests/cases/handoff_sdc.sed $(PACKAGE_SDC)/$(notdir $(FLOW_SDC)) > $(HANDOFF_BAD)/damaged/$(notdir $(FLOW_SDC))
	python3 scripts/assemble_handoff.py --out $(HANDOFF_BAD)/$(TOP) $(HANDOFF_RUN) $(HANDOFF_SDC) $(HANDOFF_DAMAGED) \
	    $(filter-out $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss.lib $(PACKAGE_SDC)/$(notdir $(FLOW_SDC)),$(HANDOFF_FILES))
	@if python3 scripts/check_handoff.py $(HANDOFF_SDC) $(HANDOFF_DIE) $(HANDOFF_BAD)/$(TOP) > $(HANDOFF_BAD)/check.log 2>&1; then \
	    cat $(HANDOFF_BAD)/check.log; echo "handoff-bad: the damaged package passed"; exit 1; \
	fi
	@grep -E '^(FAIL|check_handoff:)' $(HANDOFF_BAD)/check.log
	@missing=$$(grep -vxF -f <(grep '^FAIL' $(HANDOFF_BAD)/check.log) \
	    <(sed 's/{func_sdc}/$(notdir $(FLOW_SDC))/g' $(HANDOFF_BAD_EXPECTED)) || true); \
	if [ -n "$$missing" ]; then \
	    echo "$$missing" | sed 's/^/handoff-bad: expected, not seen: /'; exit 1; \
	fi
	@echo "handoff-bad: failed as it must"
	@for case in budget pin outside; do \
	    rm -rf $(HANDOFF_BAD)/$$case; mkdir -p $(HANDOFF_BAD)/$$case; \
	    for file in $(TOP).v $(TOP).spef kvc_boundary.tcl $(notdir $(FLOW_SDC)) $(notdir $(FLOW_SHIFT_SDC)); do \
	        cp $(HANDOFF)/$$file $(HANDOFF_BAD)/$$case/; done; \
	    sed -i -f tests/cases/package_$$case.sed $(HANDOFF_BAD)/$$case/$(notdir $(FLOW_SDC)); \
	    if cmp -s $(HANDOFF)/$(notdir $(FLOW_SDC)) $(HANDOFF_BAD)/$$case/$(notdir $(FLOW_SDC)); then \
	        echo "handoff-bad: tests/cases/package_$$case.sed changed nothing"; exit 1; fi; \
	    if $(PACKAGE_TIMING_RUN) --package $(HANDOFF_BAD)/$$case --out $(HANDOFF_BAD)/$$case/timing \
	        --source-reports $(PACKAGE_TIMING) > $(HANDOFF_BAD)/$$case/timing.log 2>&1; then \
	        cat $(HANDOFF_BAD)/$$case/timing.log; echo "handoff-bad: the $$case case passed"; exit 1; fi; \
	    grep -m 3 '^FAIL' $(HANDOFF_BAD)/$$case/timing.log; \
	    pattern=$$(cat tests/cases/package_$$case.expected); \
	    if ! grep -qE "$$pattern" $(HANDOFF_BAD)/$$case/timing.log; then \
	        echo "handoff-bad: the $$case case failed, but not with: $$pattern"; exit 1; fi; \
	    echo "handoff-bad: the $$case case failed as it must"; \
	done
