# The bench's cases with four lanes in every slice, against the workload at eight

LANES_OUT     ?= $(BUILD)/lanes
LANES_JOBS    ?= 2
LANES_SECONDS ?= 120
LANES_STATED  ?= 4
LANES_RUN     ?= cases
LANES_MISSES   = tests/cases/lanes4_misses.txt

# One word per run of the bench, its plusargs joined by commas, as sign-off runs them
LANES_CASES  ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("designs/zrop_top.json"))["bench"]["plusargs"]))')
LANES_PERIOD  = $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("designs/zrop_top.json"))["clocks"][0]["period_ns"])')

LANES_VERILATOR = verilator --binary --timing --assert -j $(LANES_JOBS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--x-initial unique --x-assign unique --output-split-cfuncs 1000 --top-module zrop_tb -o bench

.PHONY: lanes lanes-build lanes-run lanes-selftest

lanes: lanes-build
	@$(MAKE) --no-print-directory lanes-run

# Verilator's -G sets only the bench's own parameters, it rejects a defparam
# two levels down, and zrop_top places its slices without an override, so the
# four-lane bench compiles a copy of the RTL whose only change is the default
# of LANES in zrop_slice. Reading the RTL with -G LANES=4 gives the same
# synthesized netlist as this copy. An unsynthesized Yosys netlist of the
# four-lane slice cannot be simulated in Verilator, which reads the
# partly out-of-range select that Yosys writes for zrop_plane_eval's
# four-lane depth store as wholly out of range (SELRANGE).
lanes-build:
	@rm -rf $(LANES_OUT) && mkdir -p $(LANES_OUT)/lanes4
	@cp -r rtl $(LANES_OUT)/lanes4/rtl
	@sed -i 's/^  parameter int LANES = 8$$/  parameter int LANES = 4/' $(LANES_OUT)/lanes4/rtl/zrop_slice.sv
	@changed=$$(diff -r rtl $(LANES_OUT)/lanes4/rtl | grep -c '^[<>]'); \
	overrides=$$(grep -c 'zrop_slice *#' rtl/zrop_top.sv); \
	if [ $$changed -ne 2 ] || [ $$overrides -ne 0 ]; then \
	  echo "lanes: FAIL, the copy differs from rtl/ in $$changed lines (expected the LANES default alone), $$overrides overrides in zrop_top"; exit 1; \
	fi
	@for lanes in 4 8; do \
	  root=$(CURDIR); [ $$lanes -eq 4 ] && root=$(abspath $(LANES_OUT))/lanes4; \
	  files=$$(PROJECT_ROOT=$$root flow/lib/filelist.sh $$root/rtl/slice.f $$root/rtl/top.f) || exit 1; \
	  start=$$(date +%s); \
	  $(LANES_VERILATOR) --Mdir $(LANES_OUT)/obj$$lanes $$root/rtl/models/*.sv tb/zrop_cell_models.sv $$files tb/zrop_tb.sv \
	    > $(LANES_OUT)/build$$lanes.log 2>&1 || { tail -20 $(LANES_OUT)/build$$lanes.log; echo "lanes: FAIL, the $$lanes-lane bench does not build"; exit 1; }; \
	  echo "lanes: $$lanes-lane bench built in $$(( $$(date +%s) - start )) s"; \
	done

# Every case at four lanes, stated to the bench as +lanes=LANES_STATED, and the
# workload at eight. A run passes when it ends in BENCH PASS with no error.
lanes-run:
	@test -x $(LANES_OUT)/obj4/bench && test -x $(LANES_OUT)/obj8/bench || { echo "lanes: FAIL, run make lanes-build first"; exit 1; }
	@rm -rf $(LANES_OUT)/$(LANES_RUN) && mkdir -p $(LANES_OUT)/$(LANES_RUN)
	@printf '%s\n' $(addprefix 4:,$(LANES_CASES)) 8:+test=workload | xargs -P $(LANES_JOBS) -n 1 sh -c ' \
	  lanes=$${0%%:*}; run=$${0#*:}; stated=$(LANES_STATED); [ $$lanes -eq 8 ] && stated=8; \
	  log=$(LANES_OUT)/$(LANES_RUN)/$$lanes.$$(echo $$run | tr -d +).log; \
	  timeout $(LANES_SECONDS) $(LANES_OUT)/obj$$lanes/bench +verilator+seed+1 $$(echo $$run | tr , " ") \
	    +lanes=$$stated +period_ns=$(LANES_PERIOD) > $$log 2>&1; echo $$? > $$log.status'
	@cd $(LANES_OUT)/$(LANES_RUN) && failed=0; passed=0; \
	for log in *.log; do \
	  case=$${log%.log}; status=$$(cat $$log.status); \
	  if [ "$$status" -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q -E '^BENCH FAIL|%Error|Assertion failed' $$log; then \
	    if grep -q "^$$case " $(CURDIR)/$(LANES_MISSES); then \
	      echo "FAIL $$case passes but is listed in $(LANES_MISSES), remove its row"; failed=$$((failed + 1)); \
	    else \
	      echo "pass $$case"; passed=$$((passed + 1)); \
	    fi; \
	  else \
	    first=$$(grep -m1 -E '^FAIL |%Error|Assertion failed' $$log || tail -1 $$log); \
	    [ "$$status" -eq 124 ] && first="time-out after $(LANES_SECONDS) s"; \
	    listed=$$(grep -q "^$$case " $(CURDIR)/$(LANES_MISSES) && echo ", listed miss" || echo ", not listed"); \
	    echo "FAIL $$case$$listed: $$(grep -h -m1 '^BENCH' $$log) ($$first)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	figure() { sed -n 's/^FIGURE qp_per_kcycle //p' $$1 2>/dev/null; }; \
	four=$$(figure 4.test=workload.log); eight=$$(figure 8.test=workload.log); \
	if [ -z "$$four" ] || [ -z "$$eight" ]; then \
	  echo "FAIL throughput: no qp_per_kcycle from the workload at 4 or 8 lanes"; failed=$$((failed + 1)); \
	elif [ $$((four * 100 * 8)) -lt $$((eight * 97 * $(LANES_STATED))) ]; then \
	  echo "FAIL throughput: $$four quad-pairs per 1,000 cycles at 4 lanes, stated as $(LANES_STATED), below $$((eight * 97 * $(LANES_STATED) / 800)) (97% of $$eight at 8 lanes, scaled by $(LANES_STATED)/8)"; \
	  failed=$$((failed + 1)); \
	else \
	  echo "pass throughput: $$four quad-pairs per 1,000 cycles at 4 lanes ($$((four / 4)) per lane), $$eight at 8 lanes ($$((eight / 8)) per lane)"; \
	fi; \
	echo "lanes: $$passed runs passed, $$failed failed (logs in $(LANES_OUT)/$(LANES_RUN))"; \
	test $$failed -eq 0

# The four-lane bench told that it has eight lanes expects twice the rate it
# can reach, so the workload and the throughput comparison must both fail.
lanes-selftest:
	@status=0; $(MAKE) --no-print-directory lanes-run LANES_CASES=+test=workload LANES_STATED=8 LANES_RUN=selftest \
	  > $(LANES_OUT)/selftest.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL 4.test=workload' $(LANES_OUT)/selftest.log \
	    && grep -q '^FAIL throughput' $(LANES_OUT)/selftest.log \
	    && grep -q '^FIGURE lanes 8$$' $(LANES_OUT)/selftest/4.test=workload.log; then \
	  echo "lanes-selftest: PASS, $$(grep '^FAIL throughput' $(LANES_OUT)/selftest.log | sed 's/^FAIL //')"; \
	else \
	  cat $(LANES_OUT)/selftest.log; echo "lanes-selftest: FAIL, the run did not fail on +lanes=8 at four lanes (exit $$status)"; exit 1; \
	fi
