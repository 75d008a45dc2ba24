# Release 1.4: kvc_compact, the base grade's clock and release 1.2's function in an outline of at
# most 18,000 um2. Its sources are the readback ECO's patched copy of kvc's (eco/readback.mk), and
# its constraints, settings and sign-off configuration are its own, in a make of its own under
# $(COMPACT): make compact-synth, compact-place, compact-route and so on.

COMPACT := $(BUILD)/kvc_compact
# The die of 109.512 by 164.268 um that flow/kvc_compact.tcl fixes
COMPACT_DIE := 109.512 164.268

COMPACT_VARIABLES = BUILD=$(COMPACT) SYNTH_DIR=$(COMPACT)/synth RTL_FILES='$(ECO_RTL_FILES)' ECO_SRC=$(ECO_SRC) \
    SYNTH_SDC=constraints/kvc_compact_func.sdc FLOW_SDC=constraints/kvc_compact_func.sdc \
    FLOW_SHIFT_SDC=constraints/kvc_compact_shift.sdc FLOW_GRADE_SETTINGS=flow/kvc_compact.tcl \
    SIGNOFF_CONFIG=signoff/kvc_compact.toml COMMITTED_VIEWS=views/kvc_compact CHECK_TARGET_DIE="$(COMPACT_DIE)" \
    CHECK_TARGET_UTILIZATION=0.652 CHECK_MAX_HOLD_CELLS=250 RECORD_NAME=kvc_compact README_PICTURE=doc/kvc_compact_layout.png \
    ROUTE_POWER_BENCH='$(addprefix $(ECO_SRC)/,rtl/kvc_pkg.sv tb/kvc_model.sv tb/kvc_bench.sv tb/kvc_tb.sv)' \
    FLOORPLAN_DAMAGE=tests/cases/compact_floorplan_moved.sed \
    FLOORPLAN_DAMAGE_EXPECTED=tests/cases/compact_floorplan_moved.expected GRADE=kvc_compact

# The patched sources are made first, at the top. A make started inside the grade's build, as
# sign-off's fault runs do, inherits its variables, so there compact-TARGET is TARGET.
ifeq ($(GRADE),)
compact-%: FORCE
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory $(COMPACT_VARIABLES) $*
else
compact-%: FORCE
	$(MAKE) --no-print-directory $*
endif
