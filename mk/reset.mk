# Four-state reset simulation and metadata lookup count

RESET_OUT ?= $(BUILD)/reset_sim

.PHONY: reset-sim lookup-count reset-selftest lookup-selftest
reset-sim:
	@scripts/reset_sim.sh reset $(RESET_OUT)/reset

lookup-count:
	@scripts/reset_sim.sh lookup $(RESET_OUT)/lookup

# The copy without the skid count reset must fail at both levels, on an unknown qp_ready
reset-selftest:
	@tests/cases/reset_bad.sh $(RESET_OUT)/reset_bad
	@status=0; scripts/reset_sim.sh reset $(RESET_OUT)/reset_bad/out $(RESET_OUT)/reset_bad \
	  > $(RESET_OUT)/reset_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "reset-selftest: FAIL, the reset simulation passed the copy without the skid count reset"; exit 1; \
	fi; \
	for level in zrop_slice zrop_top; do \
	  if ! grep -q "^RESET $$level unknown port qp_ready " $(RESET_OUT)/reset_bad/out/reset_$${level#zrop_}.log; then \
	    tail -5 $(RESET_OUT)/reset_bad.log; \
	    echo "reset-selftest: FAIL, $$level did not fail on an unknown qp_ready, see $(RESET_OUT)/reset_bad.log"; exit 1; \
	  fi; \
	done; \
	echo "reset-selftest: PASS, both levels fail on the copy: $$(grep -h '^RESET .* unknown port qp_ready ' \
	  $(RESET_OUT)/reset_bad/out/reset_slice.log $(RESET_OUT)/reset_bad/out/reset_top.log | sed 's/^RESET //' | paste -sd ';' -)"

# The copy that answers two cycles late must fail on both hits
lookup-selftest:
	@tests/cases/lookup_bad.sh $(RESET_OUT)/lookup_bad
	@status=0; scripts/reset_sim.sh lookup $(RESET_OUT)/lookup_bad/out $(RESET_OUT)/lookup_bad \
	  > $(RESET_OUT)/lookup_bad.log 2>&1 || status=$$?; \
	late=$$(grep -c -E '^LOOKUP hit.* answered in ([89]|[1-9][0-9]+) cycles' $(RESET_OUT)/lookup_bad.log); \
	if [ $$status -eq 0 ] || [ $$late -ne 2 ]; then \
	  tail -5 $(RESET_OUT)/lookup_bad.log; \
	  echo "lookup-selftest: FAIL, the lookup count did not fail both hits of the late copy (exit $$status)"; exit 1; \
	fi; \
	echo "lookup-selftest: PASS, $$(grep -E '^LOOKUP hit' $(RESET_OUT)/lookup_bad.log | sed 's/^LOOKUP //' | paste -sd ';' -)"
