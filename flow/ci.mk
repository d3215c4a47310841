# Continuous integration, the README's test command
#
# Function and lock on the RTL, the model's own tests and the directed checks,
# the partition through global placement, the top through placement with the
# floorplan check, and the early sign-off of both levels.

CI_OUT = build/ci
CI_THREADS = 8

.PHONY: ci ci-function ci-model ci-scripts ci-early

ci: ci-function ci-model ci-scripts partition-ci top-ci ci-early

ci-function:
	signoff run signoff/garua_tre.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/function

# A directed check exits 1 on a failure of the design and anything else on a
# fault of its own. A failure passes here only while signoff/pending lists it.
# A listed miss or an expected failure counts only with the check's own FAIL
# verdict as its last line (a crash also exits 1). Without the start-up
# procedure the tracking, bridge and cold-start checks must fail.
ci-model:
	python3 tests/test_model.py
	@for check in check_slip_offsets check_window_join check_bridge_velocity check_tracking check_cold_start; do \
	  python3 tests/$$check.py > $(CI_OUT)/$$check.log 2>&1; status=$$?; \
	  tail -n 1 $(CI_OUT)/$$check.log; \
	  if [ $$status -eq 0 ]; then \
	    if grep -q "^$$check " signoff/pending; then echo "$$check passes: remove its pending row"; exit 1; fi; \
	  elif [ $$status -eq 1 ] && tail -n 1 $(CI_OUT)/$$check.log | grep -q "CHECK_[A-Z_]* FAIL$$" \
	      && grep -q "^$$check " signoff/pending; then \
	    echo "$$check: listed miss"; \
	  else \
	    echo "$$check failed (exit $$status)"; exit 1; \
	  fi; \
	done
	@for check in check_bridge_velocity check_tracking check_cold_start; do \
	  python3 tests/$$check.py --reset-values > $(CI_OUT)/$$check.reset_values.log 2>&1; status=$$?; \
	  tail -n 1 $(CI_OUT)/$$check.reset_values.log; \
	  if [ $$status -ne 1 ] || ! tail -n 1 $(CI_OUT)/$$check.reset_values.log | grep -q "CHECK_[A-Z_]* FAIL$$"; then \
	    echo "$$check --reset-values must fail with exit 1 and its FAIL verdict (exit $$status)"; exit 1; fi; \
	done

# The macro pin check must fail on its bad case, with its own FAIL verdict.
ci-scripts:
	python3 tests/macro_pins/check_macro_pins.py --work $(CI_OUT)/macro_pins > $(CI_OUT)/macro_pins.log 2>&1 || \
	  { tail -40 $(CI_OUT)/macro_pins.log; exit 1; }
	tail -n 2 $(CI_OUT)/macro_pins.log
	@python3 tests/macro_pins/check_macro_pins.py --bad-case --work $(CI_OUT)/macro_pins_bad > $(CI_OUT)/macro_pins_bad.log 2>&1; status=$$?; \
	  tail -n 1 $(CI_OUT)/macro_pins_bad.log; \
	  if [ $$status -ne 1 ] || ! tail -n 1 $(CI_OUT)/macro_pins_bad.log | grep -q "^CHECK_MACRO_PINS FAIL$$"; then \
	    echo "check_macro_pins must fail on its bad case with exit 1 and its FAIL verdict (exit $$status)"; exit 1; fi
	tests/xprop/run.sh > $(CI_OUT)/xprop.log 2>&1 || { tail -20 $(CI_OUT)/xprop.log; exit 1; }
	tail -n 3 $(CI_OUT)/xprop.log
	tests/rate_switch/run.sh

ci-early: partition-ci top-ci
	signoff run signoff/tre_partition.toml -j $(CI_THREADS) --out $(CI_OUT)/early_partition \
	  --early build/tre_partition/results/ihp-sg13g2/tre_partition/base/3_3_place_gp.odb
	signoff run signoff/garua_tre.toml -j $(CI_THREADS) --out $(CI_OUT)/early_top \
	  --early build/garua_tre/results/ihp-sg13g2/garua_tre/base/3_place.odb

$(shell mkdir -p $(CI_OUT))
