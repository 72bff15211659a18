# Level settings: a make of one level holds none of the other level's
# settings that arrive through the environment. fault-level-settings runs the
# same check on a copy of the Makefile without the lines that drop them, and
# passes only if the check fails there.
ROOT := $(abspath .)
FAULT_DIR = $(ROOT)/build/tests/level_settings

.PHONY: all check fault-level-settings

all: check fault-level-settings

check:
	sh tests/level_settings/check.sh Makefile

fault-level-settings:
	@mkdir -p $(FAULT_DIR)
	grep -v -e '^\$$(foreach name,$$(LEVEL_SETTINGS)' -e 'eval unexport' Makefile > $(FAULT_DIR)/Makefile
	@if cmp -s Makefile $(FAULT_DIR)/Makefile; then echo "FAILED: the fault changed nothing"; exit 1; fi
	@if sh tests/level_settings/check.sh $(FAULT_DIR)/Makefile; then \
		echo "FAILED: the check passed on the Makefile without the drop"; exit 1; \
	else echo "PASSED: the check failed on the Makefile without the drop, as it should"; fi
