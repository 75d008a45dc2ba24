# Release 1.3: kvc_fast, the 1.25 GHz speed grade in kvc's outline. Its targets are those of kvc
# with the fast grade's constraints, settings and sign-off configuration, in a make of its own
# under $(FAST): make fast-synth, fast-place, fast-route and so on.

FAST := $(BUILD)/kvc_fast
# kvc's outline, which the fast grade must keep
FAST_DIE := 129.708 194.562

FAST_VARIABLES = BUILD=$(FAST) SYNTH_DIR=$(FAST)/synth SYNTH_SDC=constraints/kvc_fast_func.sdc \
    SYNTH_EFFORT=max FLOW_SDC=constraints/kvc_fast_func.sdc FLOW_SHIFT_SDC=constraints/kvc_fast_shift.sdc \
    FLOW_GRADE_SETTINGS=flow/kvc_fast.tcl SIGNOFF_CONFIG=signoff/kvc_fast.toml \
    COMMITTED_VIEWS=views/kvc_fast CHECK_TARGET_DIE="$(FAST_DIE)" RECORD_NAME=kvc_fast \
    WORKLOAD_RUN='bench/run.test=workload,seed=1,period_ns=0.800.log' README_PICTURE=doc/kvc_fast_layout.png \
    GRADE=kvc_fast

# A make started inside the grade's build, as sign-off's fault runs do, inherits its variables,
# so there fast-TARGET is TARGET.
ifeq ($(GRADE),)
fast-%: FORCE
	$(MAKE) --no-print-directory $(FAST_VARIABLES) $*
else
fast-%: FORCE
	$(MAKE) --no-print-directory $*
endif
