# Release 1.6: revision A1 of kvc_compact, an inclusive ring-low threshold made in the metal layers
# alone on the routed layout of release 1.5 (revision A0). The compact's sources stay as they are; A1's
# RTL and bench are the compact's (the readback copy, eco/readback.mk) with the patches below applied,
# in a copy under $(A1).

A1 := $(BUILD)/kvc_compact_a1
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
