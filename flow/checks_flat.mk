FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR ?= $(FLAT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow

# FLAT TIMING AND CLOCKS
# sta reads both levels flat: the top's netlist and SPEF, and each partition's netlist with its SPEF read
# under every instance. Each corner runs in a session of its own.
FLAT_BUILD = $(BUILD_DIR)/flat
FLAT_STAGE ?= 6_final
FLAT_PARASITICS ?= spef
FLAT_LEVELS = dir_bank dir_overflow dir_slice
FLAT_RESULTS = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base
FLAT_SPEF = $(call FLAT_RESULTS,$(1))/$(FLAT_STAGE).spef

# A stage before the final one serves development only. Its netlists are written from copies of the
# databases, and it has no SPEF: set FLAT_PARASITICS=none, and each run then ends in FAIL "no parasitics".
ifeq ($(FLAT_STAGE),6_final)
FLAT_NETLIST = $(call FLAT_RESULTS,$(1))/6_final.v
else
FLAT_NETLIST = $(FLAT_BUILD)/$(FLAT_STAGE)/$(1)/$(FLAT_STAGE).v
FLAT_WRITTEN = $(foreach level,$(FLAT_LEVELS),$(call FLAT_NETLIST,$(level)))
endif

# The standard cells are the flow's own lists for the slow and fast corners. The SRAMs have one view. The
# lists are printed by a make of its own, so that make -n does not run the checks.
FLAT_ORFS = MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(FLAT_ROOT)/flow/dir_slice/config.mk WORK_HOME=$(FLAT_BUILD)/orfs
FLAT_SRAM_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)

FLAT_SDC ?= $(FLAT_ROOT)/flow/constraints/dir_slice.func.sdc
FLAT_ENV = FLAT_TOP=dir_slice \
    FLAT_NETLISTS="$(foreach level,$(FLAT_LEVELS),$(call FLAT_NETLIST,$(level)))" \
    FLAT_SDC=$(FLAT_SDC) \
    FLAT_PARASITICS=$(FLAT_PARASITICS) \
    FLAT_TOP_SPEF=$(call FLAT_SPEF,dir_slice) \
    FLAT_PARTITION_SPEFS="dir_bank $(call FLAT_SPEF,dir_bank) dir_overflow $(call FLAT_SPEF,dir_overflow)"

# Both corners run even when the first fails. The log keeps the whole session.
flat-timing flat-clocks: flat-%: $(FLAT_WRITTEN)
	@status=0; \
	for corner in slow fast; do \
	    case $$corner in slow) libraries=WC_NLDM_LIB_FILES ;; fast) libraries=BC_NLDM_LIB_FILES ;; esac; \
	    libraries="$$($(FLAT_ORFS) print-$$libraries | sed 's/^[^:]*: //') $(FLAT_SRAM_LIBS)"; \
	    reports=$(FLAT_BUILD)/$(FLAT_STAGE)/$$corner; \
	    mkdir -p $$reports; \
	    echo "flat $* at the $$corner corner: $$reports/$*.log"; \
	    $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_LIBS="$$libraries" FLAT_REPORTS=$$reports \
	        sta -no_init -exit $(FLAT_ROOT)/scripts/flat_$*.tcl > $$reports/$*.log 2>&1 || status=1; \
	    awk '/^(SUMMARY|instance) / { shown = 1 } shown || /^(PASS|FAIL) /' $$reports/$*.log; \
	done; \
	exit $$status

# Physical-only cells (taps, fillers, decaps) have no Liberty view and are left out, as in the final netlist.
define FLAT_NETLIST_RULE
$(call FLAT_NETLIST,$(1)): $(call FLAT_RESULTS,$(1))/$(FLAT_STAGE).odb
	mkdir -p $$(@D)
	cp $$< $$(@D)/
	printf '%s\n' 'read_db $$$$::env(FLAT_ODB)' 'set physical {}' \
	    'foreach lib [[ord::get_db] getLibs] { foreach master [$$$$lib getMasters] {' \
	    '    if {"SIGNAL" ni [lmap term [$$$$master getMTerms] { $$$$term getSigType }]} { lappend physical [$$$$master getName] }' \
	    '} }' \
	    'write_verilog -remove_cells $$$$physical $$$$::env(FLAT_VERILOG)' > $$(@D)/write_verilog.tcl
	FLAT_ODB=$$(@D)/$$(notdir $$<) FLAT_VERILOG=$$@ openroad -no_init -exit $$(@D)/write_verilog.tcl > $$(@D)/write_verilog.log 2>&1
endef

ifneq ($(FLAT_STAGE),6_final)
$(foreach level,$(FLAT_LEVELS),$(eval $(call FLAT_NETLIST_RULE,$(level))))
endif

.PHONY: flat-timing flat-clocks
