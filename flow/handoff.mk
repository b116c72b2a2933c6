# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level, collected from the final databases.
HANDOFF := build/handoff

.PHONY: handoff handoff-tile handoff-top signoff signoff-tile signoff-top own-checks

handoff: handoff-tile handoff-top

handoff-tile: tile-final tile-views
	mkdir -p $(HANDOFF)/$(TILE)
	cp $(call results,$(TILE))/6_final.gds $(call results,$(TILE))/6_final.v $(call results,$(TILE))/6_final.spef \
		$(call results,$(TILE))/$(TILE).lef $(call results,$(TILE))/$(TILE)_slow.lib \
		$(call results,$(TILE))/$(TILE)_fast.lib $(call results,$(TILE))/$(TILE)_typical.lib $(HANDOFF)/$(TILE)/
	cp flow/$(TILE)/func.sdc flow/$(TILE)/shift.sdc $(HANDOFF)/$(TILE)/

handoff-top: top-final
	mkdir -p $(HANDOFF)/$(TOP)
	cp $(call results,$(TOP))/6_final.gds $(call results,$(TOP))/6_final.v $(call results,$(TOP))/6_final.spef \
		$(HANDOFF)/$(TOP)/
	cp flow/$(TOP)/func.sdc flow/$(TOP)/shift.sdc $(HANDOFF)/$(TOP)/

# SIGN-OFF
# Every level from its own flow to GDS, the sign-off command on each, then the project's own checks.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures (commit the file).
SIGNOFF_FLAGS ?=
signoff: signoff-tile signoff-top own-checks

signoff-tile: handoff-tile
	signoff run signoff/$(TILE).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TILE)

signoff-top: handoff-top signoff-tile
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)

# Each check runs even after another has failed, and the count of each closes the run.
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

own-checks: handoff
	bash scripts/flat_timing.sh netlist $(call results,$(TOP))/6_final.odb $(FLAT_OUT)/$(TOP).v
	bash scripts/flat_timing.sh netlist $(call results,$(TILE))/6_final.odb $(FLAT_OUT)/$(TILE).v
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if eval "$$check"; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own check failed: $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
