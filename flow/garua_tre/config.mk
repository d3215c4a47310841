# ORFS configuration of garua_tre

export DESIGN_NAME = garua_tre
export DESIGN_NICKNAME = garua_tre
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))/../common/ihp.mk
TOP_FLOW := $(GARUA_ROOT)/flow/garua_tre

# Partition views
# top.mk passes the folder that holds tre_partition.lef and its Liberty views.
export TOP_PARTITION_VIEWS ?= $(GARUA_ROOT)/build/garua_tre/abstract
export ADDITIONAL_LEFS += $(TOP_PARTITION_VIEWS)/tre_partition.lef
export ADDITIONAL_LIBS += $(TOP_PARTITION_VIEWS)/tre_partition_slow.lib
export SLOW_LIB_FILES += $(TOP_PARTITION_VIEWS)/tre_partition_slow.lib
export FAST_LIB_FILES += $(TOP_PARTITION_VIEWS)/tre_partition_fast.lib

# Partition layout
# The routed partition's GDS is merged into the top's once it exists. Until
# then top.mk lets the top stream with an empty tre_partition cell.
export ADDITIONAL_GDS += $(wildcard $(TOP_PARTITION_VIEWS)/6_final.gds)

# Sources and constraints
# The partition is a hard macro here, so its RTL stays out of synthesis.
TOP_SOURCES ?= $(wildcard $(GARUA_ROOT)/rtl/common/*.sv) $(wildcard $(GARUA_ROOT)/rtl/top/*.sv)
export VERILOG_FILES = $(TOP_SOURCES)
export SDC_FILE = $(GARUA_ROOT)/constraints/garua_tre/full_speed.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8696

# Floorplan
# floorplan.py derives the outline from the partition's LEF and writes it here.
-include $(WORK_HOME)/floorplan_area.mk
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(GARUA_COMMON)/scan_swap.tcl

# Scan
# Chains 0 to 43 pass through the partitions (eleven each, u_part0 first) and
# only name their owner here. The top's chains 44 to 55 are stitched at this
# level: ten on the core clock, one on capture and one on the ring. The rate
# switch's enable flops run on the pad clocks behind no test mux, so they
# stay out of scan.
SCAN_PARTITION_CHAINS = $(foreach part,0 1 2 3,$(foreach chain,0 1 2 3 4 5 6 7 8 9 10,u_part$(part)))
SCAN_CORE_CHAINS = $(foreach chain,0 1 2 3 4 5 6 7 8 9,u_core_test_mux.u_cell)
export SCAN_CHAIN_CLOCKS = $(SCAN_PARTITION_CHAINS) $(SCAN_CORE_CHAINS) u_capture_test_mux.u_cell u_ring_test_mux.u_cell
export SCAN_MAX_LENGTH = 500
export SCAN_EXCLUDE = u_clock_switch.*

# Placement
# The top's cells cover under a tenth of the core left beside the partitions,
# so the density target only sets how tightly each cluster packs. The chains
# are stitched after global placement, by location.
export PLACE_DENSITY = 0.45
export PRE_RESIZE_TCL = $(TOP_FLOW)/free_scan_ports.tcl
export SKIP_REPORT_METRICS = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl

# Clock tree
# clock_trunk.tcl builds the core trunk to the partitions and hands the tree
# builder only the register, capture and ring roots. post_cts.tcl brings the
# top's registers to the partitions' mean latency and repairs. The register
# tree spans 2.6 mm from the band's centre to the west strip,
# so its buffers stand twice as far apart as in the partitions.
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export CLOCK_TRUNK_STAGE = 700
export CLOCK_TRUNK_TOLERANCE = 0.03
export TOP_SDC = $(SDC_FILE)
export TOP_MAX_INSERTION = 5.1
export TOP_INSERTION_MARGIN = 0.2
export TOP_CLOCK_BALANCE_BUFFER = sg13g2_buf_4
export TOP_SRAM_CLOCK_LEAD = 0.3
export TOP_LEAF_SPAN = 200
export TOP_LEAF_BUFFER = sg13g2_buf_8

# Repair margins
# Sign-off's extraction read 26 capacitance and 11 slew misses (diodes on
# long partition nets, up to 4 ns) where the flow's estimates saw none, and
# SRAM address pins missed hold by 0.33 ns. The margins cover that gap.
export SLEW_MARGIN = 50
export CAP_MARGIN = 30
export HOLD_SLACK_MARGIN = 0.15

# Routing
# Diodes beside the partitions' pins before global routing, since their
# abstract has no antenna values.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export TOP_PARTITION_HALO = 10.08
