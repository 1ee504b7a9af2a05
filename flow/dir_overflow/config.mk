include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

export DESIGN_NAME = dir_overflow
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,dir_sram_256x64.sv dir_clock_gate.sv dir_vector_ecc_encode.sv dir_vector_ecc_decode.sv) \
    $(wildcard $(RTL_DIR)/dir_overflow*.sv)
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/dir_overflow.func.sdc
export LEVEL_SDC = $(SDC_FILE)
export MODE_SDCS = $(SDC_FILE) $(PROJECT_ROOT)/flow/constraints/dir_overflow.shift.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# FLOORPLAN
# 53% starting utilization would give 45.8 um at the partition row's height of 201.96 um: 2,019 um2 of cells
# after the scan swap, 56 of taps and 2,809 of SRAMs over a core 201.15 um high. The pins need more. The 268
# pins of the west half take 25.7 um at two M5 tracks each, so the width is 54.864 um (127 x 0.432 um, on
# the site and M5 track grid) and the starting utilization 44%.
export DIE_AREA = 0 0 54.864 201.96
# The rows stop one row short of the south edge and two short of the north edge. pdngen drops the rail
# vias that would come near the M5 pins on the north edge, which left the top rail with an eighth of them.
export CORE_AREA = 0 0.27 54.864 201.42
export SRAM_COLUMN_GAP = 0.3
# The SRAMs stand on the south edge, so the crossbar and port logic sit under the north pins. With the SRAMs
# at the north edge every port wire ran past them to logic in the south half, and global routing overflowed on
# the vertical layers (M3 2,670 and M5 2,410 after the first pass).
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

# Repair keeps 15% under the slew limit of 0.32 ns: after the ECO of run r12 one pin ended 0.9 ps over it.
export SLEW_MARGIN = 15

# The ports of banks 0 and 1 take the west half of the edge, those of banks 2 and 3 the east half.
export PIN_ORDER = scan_in* core_rst scan_en vec0_* vec1_* inject_single inject_double inject_position* \
    core_clk \
    vec2_* vec3_* inject_armed err_* scan_out*

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.25
export SCAN_CHAINS = 4
