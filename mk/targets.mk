# Layout targets on the final databases of both levels

TARGETS_SLICE_DB ?= $(BUILD)/zrop_slice/results/asap7/zrop_slice/base/6_final.odb
TARGETS_TOP_DB   ?= $(BUILD)/zrop_top/results/asap7/zrop_top/base/6_final.odb
TARGETS_OUT       = $(BUILD)/targets
layout_targets    = openroad -exit -no_init -no_splash scripts/check_layout_targets.tcl

.PHONY: targets targets-selftest
targets:
	DB=$(TARGETS_SLICE_DB) LEVEL=zrop_slice $(layout_targets)
	DB=$(TARGETS_TOP_DB) LEVEL=zrop_top $(layout_targets)

# One level broken by tests/cases/targets_bad.tcl: the check must exit
# nonzero and fail every listed target.
# $(call targets_fault,LEVEL,DB,TARGET NAMES)
define targets_fault
	@test -f $(2) || { echo "targets-selftest: no database at $(2)"; exit 1; }
	DB=$(2) LEVEL=$(1) BAD_DB=$(TARGETS_OUT)/$(1)_bad.odb \
	  openroad -exit -no_init -no_splash tests/cases/targets_bad.tcl > $(TARGETS_OUT)/$(1)_bad.log 2>&1 \
	  || { cat $(TARGETS_OUT)/$(1)_bad.log; exit 1; }
	@status=0; DB=$(TARGETS_OUT)/$(1)_bad.odb LEVEL=$(1) $(layout_targets) > $(TARGETS_OUT)/$(1)_check.log 2>&1 || status=$$?; \
	cat $(TARGETS_OUT)/$(1)_check.log; \
	if [ $$status -eq 0 ]; then echo "targets-selftest: $(1) passed on the bad database"; exit 1; fi; \
	for target in $(3); do \
	  grep -q "^$$target .* FAIL$$" $(TARGETS_OUT)/$(1)_check.log || { echo "targets-selftest: $$target did not fail on $(1)"; exit 1; }; \
	done; \
	echo "targets-selftest: $(1) failed as expected on $(3)"
endef

targets-selftest:
	@mkdir -p $(TARGETS_OUT)
	$(call targets_fault,zrop_slice,$(TARGETS_SLICE_DB),hold_buffer_area slvt_share utilization)
	$(call targets_fault,zrop_top,$(TARGETS_TOP_DB),hold_buffer_area slvt_share slice_orientation slice_row slice_channels strip_aspect)

# Unit positions on the placed top
# Global placement's database, the last one with the fences
UNITS_DB ?= $(BUILD)/zrop_top/results/asap7/zrop_top/base/3_3_place_gp.odb
unit_positions = openroad -exit -no_init -no_splash scripts/unit_positions.tcl

.PHONY: unit-positions unit-positions-selftest
unit-positions:
	@mkdir -p $(TARGETS_OUT)
	@status=0; DB=$(UNITS_DB) $(unit_positions) > $(TARGETS_OUT)/unit_positions.txt 2>&1 || status=$$?; \
	cat $(TARGETS_OUT)/unit_positions.txt; exit $$status

unit-positions-selftest:
	@mkdir -p $(TARGETS_OUT)
	DB=$(UNITS_DB) BAD_DB=$(TARGETS_OUT)/units_bad.odb openroad -exit -no_init -no_splash tests/cases/unit_positions_bad.tcl
	@status=0; DB=$(TARGETS_OUT)/units_bad.odb $(unit_positions) > $(TARGETS_OUT)/units_bad.log 2>&1 || status=$$?; \
	cat $(TARGETS_OUT)/units_bad.log; \
	if [ $$status -eq 0 ]; then echo "unit-positions-selftest: passed on the bad database"; exit 1; fi; \
	grep -q " FAIL$$" $(TARGETS_OUT)/units_bad.log || { echo "unit-positions-selftest: no unit failed"; exit 1; }; \
	echo "unit-positions-selftest: failed as expected"
