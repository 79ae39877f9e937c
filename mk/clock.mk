# core_clk tree targets at every corner, on the final databases and SPEFs

CLOCK_OUT    ?= $(BUILD)/clock_targets
CLOCK_TOP    = $(BUILD)/zrop_top/results/asap7/zrop_top/base
CLOCK_SLICE  = $(BUILD)/zrop_slice/results/asap7/zrop_slice/base
CLOCK_RUN    = BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
	CLOCK_TOP_SPEF=$(CLOCK_TOP)/6_final.spef \
	CLOCK_SLICE_DB=$(CLOCK_SLICE)/6_final.odb CLOCK_SLICE_SPEF=$(CLOCK_SLICE)/6_final.spef \
	scripts/clock_targets.sh

.PHONY: clock-targets clock-selftest
clock-targets:
	@CLOCK_OUT=$(CLOCK_OUT) CLOCK_TOP_DB=$(CLOCK_TOP)/6_final.odb $(CLOCK_RUN)

# The copy with a hold buffer as slice 0's leaf must fail on its tap spread.
# The slow corner alone is enough for that.
CLOCK_BAD = $(CLOCK_OUT)/selftest/zrop_top_bad.odb
clock-selftest:
	@mkdir -p $(CLOCK_OUT)/selftest
	@CLOCK_GOOD_DB=$(CLOCK_TOP)/6_final.odb CLOCK_BAD_DB=$(CLOCK_BAD) \
	  openroad -threads 1 -exit -no_init -no_splash tests/cases/clock_bad.tcl > $(CLOCK_OUT)/selftest/bad_db.log 2>&1 || \
	  { tail -5 $(CLOCK_OUT)/selftest/bad_db.log; echo "clock-selftest: FAIL, the bad copy was not written"; exit 1; }
	@status=0; CLOCK_OUT=$(CLOCK_OUT)/selftest/run CLOCK_CORNERS=slow CLOCK_TOP_DB=$(CLOCK_BAD) $(CLOCK_RUN) \
	  > $(CLOCK_OUT)/selftest/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  tail -5 $(CLOCK_OUT)/selftest/run.log; \
	  echo "clock-selftest: FAIL, the hold buffer leaf gave exit $$status, not 1"; exit 1; \
	elif ! grep -q '^FAIL slow tap spread ' $(CLOCK_OUT)/selftest/run.log; then \
	  grep -E '^FAIL' $(CLOCK_OUT)/selftest/run.log | head -5; \
	  echo "clock-selftest: FAIL, the hold buffer leaf failed, but not on the tap spread"; exit 1; \
	fi; \
	echo "clock-selftest: PASS, hold buffer leaf caught: $$(grep -m1 '^slow ' $(CLOCK_OUT)/selftest/run.log | awk '{ print "spread", $$2, "ps" }'), $$(grep -m1 'tap u_slice0' $(CLOCK_OUT)/selftest/run.log | sed 's/^ *//')"
