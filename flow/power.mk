# Power and energy per token-head at global route, at TT with the sustained workload's activity,
# split into the macros and the standard cells (scripts/route_power.py). Layouts are compared by it
# before detailed routing starts.

ROUTE_POWER := $(BUILD)/route_power
ROUTE_POWER_PERIOD ?= 0.941
ROUTE_POWER_BENCH ?= rtl/kvc_pkg.sv tb/kvc_model.sv tb/kvc_bench.sv tb/kvc_tb.sv

.PHONY: route-power
route-power: $(CELL_MODELS) $(BUILD)/global_route/$(TOP).odb scripts/route_power.py scripts/route_power.tcl
	$(FLOW_ENV) POWER_TIMER='$(PNR)' SIM_POWER='$(SIM_POWER)' python3 scripts/route_power.py \
	    --work $(ROUTE_POWER) --session scripts/route_power.tcl --period-ns $(ROUTE_POWER_PERIOD) \
	    --bench $(ROUTE_POWER_BENCH) -- $(CELL_MODELS) $(MACRO_MODELS)
