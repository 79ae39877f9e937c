# Hand-off views of both levels for chip integration, from the final databases

HANDOFF_OUT          ?= $(BUILD)/handoff
HANDOFF_SOURCE_SLICE ?= $(BUILD)/zrop_slice/results/asap7/zrop_slice/base
HANDOFF_SOURCE_TOP   ?= $(BUILD)/zrop_top/results/asap7/zrop_top/base
HANDOFF_SLICE_VIEWS  ?= $(SLICE_VIEWS)
HANDOFF_WORK          = $(HANDOFF_OUT)/work
HANDOFF_LEVELS        = zrop_slice zrop_top
HANDOFF_SLICE_FILES   = zrop_slice.lef zrop_slice_slow.lib zrop_slice_typical.lib zrop_slice_fast.lib
handoff_source        = $(if $(filter zrop_slice,$(1)),$(HANDOFF_SOURCE_SLICE),$(HANDOFF_SOURCE_TOP))

# ORFS session on hand-off inputs: $(call handoff_orfs,LEVEL)
# Its logs go under the hand-off folder, and the top reads the slice's
# hand-off views as its hard block.
handoff_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(HANDOFF_WORK))/$(1) \
	PROJECT_ROOT=$(CURDIR) \
	SLICE_FILELIST=$(abspath $(SLICE_FILELIST)) \
	TOP_FILELIST=$(abspath $(TOP_FILELIST)) \
	SLICE_VIEWS=$(abspath $(HANDOFF_OUT))/zrop_slice \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' run

# One logged step: $(call handoff_run,NAME,COMMAND)
handoff_run = ( $(2) ) < /dev/null > $(HANDOFF_WORK)/$(1).log 2>&1 || \
	{ tail -15 $(HANDOFF_WORK)/$(1).log; echo "handoff: FAIL, $(1), see $(HANDOFF_WORK)/$(1).log"; exit 1; }

# Netlists, GDS, SPEF and mode SDCs of one level: $(call handoff_level,LEVEL)
define handoff_level
	@cp -p $(call handoff_source,$(1))/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds
	@cp -p $(call handoff_source,$(1))/6_final.spef $(HANDOFF_OUT)/$(1)/$(1).spef
	@$(call handoff_run,$(1)_netlist,$(call handoff_orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/lib/handoff_netlist.tcl \
	  HANDOFF_DB=$(abspath $(call handoff_source,$(1)))/6_final.odb HANDOFF_DIR=$(abspath $(HANDOFF_OUT))/$(1) \
	  RUN_LOG_NAME_STEM=handoff_netlist)
	@cmp -s $(HANDOFF_OUT)/$(1)/$(1).v $(call handoff_source,$(1))/6_final.v || \
	  { echo "handoff: FAIL, the netlist of $(call handoff_source,$(1))/6_final.odb differs from 6_final.v beside it"; exit 1; }
	@echo "handoff: $(1) GDS, SPEF and netlists written"
	@$(PYTHON_EXE) scripts/handoff_manifest.py modes signoff/$(1).toml > $(HANDOFF_WORK)/$(1)_modes.txt
	@tab=$$(printf '\t'); while IFS=$$tab read -r mode files vars; do \
	  $(call handoff_run,$(1)_sdc_$$mode,$(call handoff_orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/lib/handoff_sdc.tcl \
	    HANDOFF_DB=$(abspath $(call handoff_source,$(1)))/6_final.odb HANDOFF_SPEF=$(abspath $(call handoff_source,$(1)))/6_final.spef \
	    HANDOFF_MODE=$$mode HANDOFF_MODE_SDC="$$files" HANDOFF_MODE_VARS="$$vars" \
	    HANDOFF_SDC_OUT=$(abspath $(HANDOFF_OUT))/$(1)/$(1)_$$mode.sdc RUN_LOG_NAME_STEM=handoff_sdc_$$mode); \
	  echo "handoff: $(1) $$mode constraints written from $$files"; \
	done < $(HANDOFF_WORK)/$(1)_modes.txt
endef

.PHONY: handoff handoff-check handoff-selftest
handoff:
	@missing=; for file in $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(call handoff_source,$(level))/6_final.,odb gds v spef)) \
	  $(addprefix $(HANDOFF_SLICE_VIEWS)/,$(HANDOFF_SLICE_FILES)); do \
	  test -s $$file || missing="$$missing $$file"; \
	done; \
	test -z "$$missing" || { echo "handoff: FAIL, missing or empty:$$missing"; exit 1; }
	@for file in $(HANDOFF_SLICE_FILES); do \
	  test $(HANDOFF_SLICE_VIEWS)/$$file -nt $(HANDOFF_SOURCE_SLICE)/6_final.odb || \
	  { echo "handoff: FAIL, $(HANDOFF_SLICE_VIEWS)/$$file is older than $(HANDOFF_SOURCE_SLICE)/6_final.odb, run make slice-views"; exit 1; }; \
	done
# A top older than the slice holds an earlier slice in its GDS and was timed against that slice's views.
	@test $(HANDOFF_SOURCE_TOP)/6_final.odb -nt $(HANDOFF_SOURCE_SLICE)/6_final.odb || test "$(HANDOFF_ALLOW_OLD_TOP)" = 1 || \
	  { echo "handoff: FAIL, $(HANDOFF_SOURCE_TOP)/6_final.odb is older than the slice's, run make top-final" \
	    "(HANDOFF_ALLOW_OLD_TOP=1 hands off the pair with a warning in the manifest)"; exit 1; }
	@test -n "$(HANDOFF_OUT)" && rm -rf $(HANDOFF_OUT)/zrop_slice $(HANDOFF_OUT)/zrop_top $(HANDOFF_OUT)/manifest.md $(HANDOFF_OUT)/check* $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_LEVELS))

# Copy the slice's views unchanged, because the top's flow and sign-off read these files.
	@for file in $(HANDOFF_SLICE_FILES); do \
	  cp -p $(HANDOFF_SLICE_VIEWS)/$$file $(HANDOFF_OUT)/zrop_slice/ && cmp -s $(HANDOFF_SLICE_VIEWS)/$$file $(HANDOFF_OUT)/zrop_slice/$$file || exit 1; \
	done
	@echo "handoff: slice LEF and Liberty copied from $(HANDOFF_SLICE_VIEWS)"
	$(call handoff_level,zrop_slice)
	$(call handoff_level,zrop_top)

	@for corner in slow typical fast; do \
	  $(call handoff_run,zrop_top_views_$$corner,$(call handoff_orfs,zrop_top) RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_RESULTS=$(abspath $(HANDOFF_SOURCE_TOP)) \
	    VIEW_DIR=$(abspath $(HANDOFF_OUT))/zrop_top RUN_LOG_NAME_STEM=handoff_views_$$corner); \
	  echo "handoff: zrop_top $$corner Liberty written"; \
	done

	@$(PYTHON_EXE) scripts/handoff_manifest.py manifest $(HANDOFF_OUT) --slice $(HANDOFF_SOURCE_SLICE) --top $(HANDOFF_SOURCE_TOP) \
	  --slice-views $(HANDOFF_SLICE_VIEWS) $(if $(filter 1,$(HANDOFF_ALLOW_OLD_TOP)),--old-top)

# Top-level timing from the hand-off files and the kit's own files only
HANDOFF_KIT             = $(FLOW_HOME)/platforms/asap7
HANDOFF_CHECK_REPORT   ?= $(HANDOFF_OUT)/check.txt
HANDOFF_CHECK_TECH_LEF ?= $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef
HANDOFF_CHECK_LEFS     ?= $(foreach vt,L R SL,$(HANDOFF_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(HANDOFF_KIT)/lef/fakeram_256x128.lef $(HANDOFF_OUT)/zrop_slice/zrop_slice.lef
# A pattern that matches nothing stays in the list, so that the check reports it missing.
HANDOFF_CHECK_LIBS     ?= $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(or $(wildcard $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*),asap7sc7p5t_$(group)_$(vt)_SS))) \
	$(HANDOFF_KIT)/lib/NLDM/fakeram_256x128.lib $(HANDOFF_OUT)/zrop_slice/zrop_slice_slow.lib
HANDOFF_CHECK_NETLIST  ?= $(HANDOFF_OUT)/zrop_top/zrop_top.v
HANDOFF_CHECK_SDC      ?= $(HANDOFF_OUT)/zrop_top/zrop_top_func.sdc
HANDOFF_CHECK_SPEF     ?= $(HANDOFF_OUT)/zrop_top/zrop_top.spef
HANDOFF_CHECK_LOG      ?= $(basename $(HANDOFF_CHECK_REPORT)).log
HANDOFF_CHECK_SECONDS  ?= 1800
handoff_check = HANDOFF_CHECK_REPORT=$(HANDOFF_CHECK_REPORT) HANDOFF_CHECK_TECH_LEF=$(HANDOFF_CHECK_TECH_LEF) \
	HANDOFF_CHECK_LEFS="$(strip $(HANDOFF_CHECK_LEFS))" HANDOFF_CHECK_LIBS="$(strip $(HANDOFF_CHECK_LIBS))" \
	HANDOFF_CHECK_NETLIST=$(HANDOFF_CHECK_NETLIST) HANDOFF_CHECK_SDC=$(HANDOFF_CHECK_SDC) HANDOFF_CHECK_SPEF=$(HANDOFF_CHECK_SPEF) \
	timeout $(HANDOFF_CHECK_SECONDS) openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/lib/handoff_check.tcl

handoff-check:
	@mkdir -p $(dir $(HANDOFF_CHECK_REPORT))
	@status=0; $(handoff_check) > $(HANDOFF_CHECK_LOG) 2>&1 || status=$$?; \
	grep -E '^(handoff-check|\[ERROR)' $(HANDOFF_CHECK_LOG); \
	if [ $$status -eq 124 ]; then \
	  echo "handoff-check: FAIL, ran past $(HANDOFF_CHECK_SECONDS) s, see $(HANDOFF_CHECK_LOG)"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q '^handoff-check: PASS' $(HANDOFF_CHECK_LOG); then \
	  grep -q '^handoff-check: FAIL' $(HANDOFF_CHECK_LOG) || tail -5 $(HANDOFF_CHECK_LOG); \
	  echo "handoff-check: failed (exit $$status), see $(HANDOFF_CHECK_LOG)"; exit 1; \
	fi

# Each target on a bad input must fail, and for the reason given. The bad
# copies are made here from a finished hand-off folder.
HANDOFF_SELFTEST = $(HANDOFF_OUT)/selftest

# $(call handoff_expect_fail,NAME,COMMAND,PATTERN[,LOG]), where the pattern
# is looked for in the command's output or in LOG
define handoff_expect_fail
	@status=0; ( $(2) ) > $(HANDOFF_SELFTEST)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "handoff-selftest: FAIL, $(1) passed"; exit 1; \
	elif ! grep -q -E '$(strip $(3))' $(or $(4),$(HANDOFF_SELFTEST)/$(1).log); then \
	  tail -5 $(HANDOFF_SELFTEST)/$(1).log; echo "handoff-selftest: FAIL, $(1) failed, but not for its fault"; exit 1; \
	fi; \
	echo "handoff-selftest: $(1) caught, $$(grep -m1 -E '$(strip $(3))' $(or $(4),$(HANDOFF_SELFTEST)/$(1).log) | cut -c1-200)"
endef

handoff-selftest:
	@test -f $(HANDOFF_OUT)/manifest.md || { echo "handoff-selftest: FAIL, no finished hand-off in $(HANDOFF_OUT), run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/top_no_spef $(HANDOFF_SELFTEST)/old_views

# The top's results without their SPEF
	@for ext in odb sdc gds v; do ln -s $(abspath $(HANDOFF_SOURCE_TOP))/6_final.$$ext $(HANDOFF_SELFTEST)/top_no_spef/; done
	$(call handoff_expect_fail,handoff_no_spef,$(MAKE) --no-print-directory handoff HANDOFF_SOURCE_TOP=$(HANDOFF_SELFTEST)/top_no_spef \
	  HANDOFF_OUT=$(HANDOFF_SELFTEST)/out,^handoff: FAIL. missing or empty: .*top_no_spef/6_final.spef)

# Slice views from before the slice's last build
	@cp -p $(addprefix $(HANDOFF_SLICE_VIEWS)/,$(HANDOFF_SLICE_FILES)) $(HANDOFF_SELFTEST)/old_views/
	@touch -d '2000-01-01' $(HANDOFF_SELFTEST)/old_views/zrop_slice_typical.lib
	$(call handoff_expect_fail,handoff_old_views,$(MAKE) --no-print-directory handoff HANDOFF_SLICE_VIEWS=$(HANDOFF_SELFTEST)/old_views \
	  HANDOFF_OUT=$(HANDOFF_SELFTEST)/out,^handoff: FAIL. .*old_views/zrop_slice_typical.lib is older than)

# The top's database cut short
	@mkdir -p $(HANDOFF_SELFTEST)/top_cut
	@for ext in sdc gds v spef; do ln -s $(abspath $(HANDOFF_SOURCE_TOP))/6_final.$$ext $(HANDOFF_SELFTEST)/top_cut/; done
	@head -c 1000000 $(HANDOFF_SOURCE_TOP)/6_final.odb > $(HANDOFF_SELFTEST)/top_cut/6_final.odb
	$(call handoff_expect_fail,handoff_cut_database,$(MAKE) --no-print-directory handoff HANDOFF_SOURCE_TOP=$(HANDOFF_SELFTEST)/top_cut \
	  HANDOFF_OUT=$(HANDOFF_SELFTEST)/out,^handoff: FAIL. zrop_top_netlist)

# A netlist with one cell of a master that no library has
	@sed '0,/ BUFx[0-9]*_ASAP7_75t_R /s// BUFx0_ASAP7_75t_R /' $(HANDOFF_OUT)/zrop_top/zrop_top.v > $(HANDOFF_SELFTEST)/zrop_top_unknown_cell.v
	@test $$(grep -c ' BUFx0_ASAP7_75t_R ' $(HANDOFF_SELFTEST)/zrop_top_unknown_cell.v) -eq 1 || { echo "handoff-selftest: FAIL, no buffer renamed"; exit 1; }
	$(call handoff_expect_fail,check_unknown_cell,$(MAKE) --no-print-directory handoff-check \
	  HANDOFF_CHECK_NETLIST=$(HANDOFF_SELFTEST)/zrop_top_unknown_cell.v HANDOFF_CHECK_REPORT=$(HANDOFF_SELFTEST)/check_unknown_cell_report.txt,\
	  ^\[ERROR [A-Z]+-[0-9]+\] .*master BUFx0_ASAP7_75t_R not found)

# The func SDC without the output delays of l2_wr_valid
	@grep -v 'set_output_delay .*get_ports {l2_wr_valid}' $(HANDOFF_OUT)/zrop_top/zrop_top_func.sdc > $(HANDOFF_SELFTEST)/zrop_top_no_l2_budget.sdc
	@test $$(grep -c 'get_ports {l2_wr_valid}' $(HANDOFF_OUT)/zrop_top/zrop_top_func.sdc) -gt \
	  $$(grep -c 'get_ports {l2_wr_valid}' $(HANDOFF_SELFTEST)/zrop_top_no_l2_budget.sdc) || { echo "handoff-selftest: FAIL, no output delay removed"; exit 1; }
	$(call handoff_expect_fail,check_unconstrained,$(MAKE) --no-print-directory handoff-check \
	  HANDOFF_CHECK_SDC=$(HANDOFF_SELFTEST)/zrop_top_no_l2_budget.sdc HANDOFF_CHECK_REPORT=$(HANDOFF_SELFTEST)/check_unconstrained_report.txt,\
	  ^unconstrained endpoint l2_wr_valid$$,$(HANDOFF_SELFTEST)/check_unconstrained_report.log)

# No SPEF at all
	$(call handoff_expect_fail,check_no_spef,$(MAKE) --no-print-directory handoff-check \
	  HANDOFF_CHECK_SPEF=$(HANDOFF_SELFTEST)/zrop_top.spef HANDOFF_CHECK_REPORT=$(HANDOFF_SELFTEST)/check_no_spef_report.txt,\
	  ^handoff-check: FAIL missing or empty: .*selftest/zrop_top.spef)
	@echo "handoff-selftest: PASS, both targets failed on every bad input"
