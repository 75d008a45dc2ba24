# Synthesis, layout, simulation and equivalence commands. The Makefile and the flow's own make
# files reach the tools only through the variables and targets here.

THREADS := 4

# Libraries at SS, macros last because the first library sets the units
FLOW_HOME ?= /opt/orfs/flow
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SS := $(foreach vt,RVT LVT SLVT,\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)) \
    $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib

# Layout and simulation, for the flow and the testbench
PNR := laypnr --no-guess --allow STA-9719,STA-1140,STA-1556,STA-1122,STA-9764,STA-3373,DRT-9890 -no_init -no_splash -exit -threads $(THREADS)
PNR_LOG := -log
SIM := poppy sim --threads $(THREADS)
SIM_VERILATE := poppy verilate

# Lint
LINT_DIR := $(BUILD)/lint
LINT_INPUTS = $(RTL_FILES) models/fakeram_256x128.v models/fakeram7_256x32.v tools/tools.mk

$(LINT_DIR)/inputs.hash: FORCE
	$(call hash,$(LINT_INPUTS))

$(LINT_DIR)/passed: $(LINT_DIR)/inputs.hash
	printf 'module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);\nendmodule\n' > $(@D)/cells.v
	gatesyn lint --top $(TOP) --rules chip --empty-blackboxes --ours $(@D)/cells.v \
	    --ours models/fakeram_256x128.v --ours models/fakeram7_256x32.v $(RTL_FILES) > $(@D)/lint.log 2>&1 \
	    || { cat $(@D)/lint.log; exit 1; }
	touch $@

# Synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC := constraints/kvc_func.sdc
SYNTH_EFFORT ?= medium
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) $(wildcard constraints/*.tcl) tools/synth.tcl tools/tools.mk

$(SYNTH_DIR)/inputs.hash: FORCE
	@mkdir -p $(@D)
	{ sha256sum $(SYNTH_INPUTS); echo 'effort $(SYNTH_EFFORT)'; } > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.hash
	rm -rf $(SYNTH_DIR)/stages
	LIBERTY_FILES="$(LIBERTY_SS)" SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

# Equivalence of NETLIST with the RTL, guided by the synthesis stages. Results go by the
# netlist's folder (build/equiv/synth, build/equiv/detail_place).
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR = $(BUILD)/equiv/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))

$(EQUIV_DIR)/inputs.hash: $(NETLIST) $(SYNTH_DIR)/$(TOP).v FORCE
	$(call hash,$(NETLIST) $(SYNTH_DIR)/$(TOP).v $(RTL_FILES) tools/eqcheck/run.sh tools/eqcheck/drop_port.py)

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.hash
	rm -f $@
	LIBERTY_FILES="$(LIBERTY_SS)" RTL_FILES="$(RTL_FILES)" \
	    tools/eqcheck/run.sh $(TOP) $(NETLIST) $(SYNTH_DIR) $(EQUIV_DIR)/work > $(EQUIV_DIR)/equiv.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	grep 'Verdict' $(EQUIV_DIR)/equiv.log
	touch $@

# Simulations of the project's own sign-off checks (signoff/checks.mk): four states, cell models
# without their timing. Each check fills in {list}, a file of sources and plusargs, and {top}.
SIM_CHECK := $(SIM) -nospecify -f {list} --top {top}
# The same with the activity of every net written as SAIF to {saif}, for power
SIM_POWER := $(SIM_CHECK) --activity {saif}
