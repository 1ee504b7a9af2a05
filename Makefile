PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT

LEVEL_NAMES = dir_bank dir_overflow dir_slice
SIGNOFF_OUT = build/signoff_runs

.PHONY: all ci ci-flow function early signoff final-checks model runs-pictures clean-signoff

all: ci

include flow/flow.mk
include flow/slice.mk
include flow/checks.mk
include flow/checks_cells.mk
include flow/checks_flat.mk
include flow/checks_cdc.mk
-include model/model.mk

# FUNCTION
# The partitions are tested where they stand, by the slice's testbench. A check listed in signoff/pending leaves
# the verdict open (exit 0); any other failure stops the target.
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

function:
	@for level in $(LEVEL_NAMES); do \
	    signoff run signoff/$$level.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$$level.function || exit 1; \
	done

# EARLY CHECKS
# Constraints and taps of the placed partitions, and constraints of the slice on its synthesized netlist.
early:
	signoff run signoff/dir_bank.toml --early build/dir_bank/results/asap7/dir_bank/base/3_place.odb \
	    --out $(SIGNOFF_OUT)/dir_bank.early
	signoff run signoff/dir_overflow.toml --early build/dir_overflow/results/asap7/dir_overflow/base/3_place.odb \
	    --out $(SIGNOFF_OUT)/dir_overflow.early
	signoff run signoff/dir_slice.toml --early build/dir_slice/results/asap7/dir_slice/base/1_2_yosys.v \
	    --out $(SIGNOFF_OUT)/dir_slice.early

# CONTINUOUS INTEGRATION
# Function checks in parallel with the flow: both partitions through placement (each stage fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the
# floorplan and scan check, the partition views, the slice's synthesis, and the early checks of every level. The
# error counters' crossing simulation runs beside them.
ci-flow:
	$(MAKE) -j1 bank-place overflow-place
	$(MAKE) -j1 bank-check overflow-check
	$(MAKE) -j1 slice-parts slice-synth PARTITION_STAGE=3_place
	$(MAKE) -j1 early

ci:
	$(MAKE) -j2 function ci-flow cdc-sim

# SIGN-OFF
# Every level from a clean checkout to GDS. The slice is built in step with the partitions (slice.mk, staged
# build): placed on their placed views, routed on the views of their trees, and repaired by two rounds of its
# ECO stage on the views of the routed partitions after their own ECO stage; each ECO round ends with the final
# report and the assembled layout. The sign-off command runs at every level, and the project's
# own checks follow on the final databases. Every check runs even when an earlier one fails, and the target fails
# at the end if any did.
OWN_CHECKS = final-checks scan-sim reset-sim cdc-sim flat-timing flat-clocks

signoff:
	$(MAKE) bank-place overflow-place
	$(MAKE) slice-place-staged
	$(MAKE) bank-cts overflow-cts
	$(MAKE) slice-route-staged
	$(MAKE) bank-finish overflow-finish
	$(MAKE) bank-eco overflow-eco
	$(MAKE) slice-parts
	$(MAKE) slice-eco
	$(MAKE) slice-eco ECO_INPUT=6_1_fill
	@status=0; \
	for level in $(LEVEL_NAMES); do \
	    signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# The floorplan, scan and cell checks of every level on its routed database.
final-checks:
	@status=0; \
	for level in bank overflow slice; do \
	    odb=$(BUILD_DIR)/dir_$$level/results/asap7/dir_$$level/base/6_final.odb; \
	    $(MAKE) $$level-check CHECK_ODB=$$odb || status=1; \
	    $(MAKE) $$level-cells CHECK_ODB=$$odb || status=1; \
	done; \
	exit $$status

# PICTURES
# The layout pictures in runs/ are made from the flow's pictures by scripts/runs_pictures.sh.
runs-pictures:
	bash scripts/runs_pictures.sh

clean-signoff:
	rm -rf $(SIGNOFF_OUT)
