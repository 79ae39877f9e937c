# Full sign-off of both levels and the project checks, hours long and outside CI

SIGNOFF_JOBS ?= 8
SIGNOFF_LOG   = $(BUILD)/signoff_summary.txt

signoff_step = if ( $(2) ) > $(BUILD)/signoff_$(1).log 2>&1; then echo "pass $(1)" >> $(SIGNOFF_LOG); \
	else echo "FAIL $(1) (see $(BUILD)/signoff_$(1).log)" >> $(SIGNOFF_LOG); fi

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_LOG)
	@$(call signoff_step,slice_build,$(MAKE) --no-print-directory slice-final slice-views)
	@$(call signoff_step,slice_signoff,signoff run signoff/zrop_slice.toml -j $(SIGNOFF_JOBS))
	@$(call signoff_step,top_build,$(MAKE) --no-print-directory top-final)
	@$(call signoff_step,top_signoff,signoff run signoff/zrop_top.toml -j $(SIGNOFF_JOBS))
	@$(foreach check,targets clock-targets flat-timing scan-shift reset-sim lookup-count,\
	  $(call signoff_step,$(check),$(MAKE) --no-print-directory $(check));)
	@cat $(SIGNOFF_LOG); \
	  grep -h '^SIGNOFF' $(BUILD)/signoff_slice_signoff.log $(BUILD)/signoff_top_signoff.log; \
	  failed=$$(grep -c '^FAIL ' $(SIGNOFF_LOG)); \
	  echo "$$failed failed"; test $$failed -eq 0

# Feed points of the top's grid under its bumps (plan, "Power"), written from
# the top's floorplan into the sign-off configuration
TOP_PDN_DB = $(BUILD)/zrop_top/results/asap7/zrop_top/base/2_4_floorplan_pdn.odb

.PHONY: bump-sources
bump-sources:
	@test -f $(TOP_PDN_DB) || { echo "bump-sources: FAIL, $(TOP_PDN_DB) not built (make top-pdn)"; exit 1; }
	BUMP_DB=$(TOP_PDN_DB) BUMP_OUT=signoff/zrop_top_bumps.toml BUMP_PITCH=50 BUMP_WIDTH=16 BUMP_STEP=2 \
	  openroad -exit -no_init -no_splash scripts/bump_sources.tcl
