# Register crossing at a core reset, with a split capture of the request flop

APB_CROSSING_OUT    ?= $(BUILD)/apb_crossing
APB_CROSSING_REVERT  = tests/cases/apb_crossing_revert.patch

.PHONY: apb-crossing apb-crossing-selftest
apb-crossing:
	@scripts/apb_crossing.sh $(APB_CROSSING_OUT)/rtl

# The copy with the APB side reading core_reset_seen_n directly again must
# fail, and on ENABLE coming back after the core reset
apb-crossing-selftest:
	@rm -rf $(APB_CROSSING_OUT)/reverted && mkdir -p $(APB_CROSSING_OUT)/reverted
	@cp -r rtl $(APB_CROSSING_OUT)/reverted/rtl
	@patch -s -p1 -d $(APB_CROSSING_OUT)/reverted < $(APB_CROSSING_REVERT) || \
	  { echo "apb-crossing-selftest: FAIL, $(APB_CROSSING_REVERT) does not apply to rtl/"; exit 1; }
	@status=0; scripts/apb_crossing.sh $(APB_CROSSING_OUT)/reverted/out $(APB_CROSSING_OUT)/reverted \
	  > $(APB_CROSSING_OUT)/reverted.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL point .*split capture.*: enable is 1 after the core reset' \
	    $(APB_CROSSING_OUT)/reverted/out/crossing.log; then \
	  echo "apb-crossing-selftest: PASS, the reverted copy fails: $$(grep -m1 '^CROSSING [0-9]* points' \
	    $(APB_CROSSING_OUT)/reverted/out/crossing.log | sed 's/^CROSSING //')"; \
	else \
	  tail -5 $(APB_CROSSING_OUT)/reverted.log; \
	  echo "apb-crossing-selftest: FAIL, the crossing bench did not fail the reverted copy on ENABLE (exit $$status)"; exit 1; \
	fi
