# Mollendo-ZROP build

FLOW_HOME      ?= /opt/orfs/flow
# Runs use 8 threads beside the simulations on the 15 cores. The count is
# part of every stage's stamp, so results repeat exactly.
NUM_CORES      ?= 8
BUILD          ?= build
SLICE_FILELIST ?= rtl/slice.f
TOP_FILELIST   ?= rtl/top.f
PYTHON_EXE     ?= python3

.PHONY: all
all: place

include $(wildcard mk/*.mk) $(wildcard flow/*/route.mk) $(wildcard flow/*/eco.mk)

# Flow settings given on make's command line, because the platform
# overwrites DONT_USE_CELLS. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS call for one block: $(call orfs,BLOCK[,SLICE_VIEW_DIR[,THREADS]]) TARGETS
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	PROJECT_ROOT=$(CURDIR) \
	SLICE_FILELIST=$(abspath $(SLICE_FILELIST)) \
	TOP_FILELIST=$(abspath $(TOP_FILELIST)) \
	SLICE_VIEWS=$(CURDIR)/$(if $(2),$(2),$(SLICE_VIEWS)) \
	SLICE_GDS=$(CURDIR)/$(BUILD)/zrop_slice/results/asap7/zrop_slice/base/6_final.gds \
	NUM_CORES=$(or $(3),$(NUM_CORES)) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = $(BUILD)/$(1)/results/asap7/$(1)/base
stage   = STAGE_SETTINGS='$(or $(6),$(NUM_CORES)) $(DONT_USE_CELLS)' flow/stage.sh $(BUILD)/$(1) $(2) $(3) '$(4)' '$(5)' --

FLOW_COMMON = flow/synth.mk
SLICE_SDC   = constraints/zrop_slice.sdc constraints/zrop_slice_scan.sdc
TOP_SDC     = constraints/zrop_top.sdc constraints/zrop_top_scan.sdc
SLICE_RTL   = $(shell PROJECT_ROOT=$(CURDIR) flow/lib/filelist.sh $(SLICE_FILELIST))
TOP_RTL     = $(shell PROJECT_ROOT=$(CURDIR) flow/lib/filelist.sh -x zrop_slice $(SLICE_FILELIST) $(TOP_FILELIST))
# The top is floorplanned and placed against the placed slice's views, and
# from its clock tree to its detailed route it reads the views of the slice
# with its tree built, so that it can go ahead while the slice is routed. Its
# ECO, its finishing report and sign-off read the routed slice's views.
SLICE_VIEWS = $(BUILD)/zrop_slice/views
EARLY_VIEWS = $(BUILD)/zrop_slice/views/placed
TREE_VIEWS  = $(BUILD)/zrop_slice/views/cts

# Per-block stage inputs beyond the upstream stage
synth_inputs_zrop_slice = $(FLOW_COMMON) flow/zrop_slice/config.mk $(SLICE_SDC) $(SLICE_FILELIST) $(SLICE_RTL)
synth_inputs_zrop_top   = $(FLOW_COMMON) flow/zrop_top/config.mk $(TOP_SDC) $(SLICE_FILELIST) $(TOP_FILELIST) $(TOP_RTL) \
	$(EARLY_VIEWS)/zrop_slice.lef
floorplan_inputs = flow/$(1)/outline.mk flow/$(1)/floorplan.tcl flow/lib/floorplan.tcl flow/scan_swap.tcl
pdn_inputs       = flow/$(1)/pdn.tcl
cts_inputs       = $(cts_views_$(1)) flow/backend.mk flow/$(1)/backend.mk flow/$(1)/cts_pre.tcl flow/$(1)/cts.tcl flow/lib/sram_clock.tcl flow/lib/branches.tcl $(wildcard flow/$(1)/htree.tcl) $(cts_lib_$(1))
route_inputs     = $(wildcard flow/$(1)/route.tcl flow/$(1)/grt.tcl flow/$(1)/htree_route.tcl)
final_inputs     = $(wildcard flow/$(1)/final.tcl) $(final_views_$(1))
place_inputs     = flow/$(1)/config.mk flow/common.mk flow/lib/connect_supplies.tcl $(place_lib_$(1))

# Synthesis and the floorplan read only the slice's LEF, placement its timing too
place_views_zrop_top = $(EARLY_VIEWS)/zrop_slice_slow.lib $(EARLY_VIEWS)/zrop_slice_fast.lib
cts_views_zrop_top = $(TREE_VIEWS)/zrop_slice.lef $(TREE_VIEWS)/zrop_slice_slow.lib $(TREE_VIEWS)/zrop_slice_fast.lib
place_lib_zrop_top = flow/zrop_top/resize_pre.tcl flow/lib/fences.tcl
cts_lib_zrop_top   = flow/lib/clock_balance.tcl
final_views_zrop_top = $(BUILD)/zrop_slice/results/asap7/zrop_slice/base/6_final.gds $(eco_views_zrop_top)

# The ECO and the finishing report read the routed slice's views, as sign-off
# does. The tree's views ask 22 ps less setup of flush_in at SS than the
# routed slice's (37.8 against 59.7 ps), so a repair against them can leave
# misses that only sign-off and flat timing see.
eco_views_zrop_top = $(SLICE_VIEWS)/zrop_slice.lef $(SLICE_VIEWS)/zrop_slice_slow.lib $(SLICE_VIEWS)/zrop_slice_fast.lib

# Both levels route globally with their own scripts (see zrop_*/grt.tcl)
grt_run_zrop_slice = run RUN_SCRIPT=$(CURDIR)/flow/zrop_slice/grt.tcl RUN_LOG_NAME_STEM=5_1_grt
grt_run_zrop_top   = run RUN_SCRIPT=$(CURDIR)/flow/zrop_top/grt.tcl RUN_LOG_NAME_STEM=5_1_grt

# Stages of one block
define block_stages
.PHONY: $(2)-synth $(2)-floorplan $(2)-pdn $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-eco $(2)-final \
	$(2)-timing $(2)-image $(2)-final-image
$(2)-synth: $(3)
	@PROJECT_ROOT=$(CURDIR) flow/lib/filelist.sh $(4) > /dev/null
	$(call stage,$(1),synth,$(call results,$(1))/1_synth.odb,,$(synth_inputs_$(1))) \
	  $(call orfs,$(1),$(EARLY_VIEWS)) do-yosys-canonicalize do-yosys do-1_synth

$(2)-floorplan: $(2)-synth
	$(call stage,$(1),floorplan,$(call results,$(1))/2_3_floorplan_tapcell.odb,synth,$(call floorplan_inputs,$(1)) $(call place_inputs,$(1))) \
	  $(call orfs,$(1),$(EARLY_VIEWS)) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(2)-pdn: $(2)-floorplan
	$(call stage,$(1),pdn,$(call results,$(1))/2_floorplan.odb,floorplan,$(call pdn_inputs,$(1))) \
	  $(call orfs,$(1),$(EARLY_VIEWS)) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(2)-place: $(2)-pdn
	$(call stage,$(1),place,$(call results,$(1))/3_place.odb,pdn,$(call place_inputs,$(1)) flow/lib/scan_stitch.tcl flow/lib/branches.tcl $(place_views_$(1))) \
	  $(call orfs,$(1),$(EARLY_VIEWS)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(2)-cts: $(2)-place
	$(call stage,$(1),cts,$(call results,$(1))/4_cts.odb,place,$(call cts_inputs,$(1))) \
	  $(call orfs,$(1),$(TREE_VIEWS)) do-4_1_cts do-4_cts

$(2)-grt: $(2)-cts
	$(call stage,$(1),grt,$(call results,$(1))/5_1_grt.odb,cts,$(call route_inputs,$(1))) \
	  $(call orfs,$(1),$(TREE_VIEWS)) $(or $(grt_run_$(1)),do-5_1_grt)

$(2)-route: $(2)-grt
	$(call stage,$(1),route,$(call results,$(1))/5_route.odb,grt,$(wildcard flow/$(1)/route.mk),$(route_cores_$(1))) \
	  $(call orfs,$(1),$(TREE_VIEWS),$(route_cores_$(1))) $(route_settings_$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair on the routed database's extracted parasitics and a routing ECO of
# the nets it changed (lib/eco_route.tcl), written as 5_4_eco.odb
$(2)-eco: $(2)-route
	$(call stage,$(1),eco,$(call results,$(1))/5_4_eco.odb,route,flow/lib/eco_route.tcl flow/lib/eco_split.tcl flow/lib/eco_clock.tcl flow/backend.mk flow/$(1)/backend.mk $(wildcard flow/$(1)/eco.mk flow/$(1)/eco_unroute_pins.txt) $(eco_views_$(1))) \
	  $(call orfs,$(1)) $(eco_settings_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco

# The ECO has placed the fill already and the platform has no metal fill, so
# its database stands in for 6_1_fill.odb.
$(2)-final: $(2)-eco
	$(call stage,$(1),final,$(call results,$(1))/6_final.gds,eco,$(call final_inputs,$(1))) \
	  sh -c 'cd "$$$$1" && cp 5_4_eco.odb 6_1_fill.odb && cp 5_4_eco.sdc 6_1_fill.sdc && \
	    cp 5_4_eco.sdc 6_final.sdc && cd "$$$$2" && shift 2 && exec "$$$$@"' final \
	  $(call results,$(1)) $(CURDIR) $(call orfs,$(1)) do-6_report do-gds

$(2)-timing: $(2)-place
	$(call stage,$(1),timing,$(BUILD)/$(1)/reports/placed_timing_ss.txt,place,flow/lib/timing.tcl $(5)) \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/timing.tcl \
	  TIMING_REPORT=$(CURDIR)/$(BUILD)/$(1)/reports/placed_timing_ss.txt

$(2)-image: $(2)-place
	$(call stage,$(1),image,$(BUILD)/$(1).png,place,flow/lib/image.tcl) \
	  $(call image_run,$(1),3_place.odb,$(BUILD)/$(1).png)

$(2)-final-image: $(2)-final
	$(call stage,$(1),image_final,$(BUILD)/$(1)_final.png,final,flow/lib/image.tcl) \
	  $(call image_run,$(1),6_final.odb,$(BUILD)/$(1)_final.png)
endef

# Layout picture in the GUI without a display: $(call image_run,LEVEL,DATABASE,FILE)
image_run = env RESULTS_DIR=$(abspath $(call results,$(1))) IMAGE_DB=$(2) IMAGE_FILE=$(abspath $(3)) \
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -no_splash flow/lib/image.tcl

# Every stage, the top's detailed route included, takes 8 threads. Alone on
# the machine, the top's route took 5,993 s on 8 threads (run T31), 8,306 s
# on 14 (run T32) and 8,577 s on 8 on another machine (run T33), with the
# same result round for round.
route_cores_zrop_top = 8

$(eval $(call block_stages,zrop_slice,slice,,$(SLICE_FILELIST),$(SLICE_SDC)))
$(eval $(call block_stages,zrop_top,top,slice-views-placed,$(TOP_FILELIST),$(TOP_SDC)))
top-cts: slice-views-cts
top-eco: slice-views
top-final: slice-final

# Slice views for the top, one corner a session: $(call views,SOURCE,DIR,UPSTREAM)
define views_of
	$(foreach corner,slow fast typical,
	$(call stage,zrop_slice,views_$(3)_$(corner),$(2)/zrop_slice_$(corner).lib,$(3),flow/lib/views.tcl $(SLICE_SDC)) \
	  $(call orfs,zrop_slice) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl VIEW_CORNER=$(corner) \
	  VIEW_SOURCE=$(1) VIEW_DIR=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=views_$(3)_$(corner)
	)
endef

.PHONY: slice-views-placed slice-views slice-views-cts
slice-views-placed: slice-place
	$(call views_of,3_place,$(EARLY_VIEWS),place)

slice-views: slice-final
	$(call views_of,6_final,$(SLICE_VIEWS),final)

slice-views-cts: slice-cts
	$(call views_of,4_cts,$(TREE_VIEWS),cts)

# Both levels
.PHONY: synth place timing images final-images
synth: slice-synth top-synth
place: slice-place top-place
timing: slice-timing top-timing
images: slice-image top-image
final-images: slice-final-image top-final-image

# CI gate: the slice through global placement, then the checks in each mode
CI_LOG = $(BUILD)/zrop_slice/logs/asap7/zrop_slice/base
CI_FAILURES = CI FAIL|unconstrained endpoint|\] .* not found\.|STA-0471

.PHONY: ci-place
ci-place: slice-place
	@for mode in flow func shift; do \
	  $(call orfs,zrop_slice) run RUN_SCRIPT=$(CURDIR)/flow/lib/ci_checks.tcl \
	    CI_MODE=$$mode RUN_LOG_NAME_STEM=ci_checks_$$mode > /dev/null || exit 1; \
	  if grep -E '$(CI_FAILURES)' $(CI_LOG)/ci_checks_$$mode.log; then \
	    echo "ci-place: $$mode mode failed"; exit 1; \
	  fi; \
	  grep -q 'CI checks done' $(CI_LOG)/ci_checks_$$mode.log || { echo "ci-place: $$mode checks did not finish"; exit 1; }; \
	  echo "ci-place: $$mode mode clean"; \
	done

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/zrop_slice $(BUILD)/zrop_top
