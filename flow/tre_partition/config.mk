# ORFS configuration of tre_partition

export DESIGN_NAME = tre_partition
export DESIGN_NICKNAME = tre_partition
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))/../common/ihp.mk
PARTITION_FLOW := $(GARUA_ROOT)/flow/tre_partition

# Sources and constraints
# The Makefile passes PARTITION_SOURCES for a variant (a patched package).
PARTITION_SOURCES ?= $(wildcard $(GARUA_ROOT)/rtl/common/*.sv) $(wildcard $(GARUA_ROOT)/rtl/partition/*.sv)
export VERILOG_FILES = $(PARTITION_SOURCES)
export SDC_FILE = $(GARUA_ROOT)/constraints/tre_partition/full_speed.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8696
export SYNTH_CANONICALIZE_TCL = $(PARTITION_FLOW)/keep_copies.tcl

# Floorplan
# floorplan.py sizes the die from the first synthesis and writes the areas.
-include $(WORK_HOME)/floorplan/$(FLOW_VARIANT).mk
export POST_FLOORPLAN_TCL = $(GARUA_COMMON)/scan_swap.tcl
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = Metal5

# Scan
# Chains 0 to 9 shift on core_clk and chain 10 on cap_clk (the sample write
# registers), each of at most 500 flops.
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk cap_clk
export SCAN_MAX_LENGTH = 500

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(GARUA_COMMON)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(GARUA_COMMON)/repair_setup.tcl

# Clock tree
export POST_CTS_TCL = $(PARTITION_FLOW)/post_cts.tcl
