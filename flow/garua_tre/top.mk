# garua_tre: synthesis, floorplan and placement on the partition's abstract

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/garua_tre
TOP_BUILD ?= $(TOP_ROOT)/build/garua_tre
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/garua_tre/base
TOP_LOGS = $(TOP_BUILD)/logs/ihp-sg13g2/garua_tre/base
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
TOP_PYTHON = openroad -python -exit -threads 4

# Partition views
# The views of the partition after its ECO, as sign-off reads them. Without
# an abstract there we write a provisional one from the partition's
# floorplan database.
TOP_PARTITION_RESULTS ?= $(or $(PARTITION_ECO_RESULTS),$(TOP_ROOT)/build/tre_partition/results/ihp-sg13g2/tre_partition/eco)
TOP_PARTITION_SOURCE ?= 3_3_place_gp
# The provisional abstract comes from the partition's base run, the only one
# with a placement database.
TOP_PARTITION_PLACED ?= $(TOP_ROOT)/build/tre_partition/results/ihp-sg13g2/tre_partition/base
TOP_PARTITION_VIEWS ?= $(if $(wildcard $(TOP_PARTITION_RESULTS)/tre_partition.lef),$(TOP_PARTITION_RESULTS),$(TOP_BUILD)/abstract)

TOP_SOURCES ?= $(wildcard $(TOP_ROOT)/rtl/common/*.sv) $(wildcard $(TOP_ROOT)/rtl/top/*.sv)
TOP_SETTINGS = $(TOP_FLOW)/config.mk $(TOP_ROOT)/flow/common/ihp.mk
TOP_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_BUILD) NUM_CORES=4 TOP_PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) \
  TOP_SOURCES="$(TOP_SOURCES)"

.PHONY: top-abstract top-synth top-floorplan top-place top-ci top-cts top-grt top-route top-final

# Provisional abstract, one session a corner
$(TOP_BUILD)/abstract/tre_partition.lef: $(wildcard $(TOP_PARTITION_PLACED)/$(TOP_PARTITION_SOURCE).odb) $(TOP_FLOW)/abstract.tcl
	test -s $(TOP_PARTITION_PLACED)/$(TOP_PARTITION_SOURCE).odb || \
	  { echo "no partition database $(TOP_PARTITION_PLACED)/$(TOP_PARTITION_SOURCE).odb"; exit 1; }
	mkdir -p $(TOP_BUILD)/abstract
	for corner in slow fast typ; do \
	  PARTITION_RESULTS=$(TOP_PARTITION_PLACED) PARTITION_SOURCE=$(TOP_PARTITION_SOURCE) \
	  ABSTRACT_DIR=$(TOP_BUILD)/abstract CORNER=$$corner \
	  $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl > $(TOP_BUILD)/abstract/$$corner.log 2>&1 || exit 1; \
	done

top-abstract: $(TOP_PARTITION_VIEWS)/tre_partition.lef

# Stages
# Each stage has a stamp of the content of its inputs, rewritten only when
# that content changes, so a stage reruns on new content and not on a new
# date. The partition's abstract enters at synthesis and its timing views at
# placement, since placement, the tree and the repairs time paths through
# them: a partition ECO that keeps the abstract reruns the top from its
# placement.
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_PARTITION_LIBS = $(foreach corner,slow typ fast,$(wildcard $(TOP_PARTITION_VIEWS)/tre_partition_$(corner).lib))

# Stamp of the content of $(1) and the text $(2), as content_stamp does. The
# partition's views are named by file alone, so that a new ECO round that
# leaves a view unchanged does not rerun the stages that read it.
define top_content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's|  $(TOP_PARTITION_VIEWS)/|  partition views: |' && echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stage input changed: $@"; fi
endef

# Build $@ from its stamp $< by the phony stage $(1), under the top's lock
define top_stage
	@mkdir -p $(TOP_BUILD)
	flock $(TOP_BUILD)/top.lock sh -c '[ $@ -nt $< ] || $(MAKE) --no-print-directory $(1)'
endef

# Synthesis
$(TOP_STAMPS)/synth: $(TOP_PARTITION_VIEWS)/tre_partition.lef FORCE
	$(call top_content_stamp,$(TOP_SOURCES) $(wildcard $(TOP_ROOT)/constraints/garua_tre/*.sdc) $(TOP_SETTINGS) \
	  $(TOP_PARTITION_VIEWS)/tre_partition.lef,$(TOP_SOURCES))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(call top_stage,top-stage-synth)

top-stage-synth:
	rm -f $(TOP_RESULTS)/1_*
	$(TOP_ORFS) synth

top-synth: $(TOP_RESULTS)/1_synth.odb

# Floorplan
# floorplan.py sizes the outline from the partition's LEF before ORFS starts,
# then places partitions, SRAMs, pins and blockages in place of the macro placer.
$(TOP_STAMPS)/floorplan: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call top_content_stamp,$(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_FLOW)/floorplan.py \
	  $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/post_pdn.tcl $(TOP_ROOT)/flow/common/make_tracks.tcl \
	  $(TOP_ROOT)/flow/common/fastroute.tcl $(TOP_SETTINGS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call top_stage,top-stage-floorplan)

top-stage-floorplan:
	mkdir -p $(TOP_LOGS)
	rm -f $(TOP_BUILD)/floorplan_area.mk $(TOP_RESULTS)/2_*
	$(TOP_PYTHON) $(TOP_FLOW)/floorplan.py outline $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/floorplan_area.mk \
	  > $(TOP_LOGS)/2_0_floorplan_outline.log 2>&1 || { cat $(TOP_LOGS)/2_0_floorplan_outline.log; exit 1; }
	$(TOP_ORFS) do-2_1_floorplan
	$(TOP_PYTHON) $(TOP_FLOW)/floorplan.py place $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb \
	  > $(TOP_LOGS)/2_2_floorplan_macro.log 2>&1 || { cat $(TOP_LOGS)/2_2_floorplan_macro.log; exit 1; }
	$(TOP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Placement
# Pins are placed by floorplan.py, so the pin placer's step is a copy.
$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call top_content_stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	  $(TOP_FLOW)/post_global_place.tcl $(TOP_FLOW)/free_scan_ports.tcl $(TOP_PARTITION_LIBS) $(TOP_SETTINGS))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(call top_stage,top-stage-place)

top-stage-place:
	$(TOP_ORFS) do-3_1_place_gp_skip_io
	cp $(TOP_RESULTS)/3_1_place_gp_skip_io.odb $(TOP_RESULTS)/3_2_place_iop.odb
	$(TOP_ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Timing at both corners and the layout picture
$(TOP_REPORTS)/place_timing.txt: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/report_place.tcl $(TOP_FLOW)/picture.py
	mkdir -p $(TOP_REPORTS)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_report > /dev/null
	cp $(TOP_LOGS)/3_report.log $@
	$(TOP_PYTHON) $(TOP_FLOW)/picture.py $(TOP_RESULTS)/3_place.odb $(TOP_REPORTS)/garua_tre_placed.png > /dev/null

top-place: $(TOP_REPORTS)/place_timing.txt

# Clock tree
$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_content_stamp,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_FLOW)/clock_trunk.tcl \
	  $(TOP_FLOW)/post_cts.tcl $(TOP_PARTITION_LIBS) $(TOP_SETTINGS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(call top_stage,top-stage-cts)

top-stage-cts:
	$(TOP_ORFS) do-4_1_cts do-4_cts

top-cts: $(TOP_RESULTS)/4_cts.odb

# Global route
$(TOP_STAMPS)/grt: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call top_content_stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_FLOW)/pre_global_route.tcl \
	  $(TOP_PARTITION_LIBS) $(TOP_SETTINGS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	$(call top_stage,top-stage-grt)

top-stage-grt:
	$(TOP_ORFS) do-5_1_grt

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Detailed route, fill and final views
# The platform's GDS_ALLOW_EMPTY names the SRAM bit cells, and only the
# command line can extend it, for the partition's cell while it has no GDS.
TOP_SRAM_EMPTY = RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
TOP_GDS_EMPTY = $(if $(wildcard $(TOP_PARTITION_VIEWS)/6_final.gds),,GDS_ALLOW_EMPTY='tre_partition|$(TOP_SRAM_EMPTY)')

$(TOP_STAMPS)/route: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call top_content_stamp,$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_PARTITION_LIBS) $(TOP_SETTINGS))

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/route
	$(call top_stage,top-stage-route)

top-stage-route:
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds $(TOP_GDS_EMPTY)

top-route: $(TOP_RESULTS)/6_final.gds

# ECO
# The routed top is repaired against its own extraction at the corners'
# capacitance (eco.tcl, one mode a session) and routed again from global
# routing as variant eco. The ECO reads base's 6_1_fill.odb, which the copy
# leaves alone, and extracts it itself. Sign-off reads the base folder, so
# the eco variant's final database, layout, netlist and parasitics are copied
# over base's.
TOP_ECO_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/garua_tre/eco
TOP_ECO_LOGS = $(TOP_BUILD)/logs/ihp-sg13g2/garua_tre/eco
TOP_ECO_SETTINGS = ECO_SETUP_MARGIN=0.10 ECO_HOLD_MARGIN=0.15 ECO_OUTPUT_REACH=1000
# Block-wide skew counts from the partitions' earliest flop, which their
# leads put about as early as the top's earliest register. With a goal of
# 0.75 ns the top's latest register came 0.80 ns after the partitions'
# earliest at sign-off (0.84 ns with the late derate, against 0.8).
TOP_ECO_SKEW_GOAL = 0.66
TOP_ECO = $(TOP_ORFS) FLOW_VARIANT=eco ECO_SPEF=$(TOP_ECO_RESULTS)/eco_typ.spef $(TOP_ECO_SETTINGS)
TOP_ECO_SESSION = $(TOP_ECO) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl

$(TOP_RESULTS)/6_1_fill.odb: | $(TOP_RESULTS)/6_final.gds ;

$(TOP_STAMPS)/eco: $(TOP_RESULTS)/6_final.gds FORCE
	$(call top_content_stamp,$(TOP_RESULTS)/6_1_fill.odb $(TOP_FLOW)/eco.tcl $(TOP_PARTITION_LIBS) $(TOP_SETTINGS),$(TOP_ECO_SETTINGS) ECO_CLOCK_SKEW_GOAL=$(TOP_ECO_SKEW_GOAL))

$(TOP_ECO_RESULTS)/4_cts.odb: $(TOP_STAMPS)/eco
	$(call top_stage,top-stage-eco)

top-stage-eco:
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS)
	rm -f $(TOP_ECO_RESULTS)/* $(TOP_ECO_LOGS)/*
	$(TOP_ECO_SESSION) ECO_MODE=full_speed ECO_SOURCE=$(TOP_RESULTS)/6_1_fill.odb ECO_CLOCK_SKEW_GOAL=$(TOP_ECO_SKEW_GOAL) \
	  ECO_TARGET=$(TOP_ECO_RESULTS)/4_eco_1.odb RUN_LOG_NAME_STEM=4_eco_1 > /dev/null
	grep -h "^top eco" $(TOP_ECO_LOGS)/4_eco_1.log; grep -q "^top eco full_speed: done" $(TOP_ECO_LOGS)/4_eco_1.log
	$(TOP_ECO_SESSION) ECO_MODE=scan_shift ECO_SOURCE=$(TOP_ECO_RESULTS)/4_eco_1.odb \
	  ECO_TARGET=$(TOP_ECO_RESULTS)/4_eco_2.odb RUN_LOG_NAME_STEM=4_eco_2 > /dev/null
	grep -h "^top eco" $(TOP_ECO_LOGS)/4_eco_2.log; grep -q "^top eco scan_shift: done" $(TOP_ECO_LOGS)/4_eco_2.log
	$(TOP_ECO_SESSION) ECO_MODE=full_speed ECO_SOURCE=$(TOP_ECO_RESULTS)/4_eco_2.odb ECO_CLEAR_WIRES=1 \
	  ECO_TARGET=$(TOP_ECO_RESULTS)/4_cts.odb RUN_LOG_NAME_STEM=4_eco_3 > /dev/null
	grep -h "^top eco" $(TOP_ECO_LOGS)/4_eco_3.log; grep -q "^top eco full_speed: done" $(TOP_ECO_LOGS)/4_eco_3.log

# The estimate at global route reads setup 0.6 ns worse than the extraction
# that the ECO closed on, so it repairs nothing there.
$(TOP_STAMPS)/eco_route: $(TOP_ECO_RESULTS)/4_cts.odb FORCE
	$(call top_content_stamp,$(TOP_ECO_RESULTS)/4_cts.odb $(TOP_SETTINGS))

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_STAMPS)/eco_route
	$(call top_stage,top-stage-eco-route)

top-stage-eco-route:
	$(TOP_ECO) SKIP_INCREMENTAL_REPAIR=1 do-5_1_grt
	$(TOP_ECO) NUM_CORES=6 do-5_2_route
	$(TOP_ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Final electrical and setup repair
# The ECO's second routing can leave a net over its load or slew limit, or a
# path short of setup, that the ECO's session did not see. eco_final.tcl
# sizes up those drivers and stages on the routed database, keeps every
# other net's guides and routes again, as variant eco_final. Its setup
# margin covers the second routing and the sign-off's extraction. It also
# buffers a top register's clock pin whose ramp is over 0.15 ns at the slow
# corner (about 0.11 ns at the typical one, where sign-off allows 0.15),
# and puts delay cells on register and macro inputs under 0.1 ns of hold at
# the fast corner.
TOP_FINAL_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/garua_tre/eco_final
TOP_FINAL_LOGS = $(TOP_BUILD)/logs/ihp-sg13g2/garua_tre/eco_final
TOP_FINAL = $(TOP_ORFS) FLOW_VARIANT=eco_final
TOP_FINAL_SETTINGS = ECO_FINAL_SETUP_MARGIN=0.25 ECO_FINAL_HOLD_MARGIN=0.1 ECO_FINAL_CAP_LIMIT=0.57 ECO_FINAL_KEEP_WIRES=1 \
  ECO_FINAL_REGISTER_STAGES=2 ECO_FINAL_CLOCK_SLEW=0.15 \
  ECO_FINAL_HOLD_CELLS=sg13g2_dlygate4sd1_1,sg13g2_dlygate4sd2_1,sg13g2_dlygate4sd3_1

$(TOP_STAMPS)/eco_final: $(TOP_ECO_RESULTS)/6_final.odb FORCE
	$(call top_content_stamp,$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef $(TOP_FLOW)/eco_final.tcl $(TOP_SETTINGS),$(TOP_FINAL_SETTINGS))

$(TOP_FINAL_RESULTS)/6_final.odb: $(TOP_STAMPS)/eco_final
	$(call top_stage,top-stage-eco-final)

top-stage-eco-final:
	mkdir -p $(TOP_FINAL_RESULTS) $(TOP_FINAL_LOGS)
	rm -f $(TOP_FINAL_RESULTS)/* $(TOP_FINAL_LOGS)/*
	$(TOP_FINAL) run RUN_SCRIPT=$(TOP_FLOW)/eco_final.tcl ECO_SOURCE=$(TOP_ECO_RESULTS)/6_final.odb $(TOP_FINAL_SETTINGS) \
	  ECO_SPEF=$(TOP_ECO_RESULTS)/6_final.spef RUN_LOG_NAME_STEM=5_1_eco_final > /dev/null
	grep -h "^top final eco" $(TOP_FINAL_LOGS)/5_1_eco_final.log; grep -q "^top final eco: done" $(TOP_FINAL_LOGS)/5_1_eco_final.log
	$(TOP_FINAL) NUM_CORES=6 do-5_2_route
	$(TOP_FINAL) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_STAMPS)/eco_final_gds: $(TOP_FINAL_RESULTS)/6_final.odb FORCE
	$(call top_content_stamp,$(TOP_FINAL_RESULTS)/6_final.odb $(wildcard $(TOP_PARTITION_VIEWS)/6_final.gds))

$(TOP_FINAL_RESULTS)/6_final.gds: $(TOP_STAMPS)/eco_final_gds
	$(call top_stage,top-stage-eco-final-gds)

top-stage-eco-final-gds:
	$(TOP_FINAL) do-gds $(TOP_GDS_EMPTY)

top-eco: $(TOP_FINAL_RESULTS)/6_final.gds
	grep -h "DRT-0198\|Number of violations\|antenna violations" $(TOP_FINAL_LOGS)/5_2_route.log | tail -4
	for file in 6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.sdc 6_final.spef; do \
	  cp $(TOP_FINAL_RESULTS)/$$file $(TOP_RESULTS)/$$file || exit 1; \
	done

.PHONY: top-eco top-stage-synth top-stage-floorplan top-stage-place top-stage-cts top-stage-grt top-stage-route
.PHONY: top-stage-eco top-stage-eco-route top-stage-eco-final top-stage-eco-final-gds

# Floorplan check
# First on the bad case, which must fail every check that it names, then the
# top's supply connections, then the placed partition (CI's global placement
# unless told) and the placed top.
TOP_CHECK = $(TOP_PYTHON) $(TOP_ROOT)/tests/check_floorplan.py
TOP_BAD_CASE = $(TOP_ROOT)/tests/cases/floorplan_bad
TOP_BAD_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(TOP_BAD_CASE)/tre_partition.lef
# The partition's check reads its global placement, which only its base run has.
TOP_CHECK_PARTITION ?= $(or $(PARTITION_RESULTS),$(TOP_ROOT)/build/tre_partition/results/ihp-sg13g2/tre_partition/base)/3_3_place_gp.odb

top-ci: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_REPORTS)
	if $(TOP_CHECK) --partition $(TOP_BAD_CASE)/partition.def --partition-config $(TOP_BAD_CASE)/partition_config.mk \
	    --top $(TOP_BAD_CASE)/top.def --top-config $(TOP_BAD_CASE)/top_config.mk \
	    $(addprefix --lef ,$(TOP_BAD_LEFS)) > $(TOP_REPORTS)/floorplan_bad.txt 2>&1; then \
	  echo "check_floorplan.py passed the bad case"; exit 1; \
	fi
	grep '^FAIL' $(TOP_REPORTS)/floorplan_bad.txt | cut -d: -f1 | sort > $(TOP_REPORTS)/floorplan_bad.fails
	sort $(TOP_BAD_CASE)/expected_fails.txt | diff - $(TOP_REPORTS)/floorplan_bad.fails
	TOP_ODB=$(TOP_RESULTS)/3_place.odb $(TOP_OPENROAD) $(TOP_FLOW)/check_grid.tcl > $(TOP_REPORTS)/grid_check.txt 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/grid_check.txt; exit 1; }
	$(TOP_CHECK) --partition $(TOP_CHECK_PARTITION) --top $(TOP_RESULTS)/3_place.odb \
	  > $(TOP_REPORTS)/floorplan_check.txt 2>&1; status=$$?; grep -E '^(PASS|FAIL|SKIP)|passed' $(TOP_REPORTS)/floorplan_check.txt; exit $$status

# Checks on the final layout
# Each level's netlist and parasitics as sign-off writes them, the
# partition's read once for each instance. Each check first meets a bad case
# that it must fail for the reason named, then runs on the layout.
TOP_SIGNOFF ?= $(TOP_ROOT)/build/signoff/garua_tre
PARTITION_SIGNOFF ?= $(TOP_ROOT)/build/signoff/tre_partition
TOP_NETLISTS = --top-netlist $(TOP_SIGNOFF)/layout/final.v --partition-netlist $(PARTITION_SIGNOFF)/layout/final.v
TOP_LEVEL_VIEWS = $(TOP_NETLISTS) --top-spef $(TOP_SIGNOFF)/parasitics/CORNER.spef \
  --partition-spef $(PARTITION_SIGNOFF)/parasitics/CORNER.spef
TOP_BAD = $(TOP_REPORTS)/bad_cases

.PHONY: top-clock-tree top-flat-timing velocity-loop top-topmetal2 top-checks

top-clock-tree:
	mkdir -p $(TOP_BAD)
	python3 $(TOP_ROOT)/tests/clock_tree/make_case.py $(PARTITION_SIGNOFF)/parasitics/CORNER.spef \
	  $(TOP_ROOT)/constraints $(TOP_BAD)/clock_tree
	if python3 $(TOP_ROOT)/tests/clock_tree/check_clock_tree.py $(TOP_NETLISTS) \
	    --top-spef $(TOP_SIGNOFF)/parasitics/CORNER.spef --partition-spef $(TOP_BAD)/clock_tree/CORNER.spef \
	    --sdc-dir $(TOP_BAD)/clock_tree/constraints --corners slow --modes full_speed > $(TOP_BAD)/clock_tree.txt; then \
	  echo "check_clock_tree.py passed the bad case"; exit 1; fi
	grep -q '^full_speed *slow *u_part0 .*0\.200  FAIL$$' $(TOP_BAD)/clock_tree.txt
	python3 $(TOP_ROOT)/tests/clock_tree/check_clock_tree.py $(TOP_LEVEL_VIEWS) --reports $(TOP_REPORTS)/clock_tree \
	  > $(TOP_REPORTS)/clock_tree.txt; status=$$?; cat $(TOP_REPORTS)/clock_tree.txt; exit $$status

top-flat-timing:
	mkdir -p $(TOP_BAD)
	python3 $(TOP_ROOT)/tests/flat_timing/make_case.py $(TOP_SIGNOFF)/layout/final.v \
	  $(TOP_SIGNOFF)/parasitics/CORNER.spef $(TOP_BAD)/flat_timing
	if python3 $(TOP_ROOT)/tests/flat_timing/check_flat_timing.py $(TOP_NETLISTS) \
	    --top-spef $(TOP_BAD)/flat_timing/CORNER.spef --partition-spef $(PARTITION_SIGNOFF)/parasitics/CORNER.spef \
	    --corners slow --modes full_speed > $(TOP_BAD)/flat_timing.txt; then \
	  echo "check_flat_timing.py passed the bad case"; exit 1; fi
	grep -q '^full_speed *slow *velocity *setup .*FAIL$$' $(TOP_BAD)/flat_timing.txt
	python3 $(TOP_ROOT)/tests/flat_timing/check_flat_timing.py $(TOP_LEVEL_VIEWS) --reports $(TOP_REPORTS)/flat_timing \
	  > $(TOP_REPORTS)/flat_timing.txt; status=$$?; cat $(TOP_REPORTS)/flat_timing.txt; exit $$status

velocity-loop:
	mkdir -p $(TOP_BAD)
	python3 $(TOP_ROOT)/tests/velocity_loop/make_case.py $(TOP_SIGNOFF)/layout/final.v $(TOP_BAD)/velocity_loop.v
	if python3 $(TOP_ROOT)/tests/velocity_loop/check_velocity_loop.py --top-netlist $(TOP_BAD)/velocity_loop.v \
	    --partition-netlist $(PARTITION_SIGNOFF)/layout/final.v > $(TOP_BAD)/velocity_loop.txt; then \
	  echo "check_velocity_loop.py passed the bad case"; exit 1; fi
	grep -q '^phase, other partition .* 9  FAIL$$' $(TOP_BAD)/velocity_loop.txt
	python3 $(TOP_ROOT)/tests/velocity_loop/check_velocity_loop.py $(TOP_NETLISTS) \
	  > $(TOP_REPORTS)/velocity_loop.txt; status=$$?; cat $(TOP_REPORTS)/velocity_loop.txt; exit $$status

# First on two small layouts, one of which must fail, then on the top's GDS.
# The checks read the layout as it stands and never rebuild it.
top-topmetal2:
	test -s $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_REPORTS)/topmetal2
	$(PYTHON_EXE) $(TOP_ROOT)/tests/topmetal2/make_case.py $(TOP_REPORTS)/topmetal2/bad.gds $(TOP_REPORTS)/topmetal2/good.gds
	if $(PYTHON_EXE) $(TOP_ROOT)/tests/topmetal2/check_topmetal2.py $(TOP_REPORTS)/topmetal2/bad.gds; then \
	  echo "check_topmetal2.py passed the bad case"; exit 1; fi
	$(PYTHON_EXE) $(TOP_ROOT)/tests/topmetal2/check_topmetal2.py $(TOP_REPORTS)/topmetal2/good.gds
	$(PYTHON_EXE) $(TOP_ROOT)/tests/topmetal2/check_topmetal2.py $(TOP_RESULTS)/6_final.gds > $(TOP_REPORTS)/topmetal2.txt; \
	  status=$$?; cat $(TOP_REPORTS)/topmetal2.txt; exit $$status

top-checks: top-topmetal2 top-clock-tree top-flat-timing velocity-loop

# Layout picture of the final top (runs/garua_tre_routed.png is a copy)
.PHONY: top-picture
top-picture:
	test -s $(TOP_RESULTS)/6_final.odb
	$(TOP_PYTHON) $(TOP_FLOW)/picture.py $(TOP_RESULTS)/6_final.odb $(TOP_REPORTS)/garua_tre_routed.png > /dev/null
	test -s $(TOP_REPORTS)/garua_tre_routed.png
