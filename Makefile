FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# The platform sets DONT_USE_CELLS with '=', so the list is passed on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# The flow's own steps run one at a time, also under make -j.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = build/$(1)/results/asap7/$(1)/base

# Picture of a level's placed database, each unit in its own colour
image = IMAGE_ODB=$(call results,$(1))/3_place.odb IMAGE_BOXES=build/$(1)/$(1)_placed.boxes \
	$(OPENROAD) -exit -no_init -no_splash flow/common/save_image.tcl && \
	$(PYTHON_EXE) flow/common/save_image.py build/$(1)/$(1)_placed.boxes build/$(1)/$(1)_placed.png

# Picture of a later stage's database, clock and repair buffers included
stage_image = IMAGE_ODB=$(call results,$(1))/$(2).odb IMAGE_BOXES=build/$(1)/$(1)_$(2).boxes \
	$(OPENROAD) -exit -no_init -no_splash flow/common/save_image.tcl && \
	$(PYTHON_EXE) flow/common/save_image.py build/$(1)/$(1)_$(2).boxes build/$(1)/$(1)_$(2).png

# Flow check of a level's database in each mode, one session a mode
check = $(foreach mode,func shift,$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/check_flow.tcl \
	CHECK_ODB=$(2) CHECK_MODE=$(mode) CHECK_SDC=$(CURDIR)/flow/$(1)/$(mode).sdc \
	RUN_LOG_NAME_STEM=check_$(mode)_$(basename $(2)) && ) true

# Floorplan and scan rules of a level's database
floorplan_check = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/check_floorplan.tcl CHECK_ODB=$(2) $(3) \
	RUN_LOG_NAME_STEM=check_floorplan_$(basename $(2))

TILE := corr_tile
TOP := libra_corr
TOP_RESULTS := $(call results,$(TOP))
SIGNOFF_OUT := build/signoff

# Stage that the top's views of the tile come from (3_place or 4_cts let the top start before the tile is routed)
TILE_VIEW_SOURCE ?= 6_final

# TILE
TILE_RESULTS := $(call results,$(TILE))

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-gds tile-views tile-timing tile-signoff
.PHONY: tile-check tile-floorplan-check tile-image

tile-synth:
	$(call orfs,$(TILE)) synth

tile-floorplan: tile-synth
	$(call orfs,$(TILE)) floorplan

tile-place: tile-floorplan
	$(call orfs,$(TILE)) place

tile-cts: tile-place
	$(MAKE) --no-print-directory $(TILE_RESULTS)/4_cts.odb

# The tile's tree is built by its own clock stage in place of the flow's clock_tree_synthesis step. The flow's
# later steps take 4_cts.odb and 4_cts.sdc from it.
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb
	rm -f $(TILE_RESULTS)/4_1_cts.odb
	$(call orfs,$(TILE)) run RUN_SCRIPT=$(CURDIR)/flow/common/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	cp $(TILE_RESULTS)/4_1_cts.odb $@

tile-route: tile-cts
	$(call orfs,$(TILE)) route

# The flow streams the GDS again at every call of its finish target, with a new date inside, so it is called only
# when the routed database is newer than the GDS. Sign-off of the top compares the tile's GDS with the one that the
# tile's own sign-off read.
tile-final: tile-route
	if [ ! -f $(TILE_RESULTS)/6_final.gds ] || [ $(TILE_RESULTS)/5_route.odb -nt $(TILE_RESULTS)/6_final.gds ]; then \
		$(call orfs,$(TILE)) finish; fi

tile-gds: tile-final

# The views are rewritten only when their source database changes, so that the top is not synthesized again.
TILE_VIEWS := $(addprefix $(TILE_RESULTS)/$(TILE),.lef _slow.lib _fast.lib _typical.lib)
TILE_VIEW_STAGE := $(if $(filter 6_final,$(TILE_VIEW_SOURCE)),tile-final,$(if $(filter 4_cts,$(TILE_VIEW_SOURCE)),tile-cts,tile-place))

tile-views: $(TILE_VIEW_STAGE)
	$(MAKE) --no-print-directory $(TILE_VIEWS)

# One session for each corner
$(TILE_VIEWS) &: $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb
	$(foreach corner,slow fast typical,$(call orfs,$(TILE)) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
		VIEW_CORNER=$(corner) VIEW_SOURCE=$(TILE_VIEW_SOURCE) RUN_LOG_NAME_STEM=views_$(corner) && ) true

# Routed timing and clock insertion, one session for each corner and mode
tile-timing: tile-final
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call orfs,$(TILE)) run \
		RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl REPORT_STAGE=6_final REPORT_CORNER=$(corner) \
		REPORT_MODE=$(mode) RUN_LOG_NAME_STEM=timing_$(mode)_$(corner) && )) true

tile-signoff: tile-final
	signoff run signoff/$(TILE).toml --out $(SIGNOFF_OUT)/$(TILE)

tile-check: tile-place
	$(call check,$(TILE),3_place.odb)

tile-floorplan-check: tile-place
	$(call floorplan_check,$(TILE),3_place.odb)

tile-image: tile-place
	$(call image,$(TILE))

# TOP
.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-gds top-check top-floorplan-check top-image top-ir-estimate \
	top-cts-image top-layout-image top-bumps

top-synth: tile-views
	$(call orfs,$(TOP)) synth

top-floorplan: top-synth
	$(call orfs,$(TOP)) floorplan

top-place: top-floorplan
	$(call orfs,$(TOP)) place

top-cts: top-place
	$(call orfs,$(TOP)) cts

top-route: top-cts
	$(call orfs,$(TOP)) route

# The repair on the routed and extracted database, ahead of fill. Its result takes the place of the flow's routed and
# filled database, which the flow's finish reads. Extraction runs in a session of its own, because it drops the
# router's patches.
top-eco: top-route
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_5_eco_vt.odb

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_2_route.odb flow/$(TOP)/eco.tcl flow/$(TOP)/eco_extract.tcl \
		flow/$(TOP)/clock_balance.tcl flow/common/hold_cells.tcl
	rm -f $@
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# The threshold-voltage swap on the ECO's extracted result: a pin that the ECO's reroute left over its slew or
# capacitance limit gets a faster flavour of its driver, with no cell moved and no wire changed.
$(TOP_RESULTS)/5_5_eco_vt.odb: $(TOP_RESULTS)/5_4_eco.odb flow/$(TOP)/eco_vt.tcl flow/$(TOP)/eco_extract.tcl \
		flow/common/shift_mode.tcl
	rm -f $@
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_vt_extract \
		ECO_EXTRACT_ODB=5_4_eco.odb ECO_EXTRACT_SPEF=5_5_eco_vt_before.spef
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt
	cp $@ $(TOP_RESULTS)/5_route.odb

# Fill, final report and the GDS, which needs the tile's own GDS
top-final: top-eco
	if [ ! -f $(TOP_RESULTS)/6_final.gds ] || [ $(TOP_RESULTS)/5_route.odb -nt $(TOP_RESULTS)/6_final.gds ] || \
		[ $(TILE_RESULTS)/6_final.gds -nt $(TOP_RESULTS)/6_final.gds ]; then $(call orfs,$(TOP)) finish; fi

top-gds: top-final

# Supply feed points under the SoC's bumps, for the sign-off configuration
top-bumps: top-place
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/libra_corr/bumps.tcl BUMP_ODB=3_place.odb RUN_LOG_NAME_STEM=bumps

# Static drop of the top's routed database with the flow's grid analysis, one session a rail. IR_GRID rebuilds the
# grid by another script on the same placement. The cell powers come from the last sign-off runs of both levels.
IR_ODB ?= $(TOP_RESULTS)/6_final.odb
IR_GRID ?=
IR_OUT ?= build/ir_estimate
top-ir-estimate:
	mkdir -p $(IR_OUT)
	for net in VDD VSS; do \
		IR_ODB=$(abspath $(IR_ODB)) IR_GRID=$(IR_GRID) IR_NET=$$net IR_OUT=$(abspath $(IR_OUT)) \
		IR_TILE_WATTS=$$($(PYTHON_EXE) -c "import json; print(json.load(open('$(SIGNOFF_OUT)/$(TILE)/report.json'))['figures']['power_mw'] / 1000)") \
		IR_POWER=$(SIGNOFF_OUT)/$(TOP)/power/instances.tsv IR_CONFIG=signoff/$(TOP).toml \
		$(OPENROAD) -exit -no_init -no_splash -threads 2 flow/$(TOP)/ir_estimate.tcl > $(IR_OUT)/$$net.log 2>&1 || exit 1; \
		grep -A1 "Worstcase IR drop" $(IR_OUT)/$$net.log; \
	done
	$(PYTHON_EXE) scripts/drop_map.py $(IR_OUT)

top-check: top-place
	$(call check,$(TOP),3_place.odb)

top-floorplan-check: top-place
	$(call floorplan_check,$(TOP),3_place.odb)

top-image: top-place
	$(call image,$(TOP))

top-cts-image: top-cts
	$(call stage_image,$(TOP),4_cts)

# The routed top, its units, tiles and SRAMs drawn over the top's own routing from the GDS
top-layout-image: top-final
	IMAGE_ODB=$(TOP_RESULTS)/6_final.odb IMAGE_BOXES=build/$(TOP)/$(TOP)_final.boxes \
		$(OPENROAD) -exit -no_init -no_splash flow/common/save_image.tcl
	$(PYTHON_EXE) flow/libra_corr/routed_image.py $(TOP_RESULTS)/6_final.gds \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp build/$(TOP)/$(TOP)_final.boxes build/$(TOP)/$(TOP)_routed.png

# Hold buffers of the top by path class and by unit, one line a buffer in the list
HOLD_ODB ?= $(TOP_RESULTS)/6_final.odb
HOLD_OUT ?= build/hold_classes
.PHONY: top-hold-classes
top-hold-classes: top-final
	mkdir -p $(HOLD_OUT)
	HOLD_ODB=$(abspath $(HOLD_ODB)) HOLD_LIST=$(abspath $(HOLD_OUT))/buffers.tsv \
		$(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/hold_buffers.tcl > $(HOLD_OUT)/classes.log 2>&1; \
		status=$$?; cat $(HOLD_OUT)/classes.log; exit $$status

# The same count for the tile. Its cells outside the element instances are counted under the unit "top".
TILE_HOLD_OUT ?= build/tile_hold_classes
.PHONY: tile-hold-classes
tile-hold-classes: tile-final
	mkdir -p $(TILE_HOLD_OUT)
	HOLD_ODB=$(abspath $(TILE_RESULTS))/6_final.odb HOLD_DESIGN=$(TILE) HOLD_LIST=$(abspath $(TILE_HOLD_OUT))/buffers.tsv \
		$(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/hold_buffers.tcl > $(TILE_HOLD_OUT)/classes.log 2>&1; \
		status=$$?; cat $(TILE_HOLD_OUT)/classes.log; exit $$status

# CI
# Sign-off of the sources and bench, the model's own test, the four-state reset check, the tile through global
# placement and the top through floorplan, each held to its constraints, macros, supplies and floorplan rules, and
# sign-off's early checks of both levels.
.PHONY: ci ci-function ci-model ci-xcheck ci-flow ci-top-flow ci-early

CI_STEPS := ci-function ci-model ci-xcheck ci-eco ci-flow ci-top-flow ci-early

# Every step runs even after one has failed, and the count of each closes the run.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_function

ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

ci-xcheck:
	bash tests/xcheck/run.sh

# The threshold-voltage swap stage's report parser, on a good report and on one with a line it does not know.
ci-eco:
	$(OPENROAD) -exit -no_init -no_splash tests/eco/eco_vt_parser.tcl

ci-flow:
	$(call orfs,$(TILE)) 3_3_place_gp
	$(call check,$(TILE),3_3_place_gp.odb)
	$(call floorplan_check,$(TILE),3_3_place_gp.odb)

# The top's views of the tile come from the tile's placement here, to keep CI short.
ci-top-flow:
	$(MAKE) --no-print-directory tile-views TILE_VIEW_SOURCE=3_place
	$(call orfs,$(TOP)) floorplan
	$(call check,$(TOP),2_floorplan.odb)
	$(call floorplan_check,$(TOP),2_floorplan.odb,CHECK_PINS=0)

# Needs the databases of ci-flow and ci-top-flow.
ci-early:
	signoff run signoff/$(TILE).toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/ci_early_$(TILE)
	signoff run signoff/$(TOP).toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/ci_early_$(TOP)

include flow/handoff.mk
