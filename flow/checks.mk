CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR ?= $(CHECKS_ROOT)/build
CHECKS_DIR = $(BUILD_DIR)/checks

# OWN CHECKS
# Both simulations read the databases of one stage at every level, the routed one unless told otherwise
# (CHECK_STAGE=3_place before the flow has finished).
CHECK_STAGE ?= 6_final

scan-sim:
	python3 $(CHECKS_ROOT)/scripts/scan_shift_sim.py --build-dir $(BUILD_DIR) --stage $(CHECK_STAGE) \
	    --out $(CHECKS_DIR)/scan_sim

reset-sim:
	python3 $(CHECKS_ROOT)/scripts/reset_sim.py --build-dir $(BUILD_DIR) --stage $(CHECK_STAGE) \
	    --out $(CHECKS_DIR)/reset_sim

.PHONY: scan-sim reset-sim
