COMMON := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(COMMON)/../..)

export PLATFORM = asap7

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# The stock adder map and the generic ABC pass ahead of the delay script leave the 1250 ps pipeline short at
# the slow corner.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the partitions' timing views, which sign-off reads for power.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON)/wire_rc.tcl

# Capture and shift are timed together, with scan_en left free by the constraints.
export FLOW_MERGED_MODES = 1

# FLOORPLAN
export FOOTPRINT_TCL = $(COMMON)/pins.tcl
export MACRO_PLACEMENT_TCL = $(COMMON)/macros.tcl
export TAPCELL_TCL = $(COMMON)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export DONT_BUFFER_PORTS = 1

# The flow stops after detailed placement on an illegal placement or macro, an unconnected supply, an
# unconstrained endpoint, or a constraint that matches nothing.
export POST_DETAIL_PLACE_TCL = $(COMMON)/place_checks.tcl

# CLOCK TREE
# Timing repair runs in the post-tree hook, once the port budgets follow the built tree.
export PRE_CTS_TCL = $(COMMON)/cts_pre.tcl
export POST_CTS_TCL = $(COMMON)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT clock buffers took about 40 ps off the partitions' insertion at the slow corner.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

# Hold inside a partition reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10

# ECO
# A clock sink farther than this from its leaf driver gets a buffer of its own (eco.tcl).
export ECO_CLOCK_REACH = 40
