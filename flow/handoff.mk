ifeq ($(origin ORFS),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# HAND-OFF VIEWS
# What chip integration takes, from the final databases, in build/handoff/<level>: the GDS, the netlist, the
# extracted parasitics (SPEF), the constraints of both modes, an abstract LEF and a Liberty view a corner. The
# partitions' views are those that the slice was repaired and signed off on (make slice-parts, run by make signoff);
# the slice's are written here the same way: each corner in an OpenROAD session of its own, since with both corners
# loaded the fast view takes the slow clock-to-output, and from the written constraints without the port budgets,
# driving cells, uncertainty and derates, which the integrating level applies itself (commands written over several
# lines are joined first). The slice's views time the
# functional mode (scan_en held at 0). HANDOFF_STAGE=3_place writes them from the placed slice, to try the rule.
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_STAGE ?= 6_final
HANDOFF_SOURCE = $(BUILD_DIR)/dir_slice/results/asap7/dir_slice/base
HANDOFF_WORK = $(BUILD_DIR)/handoff_work/dir_slice
HANDOFF_TARGET = $(HANDOFF_WORK)/results/asap7/dir_slice/base
HANDOFF_CORNERS = slow typical fast
HANDOFF_PARTITION_VIEWS = $(foreach level,dir_bank dir_overflow,$(SLICE_PARTS)/$(level)/results/asap7/$(level)/base/$(level))

handoff:
	@test -f $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).odb || { echo "handoff: no $(HANDOFF_STAGE).odb of dir_slice"; exit 1; }
	@for level in dir_bank dir_overflow; do \
	    test -f $(SLICE_PARTS)/$$level/results/asap7/$$level/base/6_final.odb || \
	        { echo "handoff: no views of the routed $$level (make slice-parts)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_WORK) $(HANDOFF)
	mkdir -p $(HANDOFF_TARGET) $(HANDOFF)/dir_slice
	cp $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).odb $(HANDOFF_TARGET)/
	if [ -f $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).spef ]; then cp $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).spef $(HANDOFF_TARGET)/; fi
	{ sed -e ':join' -e '/\\$$/N; s/\\\n//; t join' $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).sdc | \
	      grep -v -E '^(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty|set_timing_derate) '; \
	  echo 'set_case_analysis 0 [get_ports scan_en]'; } > $(HANDOFF_TARGET)/$(HANDOFF_STAGE).sdc
	for corner in $(HANDOFF_CORNERS); do \
	    cd $(FLOW_ROOT) && $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/dir_slice/config.mk \
	        WORK_HOME=$(HANDOFF_WORK) PARTITION_BUILD=$(SLICE_PARTS) ABSTRACT_SOURCE=$(HANDOFF_STAGE) CORNERS=$$corner \
	        TYPICAL_LIB_FILES="$$(cd $(FLOW_ROOT) && $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/dir_slice/config.mk \
	            WORK_HOME=$(HANDOFF_WORK) print-TC_NLDM_LIB_FILES | sed 's/^[^:]*: //') \
	            $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	            $(addsuffix _typical.lib,$(HANDOFF_PARTITION_VIEWS))" \
	        do-generate_abstract || exit 1; \
	    cp $(HANDOFF_WORK)/logs/asap7/dir_slice/base/generate_abstract.log \
	        $(HANDOFF_WORK)/logs/asap7/dir_slice/base/generate_abstract_$$corner.log; \
	done
	@for corner in $(HANDOFF_CORNERS); do test -s $(HANDOFF_TARGET)/dir_slice_$$corner.lib || exit 1; done
	@test -s $(HANDOFF_TARGET)/dir_slice.lef
	cp $(HANDOFF_TARGET)/dir_slice.lef $(HANDOFF_TARGET)/dir_slice_*.lib $(HANDOFF)/dir_slice/
	for view in gds v spef; do \
	    if [ -f $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).$$view ]; then cp $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).$$view $(HANDOFF)/dir_slice/dir_slice.$$view; fi; \
	done
	cp $(FLOW_ROOT)/flow/constraints/dir_slice.func.sdc $(FLOW_ROOT)/flow/constraints/dir_slice.shift.sdc $(HANDOFF)/dir_slice/
	for level in dir_bank dir_overflow; do \
	    source=$(SLICE_PARTS)/$$level/results/asap7/$$level/base; \
	    mkdir -p $(HANDOFF)/$$level; \
	    cp $$source/$$level.lef $$source/$${level}_*.lib $(HANDOFF)/$$level/; \
	    for view in gds v spef; do cp $$source/6_final.$$view $(HANDOFF)/$$level/$$level.$$view || exit 1; done; \
	    cp $(FLOW_ROOT)/flow/constraints/$$level.func.sdc $(FLOW_ROOT)/flow/constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	done
	@missing=0; \
	for level in dir_slice dir_bank dir_overflow; do \
	    for view in gds lef v func.sdc shift.sdc slow.lib typical.lib fast.lib; do \
	        case $$view in *.lib) file=$(HANDOFF)/$$level/$${level}_$$view ;; *) file=$(HANDOFF)/$$level/$$level.$$view ;; esac; \
	        test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	    done; \
	done; \
	test -s $(HANDOFF)/dir_bank/dir_bank.spef && test -s $(HANDOFF)/dir_overflow/dir_overflow.spef || missing=1; \
	if [ "$(HANDOFF_STAGE)" = 6_final ]; then test -s $(HANDOFF)/dir_slice/dir_slice.spef || { echo "handoff: missing the slice's SPEF"; missing=1; }; fi; \
	exit $$missing
	@ls -l $(HANDOFF)/*

.PHONY: handoff
