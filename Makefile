PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT

LEVEL_NAMES = dir_bank dir_overflow dir_slice
SIGNOFF_OUT = build/signoff_runs

.PHONY: all ci ci-flow function early signoff final-checks model runs-pictures slice-route-picture clean-signoff

all: ci

include flow/flow.mk
include flow/slice.mk
include flow/checks.mk
include flow/checks_cells.mk
include flow/checks_flat.mk
include flow/checks_cdc.mk
include flow/handoff.mk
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
# report and the assembled layout. The sign-off command runs at every level, a partition's as soon as its ECO stage
# has ended and the slice's after both (its levels check reads their runs under build/signoff), and the project's
# own checks and the hand-off views (flow/handoff.mk) follow on the final databases. The steps are prerequisites of each other, so that under make -j the
# partitions route while the slice does: `make -j4 signoff`. Each level keeps its own thread count, which its stage
# keys hold, so that a rebuild repeats: 8 for the bank, 6 for the overflow partition and 8 for the slice. Every
# sign-off run and own check runs even when an earlier one fails, and the target fails at the end if any did.
OWN_CHECKS = final-checks scan-sim reset-sim cdc-sim flat-timing flat-clocks
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed

bank-% slice-part-bank: NUM_CORES = 8
overflow-% slice-part-overflow: NUM_CORES = 6
slice-%: NUM_CORES = 8

SIGNOFF_STEPS = bank-place overflow-place slice-place bank-cts overflow-cts slice-route bank-eco overflow-eco \
    slice-eco run-dir_bank run-dir_overflow run-dir_slice own-checks handoff

signoff-start:
	rm -rf $(SIGNOFF_FAILED)
	mkdir -p $(SIGNOFF_FAILED)

signoff-bank-place signoff-overflow-place: signoff-%-place: signoff-start
	$(MAKE) $*-place
signoff-slice-place: signoff-bank-place signoff-overflow-place
	$(MAKE) slice-place-staged
signoff-bank-cts signoff-overflow-cts: signoff-%-cts: signoff-%-place
	$(MAKE) $*-cts
signoff-slice-route: signoff-slice-place signoff-bank-cts signoff-overflow-cts
	$(MAKE) slice-route-staged
signoff-bank-eco signoff-overflow-eco: signoff-%-eco: signoff-%-cts
	$(MAKE) $*-finish
	$(MAKE) $*-eco
# The views of the routed partitions replace those of their trees only once the slice is routed.
signoff-slice-eco: signoff-slice-route signoff-bank-eco signoff-overflow-eco
	$(MAKE) slice-parts
	$(MAKE) slice-eco
	$(MAKE) slice-eco ECO_INPUT=6_1_fill
	$(MAKE) slice-eco-fix

# LAST ECO ROUND OF THE SLICE
# The repair rounds route every signal net again, which moves short paths at FF by up to 16 ps (run r22), so a
# few hold misses and pin capacitance misses are left after them. slice_eco_fix.tcl mends them cell by cell on the
# extracted wires of the second round's result and routes again only the nets of the cells that it adds and of
# those beside them. It is the slice's third ECO round (stage key eco_3).
SLICE_FIX_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/dir_slice/config.mk WORK_HOME=$(BUILD_DIR)/dir_slice
slice-eco-fix:
	cd $(FLOW_ROOT) && $(STAGE_STAMPS) --level slice run --by-name eco_3 -- $(MAKE) -f $(FLOW_ROOT)/Makefile slice-eco-fix-steps
slice-eco-fix-steps:
	cd $(FLOW_ROOT) && $(SLICE_FIX_ORFS) ECO_INPUT=6_1_fill RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=6_1_eco_extract run
	cd $(FLOW_ROOT) && $(SLICE_FIX_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/dir_slice/slice_eco_fix.tcl \
	    RUN_LOG_NAME_STEM=6_1_eco_fix run
	cd $(FLOW_ROOT) && $(SLICE_FIX_ORFS) do-6_final.sdc do-6_report do-gds
.PHONY: slice-eco-fix slice-eco-fix-steps

signoff-run-dir_bank: signoff-bank-eco
signoff-run-dir_overflow: signoff-overflow-eco
signoff-run-dir_slice: signoff-slice-eco signoff-run-dir_bank signoff-run-dir_overflow
# A phony target gets no pattern rule, so the runs are a static pattern rule.
SIGNOFF_JOBS_dir_bank = 4
SIGNOFF_JOBS_dir_overflow = 3
SIGNOFF_JOBS_dir_slice = 10
signoff-run-dir_bank signoff-run-dir_overflow signoff-run-dir_slice: signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) || touch $(SIGNOFF_FAILED)/$*

signoff-own-checks: signoff-slice-eco
	@for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || touch $(SIGNOFF_FAILED)/$$check; \
	done

signoff-handoff: signoff-slice-eco
	$(MAKE) handoff || touch $(SIGNOFF_FAILED)/handoff

signoff: signoff-run-dir_slice signoff-own-checks signoff-handoff
	@failed="$$(ls $(SIGNOFF_FAILED))"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:" $$failed; exit 1; fi; \
	echo "make signoff: every sign-off run and own check passed"

.PHONY: signoff-start $(addprefix signoff-,$(SIGNOFF_STEPS))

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

# The routed slice, drawn from its assembled GDS by the KLayout module, which needs no display (PYTHON_EXE names a
# Python that carries the module).
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
slice-route-picture:
	$(KLAYOUT_PYTHON) scripts/layout_picture_gds.py \
	    $(BUILD_DIR)/dir_slice/results/asap7/dir_slice/base/6_final.gds runs/dir_slice_route.png 800

clean-signoff:
	rm -rf $(SIGNOFF_OUT)
