# CELL CHECKS
# Hold buffer area and SLVT share of each level's final database (CHECK_ODB names another).
define CELL_RULES
$(1)-cells:
	cd $$(FLOW_ROOT) && $$(ORFS) DESIGN_CONFIG=$$(DESIGN_CONFIG) WORK_HOME=$$(WORK_HOME) \
	    RUN_SCRIPT=$$(FLOW_ROOT)/scripts/check_cells.tcl RUN_LOG_NAME_STEM=check_cells run

.PHONY: $(1)-cells
endef

$(foreach level,bank overflow slice,$(eval $(call CELL_RULES,$(level))))
