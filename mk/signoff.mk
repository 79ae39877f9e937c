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
