# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one failed, and the summary fails the build.

CI_STEP := scripts/ci_step.sh
CI_OUT := build/ci
SIGNOFF_JOBS ?= 8

# The routed layout of each level must hold these, or have the miss listed in signoff/pending.
CI_LAYOUT_CHECKS := macros,grid,routing,antenna,constrained,sdc,exceptions,slack

.PHONY: ci ci-clean

ci: ci-clean
	-$(CI_STEP) lock signoff lock
	-$(CI_STEP) function_top signoff run signoff/wfl_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/wfl_top.function
	-$(CI_STEP) function_part signoff run signoff/wfl_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/wfl_part.function
	-$(CI_STEP) xprop $(MAKE) xprop xprop-fails
	-$(CI_STEP) mutant_proof $(MAKE) mutant-proof mutant-proof-fails
	-$(CI_STEP) regression $(MAKE) regress regress-fails bench-fails
	-$(CI_STEP) flow_part $(MAKE) wfl_part
	-$(CI_STEP) early_part signoff run signoff/wfl_part.toml -j $(SIGNOFF_JOBS) --early build/wfl_part/place/place.def --out $(CI_OUT)/wfl_part.early
	-$(CI_STEP) floorplan_part $(MAKE) wfl_part-check-floorplan wfl_part-check-floorplan-fails wfl_part-check-spares-fails
	-$(CI_STEP) equiv_part $(MAKE) wfl_part-equiv wfl_part-equiv-fails
	-$(CI_STEP) flow_top $(MAKE) wfl_top
	-$(CI_STEP) early_top signoff run signoff/wfl_top.toml -j $(SIGNOFF_JOBS) --early build/wfl_top/place/place.def --out $(CI_OUT)/wfl_top.early
	-$(CI_STEP) floorplan_top $(MAKE) wfl_top-check-floorplan wfl_top-check-floorplan-fails wfl_top-check-channel-fails \
	    wfl_top-check-spares-fails wfl_top-check-settings-fails
	-$(CI_STEP) layout_part signoff run signoff/wfl_part.toml -j $(SIGNOFF_JOBS) --only $(CI_LAYOUT_CHECKS) --out $(CI_OUT)/wfl_part.layout
	-$(CI_STEP) layout_top signoff run signoff/wfl_top.toml -j $(SIGNOFF_JOBS) --only $(CI_LAYOUT_CHECKS) --out $(CI_OUT)/wfl_top.layout
	-$(CI_STEP) equiv_top $(MAKE) wfl_top-equiv wfl_top-equiv-fails
	-$(CI_STEP) scan_shift $(MAKE) scan-shift scan-shift-fails
	scripts/ci_summary.sh

ci-clean:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
