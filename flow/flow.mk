FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(FLOW_ROOT)/build
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS after the design's own settings, so the list goes on the command line.
# DFFHQx4 is added because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS runs its steps one at a time, also under make signoff's -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(DONT_USE)'

LEVELS = bank overflow slice
# The slice routes with its own global route step (slice.mk).
OWN_STAGES_slice = route
STAGES = synth floorplan place cts route finish

# STAGE KEYS
# ORFS rebuilds on file dates, and every checkout is newer than the build folder. Each stage therefore records a
# key of the content that it read (stage_stamps.py): the key of the stage before and the flow files that the stage
# reads first, for synthesis also the RTL, the settings and the ORFS installation, and for the slice the partition
# views. Before ORFS runs, stages whose key still holds get new dates, and the first stage whose key differs loses
# its results along with every later stage.
STAGE_STAMPS = python3 $(FLOW_ROOT)/scripts/stage_stamps.py --build-dir $(BUILD_DIR) --flow-home $(FLOW_HOME) \
    --setting NUM_CORES=$(NUM_CORES) --setting 'DONT_USE_CELLS=$(DONT_USE)'
# A later ECO round starts from the result of the round before (ECO_INPUT=6_1_fill); ECO_ROUND_NUMBER=3 names the
# third.
ECO_ROUND = $(if $(filter 6_1_fill,$(ECO_INPUT)),eco_$(or $(ECO_ROUND_NUMBER),2),eco)

define LEVEL_RULES
$(1)-%: DESIGN_CONFIG = $(FLOW_ROOT)/flow/dir_$(1)/config.mk
$(1)-%: WORK_HOME = $(BUILD_DIR)/dir_$(1)

$(addprefix $(1)-,$(filter-out $(OWN_STAGES_$(1)),$(STAGES))):
	cd $(FLOW_ROOT) && $$(STAGE_STAMPS) --level $(1) run $$(patsubst $(1)-%,%,$$@) -- \
	    $$(ORFS) DESIGN_CONFIG=$$(DESIGN_CONFIG) WORK_HOME=$$(WORK_HOME) $$(patsubst $(1)-%,%,$$@)

# The results in place taken as current up to the stages named (STAMP_STAGES), for a build made by hand
$(1)-stamp:
	cd $(FLOW_ROOT) && $$(STAGE_STAMPS) --level $(1) stamp $$(or $$(STAMP_STAGES),$$(error STAMP_STAGES is not set))

$(1)-stages:
	cd $(FLOW_ROOT) && $$(STAGE_STAMPS) --level $(1) show

$(1)-check:
	cd $(FLOW_ROOT) && $$(ORFS) DESIGN_CONFIG=$$(DESIGN_CONFIG) WORK_HOME=$$(WORK_HOME) \
	    RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

$(1)-ir:
	cd $(FLOW_ROOT) && $$(ORFS) DESIGN_CONFIG=$$(DESIGN_CONFIG) WORK_HOME=$$(WORK_HOME) \
	    RUN_SCRIPT=$(FLOW_ROOT)/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate run

# The ECO's estimates against the extraction of a routed database (6_final.spef of the last ECO round unless
# ESTIMATE_CHECK_SPEF is given), for ECO_WIRE_CAP_SCALE.
$(1)-eco-estimate:
	cd $(FLOW_ROOT) && $$(ORFS) DESIGN_CONFIG=$$(DESIGN_CONFIG) WORK_HOME=$$(WORK_HOME) \
	    ESTIMATE_CHECK_SPEF=$$(or $$(ESTIMATE_CHECK_SPEF),$$(WORK_HOME)/results/asap7/dir_$(1)/base/6_final.spef) \
	    RUN_SCRIPT=$(FLOW_ROOT)/scripts/eco_estimate_check.tcl RUN_LOG_NAME_STEM=eco_estimate run
	python3 $(FLOW_ROOT)/scripts/eco_estimate_check.py $$(WORK_HOME)/reports/asap7/dir_$(1)/base/estimate_check

# The ECO stands in for the fill stage of a routed level: extraction in a session of its own (eco_extract.tcl),
# repair and a new route (eco.tcl), then slew repair by threshold voltage on the routed wires (eco_vt.tcl). The
# final report and the GDS are made again. A round whose key holds is not run again.
$(1)-eco:
	cd $(FLOW_ROOT) && $$(STAGE_STAMPS) --level $(1) run --by-name $$(ECO_ROUND) -- \
	    $$(MAKE) -f $(FLOW_ROOT)/Makefile $(1)-eco-steps

$(1)-eco-steps:
	cd $(FLOW_ROOT) && $$(ORFS) DESIGN_CONFIG=$$(DESIGN_CONFIG) WORK_HOME=$$(WORK_HOME) \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_1_eco_extract run
	cd $(FLOW_ROOT) && $$(ORFS) DESIGN_CONFIG=$$(DESIGN_CONFIG) WORK_HOME=$$(WORK_HOME) \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_1_eco run
	$$(MAKE) -f $(FLOW_ROOT)/Makefile $(1)-eco-vt-steps

# Alone, the slew repair leaves results that no ECO key describes.
$(1)-eco-vt:
	cd $(FLOW_ROOT) && $$(STAGE_STAMPS) --level $(1) forget eco eco_2 eco_3
	$$(MAKE) -f $(FLOW_ROOT)/Makefile $(1)-eco-vt-steps

$(1)-eco-vt-steps:
	cd $(FLOW_ROOT) && ECO_VT_PASS=1 $$(ORFS) DESIGN_CONFIG=$$(DESIGN_CONFIG) WORK_HOME=$$(WORK_HOME) \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=6_1_eco_vt_find run
	cd $(FLOW_ROOT) && ECO_VT_PASS=2 $$(ORFS) DESIGN_CONFIG=$$(DESIGN_CONFIG) WORK_HOME=$$(WORK_HOME) \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=6_1_eco_vt_apply run
	cd $(FLOW_ROOT) && $$(ORFS) DESIGN_CONFIG=$$(DESIGN_CONFIG) WORK_HOME=$$(WORK_HOME) do-6_final.sdc do-6_report do-gds

$(1)-clean:
	rm -rf $$(WORK_HOME)/results $$(WORK_HOME)/logs $$(WORK_HOME)/reports $$(WORK_HOME)/objects $$(WORK_HOME)/stamps

.PHONY: $(addprefix $(1)-,$(STAGES) stamp stages check ir eco eco-steps eco-vt eco-vt-steps eco-estimate clean)
endef

$(foreach level,$(LEVELS),$(eval $(call LEVEL_RULES,$(level))))

# LAYOUT PICTURES
bank-picture overflow-picture: %-picture:
	LAYOUT_ODB=$(BUILD_DIR)/dir_$*/results/asap7/dir_$*/base/3_place.odb LAYOUT_PNG=$(BUILD_DIR)/dir_$*/dir_$*_place.png \
	    xvfb-run -a openroad -gui -no_splash $(FLOW_ROOT)/scripts/layout_picture.tcl

.PHONY: bank-picture overflow-picture
