# Full build and sign-off of both levels
#
# make -k signoff rebuilds every level from the RTL to GDS (stages whose
# inputs are unchanged are kept), runs the sign-off on each level and then
# the project's own checks on the final layouts. With -k, a failing check
# does not stop the others; the exit status is still nonzero.

SIGNOFF_THREADS = 8
PARTITION_SIGNOFF_OUT = build/signoff/tre_partition
TOP_SIGNOFF_OUT = build/signoff/garua_tre

.PHONY: signoff partition-build partition-signoff top-build top-signoff signoff-checks

# Partition: base flow to GDS, ECO rounds, views one corner a session
partition-build: partition-place partition-cts partition-grt partition-route partition-final \
    partition-eco partition-eco-views

partition-signoff: partition-build
	signoff run signoff/tre_partition.toml -D final=$(PARTITION_FINAL) -j $(SIGNOFF_THREADS) --out $(PARTITION_SIGNOFF_OUT) --record

# Top on the partition's final views
top-build: partition-eco-views
	$(MAKE) --no-print-directory top-route top-eco

top-signoff: top-build
	signoff run signoff/garua_tre.toml -D final=$(PARTITION_FINAL) -j $(SIGNOFF_THREADS) --out $(TOP_SIGNOFF_OUT) --record

signoff: partition-signoff top-signoff signoff-checks

# The flat, clock-tree and loop checks read both sign-off runs' netlists and
# parasitics, so they follow them.
signoff-checks: top-signoff scan-shift rate-switch-netlist pin-order-check
	$(MAKE) --no-print-directory top-checks TOP_SIGNOFF=$(CURDIR)/$(TOP_SIGNOFF_OUT) \
	  PARTITION_SIGNOFF=$(CURDIR)/$(PARTITION_SIGNOFF_OUT)
	$(OPENROAD) -python -exit -threads 4 tests/check_floorplan.py --final --partition $(PARTITION_ECO_RESULTS)/6_final.odb \
	  --top $(TOP_RESULTS)/6_final.odb

# Project checks on the final netlists and layouts
.PHONY: scan-shift rate-switch-netlist
pin-order-check: top-signoff
scan-shift: partition-build top-build
	tests/scan_shift/run.sh $(PARTITION_ECO_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v

# The switch with SDF delays on the core clock's cone, and the beats of
# every window across the switches on the whole netlists without delays
# A failure passes here only while signoff/pending lists it.
rate-switch-netlist: top-signoff
	$(MAKE) --no-print-directory rate-switch-sdf HANDOFF_PARTITION_SIGNOFF=$(CURDIR)/$(PARTITION_SIGNOFF_OUT) \
	  HANDOFF_TOP_SIGNOFF=$(CURDIR)/$(TOP_SIGNOFF_OUT); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^rate_switch_sdf " signoff/pending; then echo "rate_switch_sdf: listed miss"; \
	  elif [ $$status -eq 0 ] && grep -q "^rate_switch_sdf " signoff/pending; then echo "rate_switch_sdf passes: remove its pending row"; exit 1; \
	  else exit $$status; fi
