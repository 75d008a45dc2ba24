# Whole sign-off of kvc and the project's own checks

CHECKS := $(BUILD)/checks
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIM_CHECK ?= $(error SIM_CHECK, the simulator's command line, comes from tools/tools.mk)
OPENROAD ?= openroad -exit -no_splash -threads 4
MACRO_MODELS := models/fakeram_256x128.v models/fakeram7_256x32.v

# The checks read what the flow left and fail on a missing file, so they never start a
# layout stage of their own. make signoff builds everything first.
CHECK_NETLIST ?= $(FINAL)/$(TOP).v
CHAIN_REPORT ?= $(BUILD)/cts/chains.txt
CHECK_DEF ?= $(FINAL)/$(TOP).def
CHECK_SPEF ?= $(FINAL)/$(TOP).spef
START_DEF ?= $(BUILD)/scan_swap/$(TOP).def
WORKLOAD_RUN := bench/run.test=workload,seed=1.log
WORKLOAD_LOG ?= $(SIGNOFF_OUT)/$(WORKLOAD_RUN)

.PHONY: signoff checks checks-bad check-scan check-scan-bad check-reset check-reset-rtl check-reset-netlist \
    check-reset-bad check-figures check-figures-bad

# Cell models
# The kit has models of the RVT cells only. The LVT and SLVT copies take new names and
# leave out the primitives, which may be defined once.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v

$(CELL_MODELS): signoff/checks.mk
	@mkdir -p $(@D)
	cat $(CELL_MODEL_DIR)/asap7sc7p5t_*.v $(CELL_MODEL_DIR)/empty.v > $@.new
	for flavour in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\>/_ASAP7_75t_$$flavour/g" \
	        $(CELL_MODEL_DIR)/asap7sc7p5t_*.v $(CELL_MODEL_DIR)/empty.v >> $@.new; \
	done
	mv $@.new $@

# Scan shift through every chain
check-scan: $(CELL_MODELS)
	SIM_CHECK='$(SIM_CHECK)' python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHAIN_REPORT) \
	    --work $(CHECKS)/scan $(CELL_MODELS) $(MACRO_MODELS) scripts/scan_shift_tb.sv

check-scan-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_bad
	sed -f tests/cases/scan_chain_cut.sed $(CHECK_NETLIST) > $(CHECKS)/scan_bad/$(TOP).v
	@! cmp -s $(CHECK_NETLIST) $(CHECKS)/scan_bad/$(TOP).v || { echo "check-scan-bad: the cut found no scan input"; exit 1; }
	@if SIM_CHECK='$(SIM_CHECK)' python3 scripts/scan_shift.py --netlist $(CHECKS)/scan_bad/$(TOP).v \
	    --chains $(CHAIN_REPORT) --work $(CHECKS)/scan_bad $(CELL_MODELS) $(MACRO_MODELS) scripts/scan_shift_tb.sv \
	    > $(CHECKS)/scan_bad/check.log 2>&1; then \
	    cat $(CHECKS)/scan_bad/check.log; echo "check-scan-bad: the cut chain passed"; exit 1; \
	fi
	grep -E 'SCAN MISMATCH|FAIL' $(CHECKS)/scan_bad/check.log
	@grep -q 'chains do not shift' $(CHECKS)/scan_bad/check.log
	@echo "check-scan-bad: failed as it must"

# No unknown control output after reset, on the RTL and on the routed netlist
RTL_MODELS := $(MACRO_MODELS) models/ICGx1_ASAP7_75t_R.v

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	SIM_CHECK='$(SIM_CHECK)' python3 scripts/reset_x.py --name rtl --work $(CHECKS)/reset_rtl \
	    $(RTL_MODELS) $(RTL_FILES) scripts/reset_x_tb.sv

check-reset-netlist: $(CELL_MODELS)
	SIM_CHECK='$(SIM_CHECK)' python3 scripts/reset_x.py --name netlist --work $(CHECKS)/reset_netlist \
	    $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) scripts/reset_x_tb.sv

check-reset-bad:
	rm -rf $(CHECKS)/reset_bad
	mkdir -p $(CHECKS)/reset_bad
	cp -r rtl $(CHECKS)/reset_bad/
	patch --quiet --forward -d $(CHECKS)/reset_bad -p1 < tests/cases/reset_x_out_valid.patch
	@if SIM_CHECK='$(SIM_CHECK)' python3 scripts/reset_x.py --name rtl-bad --work $(CHECKS)/reset_bad/sim \
	    $(RTL_MODELS) $(addprefix $(CHECKS)/reset_bad/,$(RTL_FILES)) scripts/reset_x_tb.sv \
	    > $(CHECKS)/reset_bad/check.log 2>&1; then \
	    cat $(CHECKS)/reset_bad/check.log; echo "check-reset-bad: the RTL without the reset passed"; exit 1; \
	fi
	grep -E 'RESET UNKNOWN|FAIL' $(CHECKS)/reset_bad/check.log
	@grep -q 'unknown in' $(CHECKS)/reset_bad/check.log
	@echo "check-reset-bad: failed as it must"

# Figures of the routed design
FIGURES_ENV = FLOW_HOME=$(FLOW_HOME) FIGURES_START_DEF=$(START_DEF) FIGURES_DEF=$(CHECK_DEF) \
    FIGURES_SPEF=$(CHECK_SPEF) FIGURES_SDC=$(FLOW_SDC) FIGURES_TARGET_UTILIZATION=$(CHECK_TARGET_UTILIZATION) \
    FIGURES_MAX_HOLD_CELLS=$(CHECK_MAX_HOLD_CELLS)

# Throughput and latency come from the workload run of the whole sign-off, or else from a
# testbench run of the sign-off command alone.
check-figures:
	@mkdir -p $(CHECKS)/figures
	@log=$(WORKLOAD_LOG); \
	if [ ! -f "$$log" ]; then \
	    echo "check-figures: no $$log, so the testbench runs first"; \
	    $(SIGNOFF) $(SIGNOFF_CONFIG) --only bench --out $(CHECKS)/testbench > $(CHECKS)/figures/bench.log 2>&1 \
	        || { tail -5 $(CHECKS)/figures/bench.log; exit 1; }; \
	    log=$(CHECKS)/testbench/$(WORKLOAD_RUN); \
	fi; \
	echo "check-figures: workload figures from $$log"; \
	$(FIGURES_ENV) FIGURES_WORK=$(CHECKS)/figures FIGURES_BENCH_LOG=$$log \
	    timeout 1800 $(OPENROAD) scripts/routed_figures.tcl > $(CHECKS)/figures/figures.log 2>&1 \
	    || { grep -E '^routed_figures|Error' $(CHECKS)/figures/figures.log; \
	         sed -n '/^figure /,$$p' $(CHECKS)/figures/figures.log; exit 1; }
	sed -n '/^figure /,$$p' $(CHECKS)/figures/figures.log

# A slow workload run, and a layout whose port and repair buffers are named as hold-repair cells
check-figures-bad:
	@mkdir -p $(CHECKS)/figures_bad
	sed -f tests/cases/hold_cells_renamed.sed $(CHECK_DEF) > $(CHECKS)/figures_bad/$(TOP).def
	@if $(FIGURES_ENV) FIGURES_DEF=$(CHECKS)/figures_bad/$(TOP).def FIGURES_WORK=$(CHECKS)/figures_bad \
	    FIGURES_BENCH_LOG=tests/cases/figures_slow_workload.log \
	    timeout 1800 $(OPENROAD) scripts/routed_figures.tcl > $(CHECKS)/figures_bad/figures.log 2>&1; then \
	    sed -n '/^figure /,$$p' $(CHECKS)/figures_bad/figures.log; echo "check-figures-bad: the slow run passed"; exit 1; \
	fi
	grep -E 'FAIL' $(CHECKS)/figures_bad/figures.log
	@grep -q '^routed_figures: .* [1-9][0-9]* failed' $(CHECKS)/figures_bad/figures.log
	@grep -q '^hold-repair cells  .*FAIL$$' $(CHECKS)/figures_bad/figures.log \
	    || { echo "check-figures-bad: the renamed cells were not counted over the limit"; exit 1; }
	@grep -q '^latency, sustained  .*FAIL$$' $(CHECKS)/figures_bad/figures.log \
	    || { echo "check-figures-bad: the slow workload was not caught"; exit 1; }
	@echo "check-figures-bad: failed as it must"

# Every target in the list runs, and any failure fails the whole after the last one
run_all = passed=0; failed=0; \
    for target in $(2); do \
        if $(MAKE) --no-print-directory $$target; then \
            passed=$$((passed + 1)); \
        else \
            echo "FAILED: $$target"; failed=$$((failed + 1)); \
        fi; \
    done; \
    echo "$(1): $$passed passed, $$failed failed"; \
    [ $$failed -eq 0 ]

SIGNOFF_CHECKS := check-scan check-reset-rtl check-reset-netlist check-figures
BAD_CASES := check-scan-bad check-reset-bad check-figures-bad

checks:
	@$(call run_all,checks,$(SIGNOFF_CHECKS))

checks-bad:
	@$(call run_all,checks-bad,$(BAD_CASES))

# Whole sign-off from the sources, of kvc, then of the ECO'd kvc of release 1.2 (eco/readback.mk),
# then of the fast grade kvc_fast (flow/kvc_fast.mk) and the compact derivative kvc_compact
# (flow/kvc_compact.mk), which run this target in their own builds, then of kvc_compact's revision A1
# (eco/ring_low.mk) and of the wide-codebook derivative kvc_wide (wide/kvc_wide.mk), and the comparison
# of their pins with kvc's.
# The sign-off command takes 20 to 40 minutes a design and up to 36 GB.
# Its verdict is kept in a file, so that the checks and the other designs run after a failed one too.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
signoff: synth route gds views
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/signoff.failed
	$(SIGNOFF) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(CHECKS)/signoff.log || touch $(CHECKS)/signoff.failed
	@$(MAKE) --no-print-directory checks || touch $(CHECKS)/signoff.failed
	@echo "signoff $(or $(GRADE),$(TOP)): $$(tail -n 1 $(CHECKS)/signoff.log)"
ifeq ($(GRADE),)
	@$(MAKE) --no-print-directory signoff-eco || touch $(CHECKS)/signoff.failed
	@$(MAKE) --no-print-directory fast-signoff || touch $(CHECKS)/signoff.failed
	@$(MAKE) --no-print-directory compact-signoff || touch $(CHECKS)/signoff.failed
	@$(MAKE) --no-print-directory a1-signoff || touch $(CHECKS)/signoff.failed
	@$(MAKE) --no-print-directory wide-signoff || touch $(CHECKS)/signoff.failed
	@$(MAKE) --no-print-directory compare-pins || touch $(CHECKS)/signoff.failed
	@$(MAKE) --no-print-directory pin-order || touch $(CHECKS)/signoff.failed
endif
	@[ ! -f $(CHECKS)/signoff.failed ]
