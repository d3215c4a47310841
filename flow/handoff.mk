# Hand-off views, pin table and the rate-switch run with delays

# Inputs: the sign-off runs of both levels and the GDS that they judged
HANDOFF_OUT ?= $(CURDIR)/build/handoff
HANDOFF_WORK ?= $(CURDIR)/build/release/handoff
HANDOFF_PARTITION_SIGNOFF ?= $(CURDIR)/build/signoff/tre_partition
HANDOFF_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/garua_tre
HANDOFF_PARTITION_GDS ?= $(PARTITION_ECO_RESULTS)/6_final.gds
HANDOFF_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
HANDOFF_PARTITION_VIEWS ?= $(PARTITION_ECO_RESULTS)
HANDOFF_CONSTRAINTS ?= $(CURDIR)/constraints
HANDOFF_MODES = full_speed speed_matched
HANDOFF_CORNERS = slow typ fast

HANDOFF_LEVELS = tre_partition garua_tre
handoff_signoff = $(if $(filter tre_partition,$(1)),$(HANDOFF_PARTITION_SIGNOFF),$(HANDOFF_TOP_SIGNOFF))
handoff_gds = $(if $(filter tre_partition,$(1)),$(HANDOFF_PARTITION_GDS),$(HANDOFF_TOP_GDS))

# Corner names of the cell and SRAM Liberty
handoff_corner = $(patsubst slow,slow_1p08V_125C,$(patsubst typ,typ_1p20V_25C,$(patsubst fast,fast_1p32V_m40C,$(1))))
handoff_sram_corner = $(patsubst slow,slow_1p08V_125C,$(patsubst typ,typ_1p20V_25C,$(patsubst fast,fast_1p32V_m55C,$(1))))
HANDOFF_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
handoff_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(call handoff_corner,$(2)).lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(call handoff_sram_corner,$(2)).lib) \
  $(if $(filter garua_tre,$(1)),$(HANDOFF_PARTITION_VIEWS)/tre_partition_$(2).lib)

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(HANDOFF_OUT)/$(level)/$(level),.gds .lef .v .pg.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(level)/$(level)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(level)/$(level)_$(mode)_$(corner).lib)) \
  $(foreach mode,$(HANDOFF_MODES) scan_shift,$(HANDOFF_OUT)/$(level)/$(mode).sdc))

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	flow/handoff/manifest.py $(HANDOFF_OUT) \
	  $(foreach level,$(HANDOFF_LEVELS),$(level)=$(call handoff_signoff,$(level))=$(call handoff_gds,$(level)))

# One level's rules: copies of the signed-off files, the abstract, and a
# timing model for each mode and corner, one OpenROAD session each. A log
# with an error or a constraint that matches nothing fails the view, and the
# view is removed.
define handoff_level
# The GDS is a target of the level's flow, so it is no prerequisite here:
# the hand-off must never start a rebuild.
$(HANDOFF_OUT)/$(1)/$(1).gds: FORCE
	test -s $(call handoff_gds,$(1))
	mkdir -p $$(@D) && cmp -s $(call handoff_gds,$(1)) $$@ || cp $(call handoff_gds,$(1)) $$@

$(HANDOFF_OUT)/$(1)/$(1).v: $(call handoff_signoff,$(1))/layout/final.v
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1).pg.v: $(call handoff_signoff,$(1))/layout/final.pg.v
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_OUT)/$(1)/%.sdc: $(HANDOFF_CONSTRAINTS)/$(1)/%.sdc
	mkdir -p $$(@D) && cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_OUT)/$(1)/$(1)_$(corner).spef: $(call handoff_signoff,$(1))/parasitics/$(call handoff_corner,$(corner)).spef
	mkdir -p $$(@D) && cp $$< $$@
)

$(HANDOFF_OUT)/$(1)/$(1).lef: $(call handoff_signoff,$(1))/layout/final.odb flow/handoff/abstract.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$$< HANDOFF_OUT=$$@ $(OPENROAD) -no_splash -threads 1 -exit flow/handoff/abstract.tcl \
	  > $(HANDOFF_WORK)/$(1)_lef.log 2>&1
	if grep -E "^\[ERROR|^Error" $(HANDOFF_WORK)/$(1)_lef.log; then rm -f $$@; exit 1; fi
	grep "^handoff view" $(HANDOFF_WORK)/$(1)_lef.log

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_OUT)/$(1)/$(1)_$(mode)_$(corner).lib: $(call handoff_signoff,$(1))/layout/final.odb \
    $(call handoff_signoff,$(1))/parasitics/$(call handoff_corner,$(corner)).spef \
    $(HANDOFF_CONSTRAINTS)/$(1)/$(mode).sdc flow/handoff/timing_model.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_LIBERTY="$(call handoff_liberty,$(1),$(corner))" HANDOFF_ODB=$$< \
	  HANDOFF_SPEF=$(call handoff_signoff,$(1))/parasitics/$(call handoff_corner,$(corner)).spef \
	  HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/$(1)/$(mode).sdc HANDOFF_SDC_COPY=$(HANDOFF_WORK)/$(1)_$(mode)_$(corner).sdc \
	  HANDOFF_NAME=$(1)_$(mode)_$(corner) HANDOFF_OUT=$$@ \
	  $(OPENROAD) -no_splash -threads 1 -exit flow/handoff/timing_model.tcl > $(HANDOFF_WORK)/$(1)_$(mode)_$(corner).log 2>&1
	if grep -E "^\[ERROR|^Error|STA-0366|STA-0367|not found" $(HANDOFF_WORK)/$(1)_$(mode)_$(corner).log; then rm -f $$@; exit 1; fi
	grep -q "library ($(1)_$(mode)_$(corner))" $$@
))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Pin table of the top, committed with its generator
PIN_TABLE ?= doc/garua_tre_pins.csv
PIN_LAYOUT ?= $(TOP_RESULTS)/6_final.odb
PIN_WORK = $(CURDIR)/build/release/pin_order

.PHONY: pin-table pin-order-check
pin-table:
	$(OPENROAD) -python -no_splash -exit tests/pin_order/pin_table.py $(PIN_LAYOUT) $(PIN_TABLE)

# A stale copy, with one pin moved along its edge, must fail before the
# committed table is compared.
pin-order-check:
	mkdir -p $(PIN_WORK)
	tests/pin_order/stale_table.py $(PIN_TABLE) $(PIN_WORK)/stale.csv
	! $(OPENROAD) -python -no_splash -exit tests/pin_order/pin_table.py $(PIN_LAYOUT) $(PIN_WORK)/stale.csv --check \
	  > $(PIN_WORK)/stale.log 2>&1
	grep "^pin table: FAIL" $(PIN_WORK)/stale.log
	$(OPENROAD) -python -no_splash -exit tests/pin_order/pin_table.py $(PIN_LAYOUT) $(PIN_TABLE) --check \
	  2>&1 | grep "^pin table"

# Rate switch on the final netlists: the core clock cone with SDF from the sign-off parasitics at
# the slow and fast corners, and every detector beat on the whole design without delays
RATE_SWITCH_WORK ?= $(CURDIR)/build/release/rate_switch_sdf
.PHONY: rate-switch-sdf
rate-switch-sdf:
	RATE_SWITCH_WORK=$(RATE_SWITCH_WORK) \
	  tests/rate_switch/run.sh --sdf $(HANDOFF_PARTITION_SIGNOFF) $(HANDOFF_TOP_SIGNOFF)
