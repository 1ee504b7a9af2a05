SLICE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(SLICE)/../common/asap7.mk

export DESIGN_NAME = dir_slice
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
# The partitions enter as black boxes from their Liberty views, so their RTL stays out.
export VERILOG_FILES = $(filter-out $(RTL_DIR)/dir_bank% $(RTL_DIR)/dir_overflow%,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/dir_slice.func.sdc
export LEVEL_SDC = $(SDC_FILE)
export MODE_SDCS = $(SDC_FILE) $(PROJECT_ROOT)/flow/constraints/dir_slice.shift.sdc

# PARTITION VIEWS
# Abstracts of the placed partitions, with one Liberty view a corner (make slice-parts). Synthesis reads the
# slow views, which leave the banks and the overflow as black boxes.
PARTITION_BUILD ?= $(PROJECT_ROOT)/build/slice_parts
PARTITION_VIEWS = $(foreach level,dir_bank dir_overflow,$(PARTITION_BUILD)/$(level)/results/asap7/$(level)/base/$(level))
# The SRAM views are loaded only for the constraints' SRAM derates, which the flat timing run needs.
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS))
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(addsuffix _fast.lib,$(PARTITION_VIEWS))
export LAYER_PARASITICS_FILE = $(SLICE)/slice_wire_rc.tcl
# The assembled layout takes each partition's routed GDS from the same copy as its views.
export ADDITIONAL_GDS = $(foreach level,dir_bank dir_overflow,$(PARTITION_BUILD)/$(level)/results/asap7/$(level)/base/6_final.gds)

# FLOORPLAN
# Four banks of 116.208 um and the overflow of 54.864 um, all 201.96 um high, in one row with 6.048 um channels
# between them and half a channel at the west and east edges: 4 x 116.208 + 54.864 + 4 x 6.048 + 2 x 3.024 =
# 549.936 um. Above them, 2.97 um off the south edge, the strip of 64.26 um (238 rows) gives 2.97 + 201.96 + 64.26 =
# 269.19 um, an outline of 2.04:1. With a strip of 54 um the tree database of run r16 kept 549 overflow on M6 and
# M7 after 20 congestion iterations, with the strip's M6 near 90% full from x = 160 to 320 um; with 64.8 um 10
# iterations cleared it (r17).
export DIE_AREA = 0 0 549.936 269.19
# The rows stop one row short of the north and south edges, where pdngen would drop the rail vias.
export CORE_AREA = 0 0.27 549.936 268.92
export PARTITION_ORDER = u_bank0 u_bank1 u_overflow u_bank2 u_bank3
export PARTITION_EDGE = 3.024
export PARTITION_CHANNEL = 6.048
export PARTITION_SOUTH = 2.97
export STRIP_HEIGHT = 64.26
export STRIP_KEEPOUT = 1.08
export PIN_BAND = 0.5
export MACRO_PLACEMENT_TCL = $(SLICE)/slice_partitions.tcl

# The strip's rows already stand clear of the partitions.
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

# Pins: the mesh channels on the north edge in the mesh stop's order, the rest on the west and east edges of
# the strip. core_clk splits the west list into the halves above and below it.
export FOOTPRINT_TCL = $(SLICE)/slice_pins.tcl
export PIN_ORDER_FILE = $(SLICE)/pin_order.txt
export PIN_EDGE_MARGIN = 1.0
export WEST_PINS = ring_node_id* ring_in_valid ring_in_data ring_clk ring_rst_n scan_mode scan_en \
    core_clk \
    core_rst_n scan_in*
export EAST_PINS = ring_out_valid ring_out_data scan_out*

export PDN_TCL = $(SLICE)/slice_pdn.tcl
export POST_PDN_TCL = $(SLICE)/slice_pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# After the scan swap the top's cells take about 5,600 um2 of the 34,740 um2 of rows outside the partitions, a sixth. A target
# density of one half leaves room for the tree, repair buffers and the buses between the partitions.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(SLICE)/slice_scan.tcl
# Nets that join partition pins only get a buffer each in the strip before detailed placement, so that the
# global router may take them below M5 (slice_part_buffers.tcl, run r15).
export PRE_DETAIL_PLACE_TCL = $(SLICE)/slice_part_buffers.tcl
# At one height, 2 um above the partitions, the buffers and their nets' east-west runs filled the band along the
# partitions' north edge: on the tree database of run r16 the first pass of global routing overflowed 9,046, in
# the band from y = 195 to 220 um. Spread over eight heights in the 40 um above the edge, with detailed placement
# and the tree redone from the same global placement, the first pass overflowed 3,602, with 1.4% more wire and
# setup from -89.2 to -82.6 ps.
export PART_BUFFER_SPREAD ?= 40

# CLOCK TREE
# The partitions hang on a trunk of their own, and the top's register tree behind a delay chain that lines it up
# with the partitions' registers.
export PRE_CTS_TCL = $(SLICE)/slice_cts_pre.tcl
# The trunk runs along a lane below the north edge straight to the farthest partition, which the others tap
# (slice_cts_post_lane.tcl, plan, Clocking). Routed in run r20b, it reached the banks' pins at 188 to 208 ps where
# the trunk to the strip's centre (SLICE_TRUNK=centre, slice_cts_post.tcl) reached them at 292 to 297 ps (r20a),
# and the slice's insertion fell from 645.0 to 556.4 ps (SS, flat).
SLICE_TRUNK ?= lane
export POST_CTS_TCL = $(SLICE)/$(if $(filter lane,$(SLICE_TRUNK)),slice_cts_post_lane.tcl,slice_cts_post.tcl)
# Both trunk scripts are read by the tree stage alone, whichever is chosen (scripts/stage_stamps.py).
export SLICE_TRUNK_SCRIPTS = $(SLICE)/slice_cts_post.tcl $(SLICE)/slice_cts_post_lane.tcl
# The trunk and the branches route on M6 and M7 (MIN_CLK_ROUTING_LAYER holds only clock nets that drive no
# register). In run r13 the last trunk stage detoured over M4 and M5 (116 um for 64 um, 153 ps of slew at the
# branch heads). Two trunk stages and branch stages of up to 120 um took the banks' pins from 367 to 390 ps to 287
# to 322 ps at global route (slow corner, late).
export MIN_CLK_ROUTING_LAYER = M6
export TRUNK_STAGES ?= 2
export BRANCH_STAGE_LENGTH ?= 120
# The lane trunk's INVx13 stages stand at most TRUNK_STAGE_LENGTH um apart, TRUNK_LANE_DEPTH um below the north edge.
export TRUNK_STAGE_LENGTH ?= 100
export TRUNK_LANE_DEPTH ?= 7.0
# The lane trunk's balance and the top's register delay chain are counted on placement estimates, with a clock
# wire setting of their own for each tree (slice_cts_post_lane.tcl, fitted on the tree database of run r21b against
# its routed and extracted slice). The trunk and branches route on M6 and M7 at minimum spacing, since no net keeps a
# non-default rule into the global route: M6's resistance (kohm/um) and 0.13 fF/um put every partition pin within
# 3.5 ps of its routed arrival relative to the far bank, where M6's own 0.176 fF/um counted bank 0 13.7 ps after
# bank 3 and routing gave 31.7 ps. The top's register tree, whose leaves route on M2 to M5, is estimated on M3: its
# registers' mean read 539.7 ps, routed 535.9 ps, where on M6 it read 49 ps early.
export CLOCK_TRUNK_WIRE_RC ?= 0.0118619 0.13
export REGISTER_TREE_WIRE_LAYER ?= M3
# The register chain aims the top's registers' mean REGISTER_TREE_OFFSET ps after the partitions' registers as the
# views give them (pin arrival plus the midpoint of the view's clock tree paths). In r21b, routed, the banks'
# registers averaged 288 ps after their pins, 10 ps after their views' midpoint (5 ps for the overflow), and the
# top's registers spread from 65 ps before their mean to 11 ps after it (midway), the banks' from 60 ps before
# theirs to 6 ps after. With the top's mean 10 ps after the banks' the skew across the slice comes to about
# 10 + 11 + 60 = 81 ps, where r21b's, with the top 32 ps after the partitions and the banks 31 ps apart, was
# 116.2 ps. The partitions' routed registers average about 6 ps after the figure that this balance counts (pins 3 ps
# earlier than estimated, registers 10 ps after the views' midpoint) and the top's about 4 ps before their estimate
# on M3, so an offset of 20 ps puts the top's registers about 10 ps after the banks' once routed.
# Before, the chain aimed REGISTER_TREE_LEAD ps before the partitions on one setting for both trees: 40 ps
# (run r21a) ended the global-route repair at setup -46.56 ps and hold -17.98 ps, 20 ps (run r21b) at -16.98 ps
# and +9.69 ps.
export REGISTER_TREE_OFFSET ?= 20

# ROUTING
export FASTROUTE_TCL = $(SLICE)/slice_fastroute.tcl
# The strip is crowded beside the overflow partition, where the vector ports of two banks and the lookup and result
# buses meet. Run r12 stopped after 2 congestion iterations with an overflow of 47,922 on M6, and its database still
# overflowed after 50 (41,958). Run r13, placed on the partitions' abstracts of r12, had no overflow after the first
# pass. The iterations stay for a placement that needs them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose -allow_congestion
# Repair after global routing keeps 15% under the slew limit, as in the partitions.
export SLEW_MARGIN = 15

# ECO
# The slice's ECO runs twice (make signoff). Each round gives the nets that its repair touched new guides from an
# incremental global route, keeps the first route's guides for every other net, and routes every signal net again on
# those guides. In run r17 a route of the touched nets alone stopped with DRT-1231 (a pin beside a changed cell
# without an access point). In run r18 a new global route of every net took the slice from +21 ps on the repair's
# estimate to -198 ps once routed, while the route on the kept guides gave -55 ps from -1.9 ps. Its repair aims 20
# ps above zero, because the nets that it changes are timed on estimates until they are routed.
export ECO_REROUTE ?= guides
export ECO_SETUP_MARGIN ?= 20
# The repair's estimates time long nets lighter than their extraction once routed. On the routed slice of run r18b
# (make slice-eco-estimate) the wire capacitance of all nets agrees to 2%, but the nets of 5 fF and more on the 49
# paths that miss setup extract at 1.162 times the estimate by global route (132 nets, ratio of sums) and at 1.171
# times the estimate by placement scaled by 1.16. Scaled by 1.16 and 1.36 these nets agree to 0.4%, and the ten
# worst endpoints (-29 to -55 ps extracted) read -20 to -34 ps on the scaled route estimate and -20 to -76 ps on the
# scaled placement estimate, where the unscaled route estimate gave them +36 to +54 ps.
export ECO_WIRE_CAP_SCALE ?= 1.16
export ECO_PLACEMENT_CAP_SCALE ?= 1.36
# With the trunk to the centre, the tree's delay stages ahead of banks 1 and 2 were counted from estimates. In the routed slice of run r19a their
# pins see 322.5 and 321.4 ps (SS, late) against 304.3 and 304.4 ps at banks 0 and 3, and the 12.6 ps setup miss
# from u_bank1/result_valid launches late by that much. One stage (about 20 ps) goes from each. A third round that
# did this on r19a (r19b) ended at -23.9 ps, because its repair timed the nets that it changed on the scaled
# placement estimate and read -6.7 ps as -26.9 ps after its first 114 moves.
# The lane trunk has no such stages to remove (REGISTER_TREE_OFFSET).
ifeq ($(SLICE_TRUNK),lane)
export ECO_REMOVE_CLOCK_BUFFERS ?=
else
export ECO_REMOVE_CLOCK_BUFFERS ?= clock_u_bank1_delay_1 clock_u_bank2_delay_1
endif
