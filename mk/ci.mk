# Continuous integration, one summary line a step

CI_OUT  = $(BUILD)/ci
CI_JOBS ?= 4
SLICE_PLACED = $(BUILD)/zrop_slice/results/asap7/zrop_slice/base/3_place.odb
TOP_SYNTH    = $(BUILD)/zrop_top/results/asap7/zrop_top/base/1_2_yosys.v

.PHONY: ci ci-steps
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory -k -j 4 ci-steps; \
	  passed=$$(grep -c '^pass ' $(CI_OUT)/summary.txt); \
	  failed=$$(grep -c '^FAIL ' $(CI_OUT)/summary.txt); \
	  cat $(CI_OUT)/summary.txt; \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0 && test $$passed -gt 0

# One step: $(call ci_step,NAME,COMMAND)
ci_step = if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then echo "pass $(1)" >> $(CI_OUT)/summary.txt; \
	else echo "FAIL $(1) (see $(CI_OUT)/$(1).log)" >> $(CI_OUT)/summary.txt; tail -20 $(CI_OUT)/$(1).log; fi

# The function checks run beside the flow, two signoff runs of CI_JOBS
# threads next to one flow run of NUM_CORES threads.
ci-steps: ci-lock ci-markers ci-top-function ci-slice-function ci-flow ci-lanes ci-apb-crossing

.PHONY: ci-lock ci-markers ci-top-function ci-slice-function ci-flow
ci-lock:
	@$(call ci_step,lock,signoff lock)

# Marker summary on a good and a bad report
ci-markers:
	@$(call ci_step,markers_check_catches_faults,$(PYTHON_EXE) scripts/drc_markers.py tests/cases/drc_markers_good.rpt && \
	  ! $(PYTHON_EXE) scripts/drc_markers.py tests/cases/drc_markers_bad.rpt)

# The check list goes in through a variable: written out in the call, its
# commas split make's arguments, and only the lock check was run.
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

ci-top-function:
	@$(call ci_step,top_function,signoff run signoff/zrop_top.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_OUT)/top_function)

ci-slice-function:
	@$(call ci_step,slice_function,signoff run signoff/zrop_slice.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_OUT)/slice_function)

ci-flow:
	@$(call ci_step,slice_place,$(MAKE) --no-print-directory -j1 ci-place)
	@$(call ci_step,slice_early,signoff run signoff/zrop_slice.toml --early $(SLICE_PLACED) -j $(CI_JOBS) --out $(CI_OUT)/slice_early)
	@$(call ci_step,top_synth,$(MAKE) --no-print-directory -j1 top-synth)
	@$(call ci_step,top_early,signoff run signoff/zrop_top.toml --early $(TOP_SYNTH) -j $(CI_JOBS) --out $(CI_OUT)/top_early)
	@$(call ci_step,slice_floorplan,TARGETS=flow/zrop_slice/targets.tcl DB=$(SLICE_PLACED) FLOW_CONFIG=flow/zrop_slice/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl)
	@$(call ci_step,floorplan_check_catches_faults,DB=$(SLICE_PLACED) BAD_DB=$(CI_OUT)/floorplan_bad.odb \
	  openroad -exit -no_init -no_splash tests/cases/floorplan_bad.tcl && \
	  ! TARGETS=flow/zrop_slice/targets.tcl DB=$(CI_OUT)/floorplan_bad.odb FLOW_CONFIG=flow/zrop_slice/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl)

# The bench's cases at four lanes (mk/lanes.mk), two threads
.PHONY: ci-lanes
ci-lanes:
	@$(call ci_step,lanes4,$(MAKE) --no-print-directory lanes LANES_OUT=$(CI_OUT)/lanes LANES_JOBS=2)
	@$(call ci_step,lanes4_check_catches_faults,$(MAKE) --no-print-directory lanes-selftest LANES_OUT=$(CI_OUT)/lanes LANES_JOBS=2)

# Register crossing at a core reset (mk/apb_crossing.mk), and its self-test
.PHONY: ci-apb-crossing
ci-apb-crossing:
	@$(call ci_step,apb_crossing,CROSSING_JOBS=2 $(MAKE) --no-print-directory apb-crossing APB_CROSSING_OUT=$(CI_OUT)/apb_crossing)
	@$(call ci_step,apb_crossing_check_catches_faults,CROSSING_JOBS=2 $(MAKE) --no-print-directory apb-crossing-selftest APB_CROSSING_OUT=$(CI_OUT)/apb_crossing)
