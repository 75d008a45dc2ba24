# Equivalence commands of the readback ECO (eco/readback.mk)

# Registers whose next state differs between two netlists
CHANGED_REGISTERS_SCRIPT := tools/eqcheck/changed_registers.sh
CHANGED_REGISTERS = LIBERTY_FILES="$(LIBERTY_SS)" $(CHANGED_REGISTERS_SCRIPT)
