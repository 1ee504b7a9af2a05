ifeq ($(origin ORFS),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# PARTITION VIEWS
# The slice reads each partition as a LEF abstract and one Liberty view a corner, written from a copy of the
# routed partition (with its extracted parasitics) so that a partition run in progress never changes the views under the slice. Each corner
# is written in a session of its own, because with both corners loaded the fast view takes the slow
# clock-to-output. The abstract obstructs M1 to M5 over the outline and shows only the partition's own M6
# shapes (partition_abstract.tcl), so that the slice routes on M6 over the partitions. The copied constraints keep the clocks, loads and exceptions only: write_timing_model counts
# a driving cell into every arc and subtracts each port's budget from its arcs, and the top applies its own
# uncertainty and derates to the views.
SLICE_PARTS = $(BUILD_DIR)/slice_parts
# The routed partitions give the views by default; CI, which stops at placement, asks for 3_place.
PARTITION_STAGE ?= 6_final

define PART_RULES
slice-part-$(1): SOURCE = $(BUILD_DIR)/dir_$(1)/results/asap7/dir_$(1)/base
slice-part-$(1): TARGET = $(SLICE_PARTS)/dir_$(1)/results/asap7/dir_$(1)/base
slice-part-$(1):
	@test -f $$(SOURCE)/$(PARTITION_STAGE).odb || { echo "no placed dir_$(1) at $$(SOURCE)"; exit 1; }
	mkdir -p $$(TARGET)
	cp $$(SOURCE)/$(PARTITION_STAGE).odb $$(TARGET)/
	for view in spef gds v; do \
	    if [ -f $$(SOURCE)/$(PARTITION_STAGE).$$$$view ]; then cp $$(SOURCE)/$(PARTITION_STAGE).$$$$view $$(TARGET)/; fi; \
	done
	grep -v -E '^(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty|set_timing_derate) ' \
	    $$(SOURCE)/$(PARTITION_STAGE).sdc > $$(TARGET)/$(PARTITION_STAGE).sdc
	for corner in slow typical fast; do \
	    cd $(FLOW_ROOT) && $$(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/dir_$(1)/config.mk \
	        WORK_HOME=$(SLICE_PARTS)/dir_$(1) ABSTRACT_SOURCE=$(PARTITION_STAGE) CORNERS=$$$$corner \
	        do-generate_abstract || exit 1; \
	done
	@for corner in slow typical fast; do test -f $$(TARGET)/dir_$(1)_$$$$corner.lib || exit 1; done
	cd $(FLOW_ROOT) && ABSTRACT_ODB=$$(TARGET)/$(PARTITION_STAGE).odb ABSTRACT_LEF=$$(TARGET)/dir_$(1).lef \
	    openroad -no_splash -exit $(FLOW_ROOT)/flow/common/partition_abstract.tcl
	@test -f $$(TARGET)/dir_$(1).lef

.PHONY: slice-part-$(1)
endef

$(foreach level,bank overflow,$(eval $(call PART_RULES,$(level))))

slice-parts: slice-part-bank slice-part-overflow

# ROUTING
# The slice's global route is its own step (slice_global_route.tcl); detailed routing and fill are the platform's.
slice-route: slice-cts
	cd $(FLOW_ROOT) && $(STAGE_STAMPS) --level slice run --by-name route -- \
	    $(MAKE) -f $(FLOW_ROOT)/Makefile slice-route-steps

slice-route-steps:
	cd $(FLOW_ROOT) && $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/dir_slice/config.mk WORK_HOME=$(WORK_HOME) \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/dir_slice/slice_global_route.tcl RUN_LOG_NAME_STEM=5_1_grt run
	cd $(FLOW_ROOT) && $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/dir_slice/config.mk WORK_HOME=$(WORK_HOME) \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# STAGED BUILD
# The slice need not wait for the routed partitions: their outlines, pins and M6 shapes are fixed at the
# floorplan, so the abstracts of every stage are alike, and only the Liberty views change. The slice is placed
# on the views of the placed partitions, gets its tree and route on the views of their trees (whose clock
# insertion the trunk needs; on placed views the tree stage stopped with RSZ-0060, run r15), and is repaired
# by its ECO stage on the views of the routed partitions. The steps after placement are called by name, and each
# runs when its key, with the views that it reads, has changed. The stages up to placement are then checked on
# the views that they were made with.
slice-place-staged:
	$(MAKE) -f $(FLOW_ROOT)/Makefile slice-parts PARTITION_STAGE=3_place
	$(MAKE) -f $(FLOW_ROOT)/Makefile slice-place

slice-route-staged:
	$(MAKE) -f $(FLOW_ROOT)/Makefile slice-parts PARTITION_STAGE=4_cts
	cd $(FLOW_ROOT) && $(STAGE_STAMPS) --level slice run --by-name cts -- \
	    $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/dir_slice/config.mk WORK_HOME=$(BUILD_DIR)/dir_slice do-cts
	cd $(FLOW_ROOT) && $(STAGE_STAMPS) --level slice run --by-name route -- \
	    $(MAKE) -f $(FLOW_ROOT)/Makefile slice-route-steps

.PHONY: slice-route slice-route-steps slice-place-staged slice-route-staged

# LAYOUT PICTURE
SLICE_RESULTS = $(BUILD_DIR)/dir_slice/results/asap7/dir_slice/base

# The viewer leaves out cells that are smaller than a few pixels, so the slice is drawn three times as wide
# and scaled down.
slice-picture:
	LAYOUT_ODB=$(SLICE_RESULTS)/3_place.odb LAYOUT_PNG=$(BUILD_DIR)/dir_slice/dir_slice_place_full.png LAYOUT_WIDTH=2400 \
	    xvfb-run -a openroad -gui -no_splash $(FLOW_ROOT)/scripts/layout_picture.tcl
	convert $(BUILD_DIR)/dir_slice/dir_slice_place_full.png -resize 800x $(BUILD_DIR)/dir_slice/dir_slice_place.png

.PHONY: slice-parts slice-picture
