include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

export DESIGN_NAME = dir_bank
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,dir_sram_256x128.sv dir_clock_gate.sv dir_entry_ecc_encode.sv dir_entry_ecc_decode.sv) \
    $(wildcard $(RTL_DIR)/dir_bank*.sv)
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/dir_bank.func.sdc
export LEVEL_SDC = $(SDC_FILE)
export MODE_SDCS = $(SDC_FILE) $(PROJECT_ROOT)/flow/constraints/dir_bank.shift.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
# The outline is sized for 53% starting utilization (cells after the scan swap, taps and SRAMs over the core) at
# the partition row's height of 201.96 um. In run r25 the cells took 6,709 um2 after the scan swap and the four
# SRAMs take 5,618, so with taps of about 0.64 um2 a micron of width the core needs 23,400 um2, or 116.33 um at
# its 201.15 um height. Widths are multiples of 0.432 um, which keeps the edges on both the site and the M5 track
# grid, so the width is 116.208 um (53.06%). The SRAM keep-outs take another 1,138 um2.
export DIE_AREA = 0 0 116.208 201.96
# The rows stop one row short of the south edge and two short of the north edge. pdngen drops the rail
# vias that would come near the M5 pins on the north edge, which left the top rail with an eighth of them.
export CORE_AREA = 0 0.27 116.208 201.42
export SRAM_COLUMN_GAP = 0.3
export SRAM_EDGE = south
export SRAM_EDGE_GAP = 0
# The keep-out along the SRAM pin edges leaves the router room to reach every pin.
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(COMMON)/pdn.tcl
export MIN_ROUTING_LAYER = M2
# Signals route on M2 to M5. M6 holds only the supply straps, so that the slice's buses can cross the partition
# on M6 between them (the partition's abstract shows the straps alone there). The routed partitions of run r09
# used 2% of M6.
export MAX_ROUTING_LAYER = M5
export PIN_ORDER = scan_in* core_rst scan_en lookup_valid lookup_kind* lookup_core* lookup_entry* lookup_set* \
    lookup_tag* lookup_credit inject_* vector_enable init_done vec_req_* vec_credit vec_resp_* \
    core_clk \
    result_valid result_entry* result_resp_op* result_acks* result_owner* result_snoop_* result_victim* \
    result_busy_* notice_done* err_* scan_out*

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.25
export SCAN_CHAINS = 4

# REPAIR
# In run r09 the placement estimate read setup 113 ps better than the global route did on the write-queue paths
# (+0.6 ps after the tree, -112.9 ps at global route), and repair after global routing stopped at -17.4 ps. Repair
# after the tree therefore aims 40 ps above zero.
export SETUP_SLACK_MARGIN = 40
# 62 pins ended at 0.337 ns of slew against the limit of 0.32 ns after routing (run r09): repair aims 15% below it.
export SLEW_MARGIN = 15

# ECO
# In run r25 the ECO found setup +8.5 ps on the extracted wires and had nothing to repair, and the new route of
# every net then ended at -0.35 ps. Setup repair in the ECO therefore aims 15 ps above zero.
export ECO_SETUP_MARGIN = 15
