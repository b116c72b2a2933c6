# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level, collected from the final databases.
HANDOFF := build/handoff

.PHONY: handoff handoff-tile handoff-top top-views top-views-compare signoff signoff-tile signoff-top own-checks

handoff: handoff-tile handoff-top

handoff-tile: tile-final tile-views
	mkdir -p $(HANDOFF)/$(TILE)
	cp $(call results,$(TILE))/6_final.gds $(call results,$(TILE))/6_final.v $(call results,$(TILE))/6_final.spef \
		$(call results,$(TILE))/$(TILE).lef $(call results,$(TILE))/$(TILE)_slow.lib \
		$(call results,$(TILE))/$(TILE)_fast.lib $(call results,$(TILE))/$(TILE)_typical.lib $(HANDOFF)/$(TILE)/
	cp flow/$(TILE)/func.sdc flow/$(TILE)/shift.sdc $(HANDOFF)/$(TILE)/

handoff-top: top-final top-views
	mkdir -p $(HANDOFF)/$(TOP)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS) $(HANDOFF)/$(TOP)/
	cp flow/$(TOP)/func.sdc flow/$(TOP)/shift.sdc $(HANDOFF)/$(TOP)/

# TOP VIEWS
# The abstract and one Liberty view for each corner, written from the final database like the tile's
TOP_VIEWS := $(addprefix $(TOP_RESULTS)/$(TOP),.lef _slow.lib _fast.lib _typical.lib)

top-views: top-final
	$(MAKE) --no-print-directory $(TOP_VIEWS)

$(TOP_VIEWS) &: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/$(TOP)/func.sdc flow/common/write_views.tcl
	$(foreach corner,slow fast typical,$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
		VIEW_CORNER=$(corner) VIEW_SOURCE=6_final RUN_LOG_NAME_STEM=views_$(corner) && ) true

# Liberty views against the top's own timing at a few ports, at the slow and fast corners
COMPARE_PORTS ?= s_warp_tdata[0] s_frame1_tdata[0] m_cost_tdata[0] m_cost_tvalid
COMPARE_VIEWS ?= $(HANDOFF)/$(TOP)
COMPARE_FIGURES := build/$(TOP)/reports/asap7/$(TOP)/base

top-views-compare: handoff-top
	rm -f $(HANDOFF)/$(TOP)/views_compare.txt
	$(foreach corner,slow fast,$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/compare_views.tcl \
		VIEW_CORNER=$(corner) COMPARE_PORTS='$(COMPARE_PORTS)' RUN_LOG_NAME_STEM=compare_views_$(corner) && ) true
	$(PYTHON_EXE) scripts/compare_views.py --views $(COMPARE_VIEWS) --figures $(COMPARE_FIGURES) \
		--out $(HANDOFF)/$(TOP)/views_compare.txt

# SIGN-OFF
# Every level from its own flow to GDS, the sign-off command on each, the project's own checks, the top's views against
# its own timing and both levels' hold buffers by path class.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures (commit the file).
# SIGNOFF_FLAGS=--release applies the release bars, which hold the figures to the committed file, so the two flags
# go to separate runs.
SIGNOFF_FLAGS ?=
signoff: signoff-tile signoff-top own-checks top-views-compare top-hold-classes tile-hold-classes

signoff-tile: handoff-tile
	signoff run signoff/$(TILE).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TILE)

signoff-top: top-final signoff-tile
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)

# Each check runs even after another has failed, and the count of each closes the run. The flat reports of the
# accumulate loops go to the top's hand-off folder as well, and a missing report counts as a failure.
FLAT_OUT := build/flat
OWN_CHECKS := \
	"bash tests/xcheck/run.sh" \
	"bash scripts/scan_shift.sh tile $(call results,$(TILE))/6_final.v" \
	"bash scripts/scan_shift.sh top $(call results,$(TOP))/6_final.v $(call results,$(TILE))/6_final.v" \
	"python3 scripts/slvt_share.py $(call results,$(TILE))/6_final.odb" \
	"python3 scripts/slvt_share.py $(call results,$(TOP))/6_final.odb" \
	"$(call floorplan_check,$(TILE),6_final.odb)" \
	"$(call floorplan_check,$(TOP),6_final.odb)" \
	$(foreach corner,slow fast,$(foreach mode,func shift,"bash scripts/flat_timing.sh --corner $(corner) --mode $(mode) \
		--top-spef $(call results,$(TOP))/6_final.spef --tile-spef $(call results,$(TILE))/6_final.spef \
		--out $(FLAT_OUT) $(FLAT_OUT)/$(TOP).v $(FLAT_OUT)/$(TILE).v"))

FLAT_REPORTS := $(foreach corner,slow fast,$(foreach mode,func shift,$(FLAT_OUT)/accumulate_loops_$(mode)_$(corner).rpt))

own-checks: handoff
	bash scripts/flat_timing.sh netlist $(call results,$(TOP))/6_final.odb $(FLAT_OUT)/$(TOP).v
	bash scripts/flat_timing.sh netlist $(call results,$(TILE))/6_final.odb $(FLAT_OUT)/$(TILE).v
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if eval "$$check"; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own check failed: $$check"; fi; \
	done; \
	mkdir -p $(HANDOFF)/$(TOP); \
	for report in $(FLAT_REPORTS); do \
	  rm -f $(HANDOFF)/$(TOP)/$$(basename $$report); \
	  cp $$report $(HANDOFF)/$(TOP)/ || { failed=$$((failed + 1)); echo "own check failed: no $$report for the hand-off"; }; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
