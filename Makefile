# Garua-TRE build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
OPENROAD ?= openroad
FORCE:
.PHONY: FORCE

# Rewrite stamp $@ only when the content of the files in $(1) or the text
# $(2) changes, so that a stage reruns on a change of content, not of date.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stage input changed: $@"; fi
endef

# ---------------------------------------------------------------------------
# Partition: tre_partition
# ---------------------------------------------------------------------------

PARTITION_VARIANT ?= base
PARTITION_WORK = $(CURDIR)/build/tre_partition
PARTITION_RESULTS = $(PARTITION_WORK)/results/ihp-sg13g2/tre_partition/$(PARTITION_VARIANT)
PARTITION_REPORTS = $(PARTITION_WORK)/reports/ihp-sg13g2/tre_partition/$(PARTITION_VARIANT)
PARTITION_LOGS = $(PARTITION_WORK)/logs/ihp-sg13g2/tre_partition/$(PARTITION_VARIANT)
PARTITION_STAMPS = $(PARTITION_WORK)/stamps/$(PARTITION_VARIANT)
PARTITION_FLOW = $(CURDIR)/flow/tre_partition

PARTITION_RTL = $(or $(PARTITION_SOURCES),$(wildcard rtl/common/*.sv rtl/partition/*.sv))
PARTITION_SDC = $(wildcard constraints/tre_partition/*.sdc)
PARTITION_SETTINGS = flow/tre_partition/config.mk flow/common/ihp.mk
# ORFS runs the do- targets of one call in the order given only without
# parallel jobs, so every call takes -j1 even under make -j.
PARTITION_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PARTITION_FLOW)/config.mk WORK_HOME=$(PARTITION_WORK) \
  FLOW_VARIANT=$(PARTITION_VARIANT) NUM_CORES=4 \
  $(if $(PARTITION_SOURCES),PARTITION_SOURCES="$(abspath $(PARTITION_SOURCES))")
PARTITION_PYTHON = $(OPENROAD) -python -exit -threads 4

# Run an OpenROAD script $(1) of flow/tre_partition in the flow's environment
# with log $(2). A check passes only if its log ends in its own pass line.
define partition_run
	$(PARTITION_ORFS) run RUN_SCRIPT=$(PARTITION_FLOW)/$(1) RUN_LOG_NAME_STEM=$(2) > /dev/null 2>&1; \
	  grep -h "^partition " $(PARTITION_LOGS)/$(2).log; \
	  grep -q "^partition check .*: pass$$" $(PARTITION_LOGS)/$(2).log
endef

# Build $@ from its stamp $< by the phony stage $(1), under the variant's
# lock. Another make in the same tree (the top's, say) may have built it
# while this one waited, and then the stage is not run again.
define partition_stage
	@mkdir -p $(PARTITION_WORK)
	flock $(PARTITION_WORK)/$(PARTITION_VARIANT).lock sh -c '[ $@ -nt $< ] || $(MAKE) --no-print-directory $(1)'
endef

# Synthesis
$(PARTITION_STAMPS)/synth: FORCE
	$(call content_stamp,$(PARTITION_RTL) $(PARTITION_SDC) $(PARTITION_SETTINGS) flow/tre_partition/keep_copies.tcl,$(PARTITION_RTL))

$(PARTITION_RESULTS)/1_synth.odb: $(PARTITION_STAMPS)/synth
	$(call partition_stage,partition-stage-synth)

partition-stage-synth:
	rm -f $(PARTITION_RESULTS)/1_*
	$(PARTITION_ORFS) synth

# Floorplan: size, ORFS floorplan with the scan swap, SRAM rows and pins, grid
PARTITION_FLOORPLAN_INPUTS = $(PARTITION_RESULTS)/1_synth.odb $(PARTITION_RESULTS)/1_synth.sdc \
  flow/tre_partition/floorplan.py flow/tre_partition/pdn.tcl flow/common/scan_swap.tcl \
  flow/common/make_tracks.tcl flow/common/fastroute.tcl signoff/tre_partition.limits.toml $(PARTITION_SETTINGS)

$(PARTITION_STAMPS)/floorplan: $(PARTITION_RESULTS)/1_synth.odb FORCE
	$(call content_stamp,$(PARTITION_FLOORPLAN_INPUTS))

$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION_STAMPS)/floorplan
	$(call partition_stage,partition-stage-floorplan)

partition-stage-floorplan:
	mkdir -p $(PARTITION_WORK)/floorplan $(PARTITION_LOGS)
	$(PARTITION_PYTHON) flow/tre_partition/floorplan.py size $(PARTITION_RESULTS)/1_synth.odb \
	  $(PARTITION_WORK)/floorplan/$(PARTITION_VARIANT).mk 2>&1 | tee $(PARTITION_LOGS)/2_0_floorplan_size.log
	$(PARTITION_ORFS) do-2_1_floorplan
	$(PARTITION_PYTHON) flow/tre_partition/floorplan.py place $(PARTITION_RESULTS)/2_1_floorplan.odb \
	  $(PARTITION_RESULTS)/2_2_floorplan_macro.odb 2>&1 | tee $(PARTITION_LOGS)/2_2_floorplan_macro.log
	test -s $(PARTITION_RESULTS)/2_2_floorplan_macro.odb
	$(PARTITION_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement, then the scan chains stitched by location
$(PARTITION_STAMPS)/global_place: $(PARTITION_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION_RESULTS)/2_floorplan.sdc \
	  flow/common/scan_stitch.tcl $(PARTITION_SETTINGS))

$(PARTITION_RESULTS)/3_3_place_gp.odb: $(PARTITION_STAMPS)/global_place
	$(call partition_stage,partition-stage-global-place)

# Pins are placed by floorplan.py, so the pin placer's step is a copy.
partition-stage-global-place:
	$(PARTITION_ORFS) do-3_1_place_gp_skip_io
	cp $(PARTITION_RESULTS)/3_1_place_gp_skip_io.odb $(PARTITION_RESULTS)/3_2_place_iop.odb
	$(PARTITION_ORFS) do-3_3_place_gp

# Repair and detailed placement
$(PARTITION_STAMPS)/place: $(PARTITION_RESULTS)/3_3_place_gp.odb FORCE
	$(call content_stamp,$(PARTITION_RESULTS)/3_3_place_gp.odb flow/common/free_scan_enable.tcl \
	  flow/common/repair_setup.tcl $(PARTITION_SETTINGS))

$(PARTITION_RESULTS)/3_place.odb: $(PARTITION_STAMPS)/place
	$(call partition_stage,partition-stage-place)

partition-stage-place:
	$(PARTITION_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: partition-stage-synth partition-stage-floorplan partition-stage-global-place partition-stage-place
.PHONY: partition-synth partition-floorplan partition-global-place partition-place partition-ci
partition-synth: $(PARTITION_RESULTS)/1_synth.odb
	$(PARTITION_PYTHON) flow/tre_partition/cell_count.py $(PARTITION_RESULTS)/1_synth.odb

partition-floorplan: $(PARTITION_RESULTS)/2_floorplan.odb

partition-global-place: $(PARTITION_RESULTS)/3_3_place_gp.odb

partition-place: $(PARTITION_RESULTS)/3_place.odb
	$(PARTITION_PYTHON) flow/tre_partition/check_floorplan.py $(PARTITION_RESULTS)/3_place.odb \
	  $(PARTITION_REPORTS)/scan_chains.txt | grep "^partition"
	PARTITION_ODB=3_place.odb $(PARTITION_ORFS) run RUN_SCRIPT=$(PARTITION_FLOW)/report_timing.tcl \
	  RUN_LOG_NAME_STEM=3_place_timing > /dev/null 2>&1; \
	  grep -h "^partition timing" $(PARTITION_LOGS)/3_place_timing.log; \
	  grep -q "^partition report timing: done" $(PARTITION_LOGS)/3_place_timing.log
	PARTITION_ODB=3_place.odb QT_QPA_PLATFORM=offscreen $(PARTITION_ORFS) run \
	  RUN_SCRIPT=$(PARTITION_FLOW)/picture.tcl RUN_LOG_NAME_STEM=3_place_picture > /dev/null 2>&1
	test -s $(PARTITION_REPORTS)/3_place.png

# Clock tree, routing and views
# These stages read route.mk, which includes config.mk, so that their settings
# can change without a new synthesis. Detailed routing alone takes 8 threads.
PARTITION_LATE = $(subst config.mk,route.mk,$(PARTITION_ORFS))
PARTITION_ROUTE_SETTINGS = flow/tre_partition/route.mk $(PARTITION_SETTINGS)

# Run report script $(1) on database $(2) at corner $(3), log stem $(4)
define partition_report
	PARTITION_ODB=$(2) $(PARTITION_LATE) CORNERS="$(3)" run RUN_SCRIPT=$(PARTITION_FLOW)/$(1) \
	  RUN_LOG_NAME_STEM=$(4) > /dev/null 2>&1; \
	  grep -h "^partition " $(PARTITION_LOGS)/$(4).log; \
	  grep -q "^partition report .*: done" $(PARTITION_LOGS)/$(4).log
endef

$(PARTITION_STAMPS)/cts: $(PARTITION_RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(PARTITION_RESULTS)/3_place.odb $(PARTITION_RESULTS)/3_place.sdc \
	  flow/tre_partition/post_cts.tcl $(PARTITION_ROUTE_SETTINGS))

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_STAMPS)/cts
	$(call partition_stage,partition-stage-cts)

partition-stage-cts:
	$(PARTITION_LATE) do-4_1_cts do-4_cts

$(PARTITION_STAMPS)/grt: $(PARTITION_RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(PARTITION_RESULTS)/4_cts.odb $(PARTITION_RESULTS)/4_cts.sdc \
	  flow/tre_partition/edge_antennas.tcl $(PARTITION_ROUTE_SETTINGS))

$(PARTITION_RESULTS)/5_1_grt.odb: $(PARTITION_STAMPS)/grt
	$(call partition_stage,partition-stage-grt)

partition-stage-grt:
	$(PARTITION_LATE) do-5_1_grt

$(PARTITION_STAMPS)/route: $(PARTITION_RESULTS)/5_1_grt.odb FORCE
	$(call content_stamp,$(PARTITION_RESULTS)/5_1_grt.odb $(PARTITION_RESULTS)/5_1_grt.sdc $(PARTITION_ROUTE_SETTINGS))

$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_STAMPS)/route
	$(call partition_stage,partition-stage-route)

partition-stage-route:
	$(PARTITION_LATE) NUM_CORES=8 do-5_2_route
	$(PARTITION_LATE) do-5_3_fillcell do-5_route do-5_route.sdc

$(PARTITION_RESULTS)/6_final.gds: $(PARTITION_RESULTS)/5_route.odb
	$(call partition_stage,partition-stage-final)

partition-stage-final:
	$(PARTITION_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

PARTITION_VIEWS = $(PARTITION_RESULTS)/tre_partition.lef \
  $(foreach corner,slow typ fast,$(PARTITION_RESULTS)/tre_partition_$(corner).lib)

$(PARTITION_VIEWS) &: $(PARTITION_RESULTS)/6_final.gds flow/tre_partition/views.tcl
	for corner in slow typ fast; do \
	  $(PARTITION_LATE) CORNERS=$$corner run RUN_SCRIPT=$(PARTITION_FLOW)/views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner > /dev/null 2>&1 || exit 1; \
	  grep -h "^partition view" $(PARTITION_LOGS)/7_views_$$corner.log; \
	done
	test -s $(PARTITION_RESULTS)/tre_partition.lef
	for corner in slow typ fast; do grep -q "library (tre_partition_$$corner)" $(PARTITION_RESULTS)/tre_partition_$$corner.lib || exit 1; done

.PHONY: partition-stage-cts partition-stage-grt partition-stage-route partition-stage-final
.PHONY: partition-cts partition-grt partition-route partition-final partition-views
partition-cts: $(PARTITION_RESULTS)/4_cts.odb
	grep -h "^partition hold" $(PARTITION_LOGS)/4_1_cts.log
	for corner in slow fast; do \
	  $(call partition_report,report_clock.tcl,4_cts.odb,$$corner,4_cts_clock_$$corner) || exit 1; \
	done
	$(call partition_report,report_timing.tcl,4_cts.odb,slow fast,4_cts_timing)

partition-grt: $(PARTITION_RESULTS)/5_1_grt.odb
	grep -h "^partition edge\|GRT-0096\|Total overflow\|total wire" $(PARTITION_LOGS)/5_1_grt.log
	$(call partition_report,report_timing.tcl,5_1_grt.odb,slow fast,5_1_grt_timing)

partition-route: $(PARTITION_RESULTS)/5_route.odb
	grep -h "DRT-0198\|Number of violations\|antenna violations" $(PARTITION_LOGS)/5_2_route.log | tail -4

partition-final: $(PARTITION_RESULTS)/6_final.gds
	for corner in slow fast; do \
	  $(call partition_report,report_clock.tcl,6_final.odb,$$corner,6_final_clock_$$corner) || exit 1; \
	done
	$(call partition_report,report_timing.tcl,6_final.odb,slow fast,6_final_timing)
	PARTITION_ODB=6_final.odb QT_QPA_PLATFORM=offscreen $(PARTITION_LATE) run \
	  RUN_SCRIPT=$(PARTITION_FLOW)/picture.tcl RUN_LOG_NAME_STEM=6_final_picture > /dev/null 2>&1
	test -s $(PARTITION_REPORTS)/6_final.png

partition-views: $(PARTITION_VIEWS)

# ECO: rounds on the routed block (flow/tre_partition/eco.tcl). Each round
# reads sign-off's extraction of the layout before it (partition_spef below),
# so that its session starts at sign-off's slack, repairs setup by sizing
# alone, and keeps the wires of every net that it does not touch, so that the
# routed layout keeps what the session reads. The first round reads base,
# each later one the round before it, and the last round's GDS and views are
# the partition's final ones. Every round buffers the SRAM outputs whose load
# is above 90% of their limit, and finds its targets from the paths of the
# database it reads.
#
# The clock steps of flow/tre_partition/eco_clock.tcl and eco_skew.tcl: the
# SRAM clock pins move to 0.3 ns ahead of the mean flop arrival, a clock pin
# further than 500 um from its driver gets a buffer halfway, each register
# that launches a failing path and keeps 0.4 ns at its own D pin is clocked
# 0.3 ns earlier, each failing endpoint whose own paths keep 0.3 ns is
# clocked one buffer later, and flops that end up more than 0.54 ns before
# the latest flop move back onto a leaf of their own tree (the partition's
# skew limit is 0.6 ns). Slews are held to 2.3 ns, loads are checked with
# scan_en free, and setup is repaired to 0.1 ns.
PARTITION_ECO_ROUNDS = eco eco2 eco3 eco4
PARTITION_ECO_SETTINGS = ECO_SRAM_LEAD=0.3 ECO_HOLD_MARGIN=0.08 ECO_SRAM_CAP_MARGIN=0.9 ECO_SRAM_CAP_LIMIT=0.064 \
  ECO_KEEP_WIRES=1 ECO_SKIP_PIN_SWAP=1 ECO_CLOCK_SPLIT_UM=500 \
  ECO_LAUNCH_LEAD=0.3 ECO_LAUNCH_PATHS=1 ECO_LAUNCH_MARGIN=0.1 \
  ECO_CAPTURE_LAG_BELOW=0.05 ECO_CAPTURE_OUT_SLACK=0.3 ECO_CAPTURE_LAG_CELL=sg13g2_buf_4 \
  ECO_SKEW_GOAL=0.54 ECO_SKEW_REHOME_UM=150 ECO_SKEW_SLACK=0.05 \
  ECO_MAX_SLEW=2.3 ECO_SCAN_LOADS=1 ECO_SETUP_MARGIN=0.1
PARTITION_ECO_SETTINGS_eco =
PARTITION_ECO_SETTINGS_eco2 =
# Round two's layout read one SRAM data input 5 ps over its slew limit at
# sign-off's extraction; round three also sizes up the driver of every SRAM
# input slower than 0.54 ns.
PARTITION_ECO_SETTINGS_eco3 = ECO_SRAM_SLEW=0.54
# Round three sized up a driver of another SRAM data input, and the hold
# repair then put a delay cell on that pin's 300 um wire (0.75 ns of slew at
# sign-off's extraction, since the session had no wire for it); round four
# buffers that cell's output in the same way.
PARTITION_ECO_SETTINGS_eco4 = ECO_SRAM_SLEW=0.54
PARTITION_ECO_SIGNOFF_SPEF_eco = 1
PARTITION_ECO_SIGNOFF_SPEF_eco2 = 1
PARTITION_ECO_SIGNOFF_SPEF_eco3 = 1
PARTITION_ECO_SIGNOFF_SPEF_eco4 = 1
PARTITION_FINAL = $(lastword $(PARTITION_ECO_ROUNDS))
PARTITION_BASE_RESULTS = $(PARTITION_WORK)/results/ihp-sg13g2/tre_partition/base
PARTITION_ECO_RESULTS = $(PARTITION_WORK)/results/ihp-sg13g2/tre_partition/$(PARTITION_FINAL)
PARTITION_ECO_LOGS = $(PARTITION_WORK)/logs/ihp-sg13g2/tre_partition/$(PARTITION_FINAL)
partition_eco_make = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PARTITION_FLOW)/route.mk WORK_HOME=$(PARTITION_WORK) FLOW_VARIANT=$(1) NUM_CORES=4 \
  ECO_BASE_RESULTS=$(PARTITION_WORK)/results/ihp-sg13g2/tre_partition/$(2) $(PARTITION_ECO_SETTINGS) $(3)
PARTITION_ECO = $(call partition_eco_make,$(PARTITION_FINAL),,$(PARTITION_ECO_SETTINGS_$(PARTITION_FINAL)))
PARTITION_ECO_VIEWS = $(PARTITION_ECO_RESULTS)/tre_partition.lef \
  $(foreach corner,slow typ fast,$(PARTITION_ECO_RESULTS)/tre_partition_$(corner).lib)

# ---------------------------------------------------------------------------
# Top level: garua_tre. Its targets are kept in flow/garua_tre/top.mk, which
# is read once the partition's final round is known, since its rules name the
# final views.
# ---------------------------------------------------------------------------
-include flow/garua_tre/top.mk

# One round: $(1) target variant, $(2) source variant, $(3) settings of
# this round alone
define partition_eco_round
$(PARTITION_WORK)/stamps/$(1)/eco: $(PARTITION_WORK)/results/ihp-sg13g2/tre_partition/$(2)/6_final.gds FORCE \
    $(if $(PARTITION_ECO_SIGNOFF_SPEF_$(1)),$(PARTITION_WORK)/spef/$(2)/parasitics/slow_1p08V_125C.spef)
	$$(call content_stamp,$(PARTITION_WORK)/results/ihp-sg13g2/tre_partition/$(2)/6_final.odb \
	  $(PARTITION_WORK)/results/ihp-sg13g2/tre_partition/$(2)/6_final.spef \
	  flow/tre_partition/eco.tcl flow/tre_partition/eco_clock.tcl flow/tre_partition/eco_skew.tcl flow/common/fastroute.tcl $$(PARTITION_ROUTE_SETTINGS),$(PARTITION_ECO_SETTINGS)$(if $(3), $(3))$(if $(PARTITION_ECO_SIGNOFF_SPEF_$(1)), signoff-spef))

$(PARTITION_WORK)/results/ihp-sg13g2/tre_partition/$(1)/6_final.gds: $(PARTITION_WORK)/stamps/$(1)/eco
	flock $(PARTITION_WORK)/$(1).lock sh -c '[ $$@ -nt $$< ] || $$(MAKE) --no-print-directory partition-stage-$(1)'

partition-stage-$(1):
	mkdir -p $(PARTITION_WORK)/results/ihp-sg13g2/tre_partition/$(1) $(PARTITION_WORK)/logs/ihp-sg13g2/tre_partition/$(1)
	rm -f $(PARTITION_WORK)/results/ihp-sg13g2/tre_partition/$(1)/[4-5]_* \
	  $(PARTITION_WORK)/results/ihp-sg13g2/tre_partition/$(1)/6_1_* $(PARTITION_WORK)/results/ihp-sg13g2/tre_partition/$(1)/eco_*.spef
	$$(call partition_eco_make,$(1),$(2),$(3) $(if $(PARTITION_ECO_SIGNOFF_SPEF_$(1)),ECO_SPEF_DIR=$(PARTITION_WORK)/spef/$(2)/parasitics)) run RUN_SCRIPT=$(PARTITION_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_1_eco > /dev/null 2>&1; \
	  grep -h "^partition eco" $(PARTITION_WORK)/logs/ihp-sg13g2/tre_partition/$(1)/5_1_eco.log; \
	  grep -q "^partition eco: done" $(PARTITION_WORK)/logs/ihp-sg13g2/tre_partition/$(1)/5_1_eco.log
	$$(call partition_eco_make,$(1),$(2),$(3)) NUM_CORES=8 do-5_2_route
	$$(call partition_eco_make,$(1),$(2),$(3)) do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call partition_eco_make,$(1),$(2),$(3)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: partition-stage-$(1)
endef
PARTITION_ECO_INDEX = $(shell seq $(words $(PARTITION_ECO_ROUNDS)))

# Sign-off's extraction of a round (its parasitics check alone, in a folder
# of its own), which the next round reads where it sets
# PARTITION_ECO_SIGNOFF_SPEF_<round>. The extraction is the same for every
# corner. On the base layout the check fails on 22 nets with partial
# parasitics (scan inputs among them), which round one routes again, so a
# failed check is printed and its SPEF still read. A run that writes no
# SPEF stops the build.
$(PARTITION_WORK)/spef/%/parasitics/slow_1p08V_125C.spef: $(PARTITION_WORK)/results/ihp-sg13g2/tre_partition/%/6_final.gds
	mkdir -p $(PARTITION_WORK)/spef
	signoff run signoff/tre_partition.toml -D final=$* --only parasitics -j 4 --out $(PARTITION_WORK)/spef/$* \
	  > $(PARTITION_WORK)/spef/$*.log 2>&1 || grep -h "^FAIL\|^ *fail " $(PARTITION_WORK)/spef/$*.log
	tail -1 $(PARTITION_WORK)/spef/$*.log
	test -s $@ && test -s $(PARTITION_WORK)/spef/$*/parasitics/fast_1p32V_m40C.spef
$(foreach i,$(PARTITION_ECO_INDEX),$(eval $(call partition_eco_round,$(word $(i),$(PARTITION_ECO_ROUNDS)),$(word $(i),base $(PARTITION_ECO_ROUNDS)),$(PARTITION_ECO_SETTINGS_$(word $(i),$(PARTITION_ECO_ROUNDS))))))

$(PARTITION_ECO_VIEWS) &: $(PARTITION_ECO_RESULTS)/6_final.gds flow/tre_partition/views.tcl
	for corner in slow typ fast; do \
	  $(PARTITION_ECO) CORNERS=$$corner run RUN_SCRIPT=$(PARTITION_FLOW)/views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner > /dev/null 2>&1 || exit 1; \
	  grep -h "^partition view" $(PARTITION_ECO_LOGS)/7_views_$$corner.log; \
	done
	test -s $(PARTITION_ECO_RESULTS)/tre_partition.lef
	for corner in slow typ fast; do grep -q "library (tre_partition_$$corner)" $(PARTITION_ECO_RESULTS)/tre_partition_$$corner.lib || exit 1; done

.PHONY: partition-eco partition-eco-views
partition-eco: $(PARTITION_ECO_RESULTS)/6_final.gds
	grep -h "Number of violations\|antenna violations" $(PARTITION_ECO_LOGS)/5_2_route.log | tail -3
	for corner in slow fast; do \
	  PARTITION_ODB=6_final.odb $(PARTITION_ECO) CORNERS=$$corner run RUN_SCRIPT=$(PARTITION_FLOW)/report_clock.tcl \
	    RUN_LOG_NAME_STEM=6_final_clock_$$corner > /dev/null 2>&1; grep -h "^partition " $(PARTITION_ECO_LOGS)/6_final_clock_$$corner.log; \
	done
	PARTITION_ODB=6_final.odb QT_QPA_PLATFORM=offscreen $(PARTITION_ECO) run \
	  RUN_SCRIPT=$(PARTITION_FLOW)/picture.tcl RUN_LOG_NAME_STEM=6_final_picture > /dev/null 2>&1
	test -s $(PARTITION_WORK)/reports/ihp-sg13g2/tre_partition/$(PARTITION_FINAL)/6_final.png

partition-eco-views: $(PARTITION_ECO_VIEWS)

# Interpolator size trial: synthesis only, from a patched copy of the package
PARTITION_TAPS = 3 4 5 6
.PHONY: partition-taps
partition-taps:
	for taps in $(PARTITION_TAPS); do \
	  mkdir -p $(PARTITION_WORK)/taps/$$taps; \
	  sed -E 's/(localparam int INTERP_TAPS = )[0-9]+;/\1'$$taps';/' rtl/common/tre_pkg.sv > $(PARTITION_WORK)/taps/$$taps/tre_pkg.sv; \
	  grep -q "INTERP_TAPS = $$taps;" $(PARTITION_WORK)/taps/$$taps/tre_pkg.sv || exit 1; \
	  $(MAKE) --no-print-directory partition-synth PARTITION_VARIANT=taps$$taps \
	    PARTITION_SOURCES="$(filter-out rtl/common/tre_pkg.sv,$(wildcard rtl/common/*.sv rtl/partition/*.sv)) $(PARTITION_WORK)/taps/$$taps/tre_pkg.sv" \
	    | grep "^cells\|^cell area" | sed "s/^/INTERP_TAPS $$taps: /" || exit 1; \
	done

# CI: synthesis to global placement, then the design's own checks
partition-ci: $(PARTITION_RESULTS)/3_3_place_gp.odb
	for mode in full_speed speed_matched scan_shift; do \
	  PARTITION_ODB=3_3_place_gp.odb PARTITION_MODE=$$mode $(call partition_run,check_constraints.tcl,check_$$mode) || exit 1; \
	done
	PARTITION_ODB=3_3_place_gp.odb $(call partition_run,check_power.tcl,check_power)
	$(PARTITION_PYTHON) flow/tre_partition/check_floorplan.py $(PARTITION_RESULTS)/3_3_place_gp.odb \
	  $(PARTITION_REPORTS)/scan_chains.txt 0.54

# Continuous integration
include flow/ci.mk
include flow/signoff.mk
-include flow/handoff.mk
