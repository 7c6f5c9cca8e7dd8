# HAND-OFF
# Included by the Makefile after the timing and power includes, whose TIMING and POWER it uses. The
# views of both levels are copied into a staging folder, read back there and listed in a manifest,
# and the staging folder replaces build/handoff only when every read-back has passed.
HANDOFF := $(BUILD)/handoff
HANDOFF_STAGE := $(BUILD)/handoff_stage
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_FAILS := $(BUILD)/handoff_fails
HANDOFF_THREADS := 4
HANDOFF_RUN ?=

# Outlines of the specification, width and height in um
HANDOFF_PART_OUTLINE := 1422.24 835.38
HANDOFF_TOP_OUTLINE := 3078.72 2052.54

# TOP LEVEL
# The top can be handed off from a folder of its own, with the SPEF folder and sign-off report that
# belong to it, while the partition stays the one under PART. Only the flow's own top is brought up to
# date by the hand-off; another is taken as it stands.
HANDOFF_TOP_FINAL ?= $(TOP)/final
HANDOFF_TOP_SPEF ?= $(TOP)/spef
HANDOFF_TOP_REPORT ?= $(BUILD)/signoff/wfl_top/report.json
HANDOFF_TOP_REPORT_NAME ?= wfl_top
HANDOFF_TOP_DIR = $(patsubst %/,%,$(dir $(HANDOFF_TOP_FINAL)))
HANDOFF_TOP_OWN = $(and $(filter $(TOP)/final,$(HANDOFF_TOP_FINAL)),$(filter $(TOP)/spef,$(HANDOFF_TOP_SPEF)))

HANDOFF_PART_REPORT := $(BUILD)/signoff/wfl_part/report.json
HANDOFF_PART_REPORT_NAME := wfl_part

# Largest difference of a read-back worst slack from sign-off's, in ns
HANDOFF_TOLERANCE := 0.005

HANDOFF_LEVELS = wfl_part $(if $(HANDOFF_TOP_OWN),wfl_top-gds )wfl_part-spef$(if $(HANDOFF_TOP_OWN), wfl_top-spef)
HANDOFF_PART_STAMPS := $(foreach stage,synth floorplan pins pdn place cts route final,$(PART)/$(stage)/inputs.sha)
HANDOFF_TOP_STAMPS ?= $(foreach stage,synth floorplan pins pdn place groute cts clock route eco final,$(HANDOFF_TOP_DIR)/$(stage)/inputs.sha)
HANDOFF_FLAT_LOG ?= $(TIMING)/flat-timing.log
HANDOFF_POWER_LOG ?= $(POWER)/idle-power.log

# LAYOUT FILES
# Looked for before any level is made. A missing one fails the hand-off, so that it never starts a
# level's flow from the beginning.
HANDOFF_LAYOUT = $(addprefix $(PART)/final/,final.def final.v final.gds) \
	$(addprefix $(WFL_PART_VIEWS)/,wfl_part.lef wfl_part_slow.lib wfl_part_typ.lib wfl_part_fast.lib) \
	$(addprefix $(HANDOFF_TOP_FINAL)/,final.def final.v final.gds)

# $(call handoff_views,OUTPUT,STAGING FOLDER,PARTITION VIEWS)
handoff_views = HANDOFF=$(1) HANDOFF_STAGE=$(2) HANDOFF_JOBS=$(HANDOFF_THREADS) HANDOFF_RUN='$(HANDOFF_RUN)' \
	HANDOFF_PART_FINAL=$(PART)/final HANDOFF_TOP_FINAL=$(HANDOFF_TOP_FINAL) HANDOFF_PART_VIEWS=$(3) \
	HANDOFF_PART_SPEF=$(PART)/spef HANDOFF_TOP_SPEF=$(HANDOFF_TOP_SPEF) \
	HANDOFF_PART_REPORT=$(HANDOFF_PART_REPORT) HANDOFF_PART_REPORT_NAME=$(HANDOFF_PART_REPORT_NAME) \
	HANDOFF_TOP_REPORT=$(HANDOFF_TOP_REPORT) HANDOFF_TOP_REPORT_NAME=$(HANDOFF_TOP_REPORT_NAME) \
	HANDOFF_TIMER='$(STA_CMD)' HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
	HANDOFF_PART_STAMPS='$(HANDOFF_PART_STAMPS)' HANDOFF_TOP_STAMPS='$(HANDOFF_TOP_STAMPS)' \
	HANDOFF_PART_OUTLINE='$(HANDOFF_PART_OUTLINE)' HANDOFF_TOP_OUTLINE='$(HANDOFF_TOP_OUTLINE)' \
	HANDOFF_FLAT_LOG=$(HANDOFF_FLAT_LOG) HANDOFF_POWER_LOG=$(HANDOFF_POWER_LOG) \
	HANDOFF_READ='$(PNR_CMD)' HANDOFF_GDS_READ='klayout -zz -r' HANDOFF_CELL_LEFS='$(PART_LEFS)' \
	HANDOFF_SIM='$(SIM_CMD) $(call SIM_THREADS,$(HANDOFF_THREADS))' HANDOFF_SIM_FILES='$(KIT_MODELS) $(BENCH)' \
	scripts/handoff_views.sh

.PHONY: handoff handoff-views handoff-fails

handoff:
	@missing=0; for file in $(HANDOFF_LAYOUT); do test -f $$file || { echo "FAIL handoff: missing $$file"; missing=1; }; done; \
	    test $$missing = 0 || { echo "handoff: FAIL"; exit 1; }
	$(MAKE) --no-print-directory $(HANDOFF_LEVELS)
	@# The budget table is handed off with its verdict: a budget that flat timing misses is a listed
	@# miss of the flat-timing check, and the read-back below still fails on a missing table or log.
	-$(MAKE) --no-print-directory port-budgets FLAT_TOP_NETLIST=$(HANDOFF_TOP_FINAL)/final.v FLAT_TOP_SPEF_DIR=$(HANDOFF_TOP_SPEF)
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_views,$(HANDOFF),$(HANDOFF_STAGE),$(WFL_PART_VIEWS)) 2>&1 | tee $(HANDOFF_LOGS)/handoff.log

# The views as the levels stand, without making them first. The manifest marks every file whose
# stages are stale.
handoff-views:
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_views,$(HANDOFF),$(HANDOFF_STAGE),$(WFL_PART_VIEWS)) 2>&1 | tee $(HANDOFF_LOGS)/handoff.log

# NEGATIVE CASES
# First the partition views are taken from an empty folder, and the hand-off must stop on the four
# missing files before it makes any level. Then the abstract is one site too wide. Against a baseline
# run on the real views, the hand-off must fail on that size alone and on the partitions that the
# top's GDS check places by it, and leave no hand-off. Then the partition's typical parasitics lose
# their second half of nets. Last, the partition's functional SDC for the typical corner is written as
# the hand-off writes it and read back once whole and three times broken: with the helper's source
# line put back, with every port delay moved as a reference 0.2 ns late would move it, and against a
# copy of the sign-off report under another name, with another layout and without the figures of
# that mode and corner. Each broken run must fail on its break alone.
HANDOFF_WIDE := 1422.72
HANDOFF_SDC_FAILS := $(HANDOFF_FAILS)/sdc
HANDOFF_SDC_GOOD := $(HANDOFF_SDC_FAILS)/wfl_part.func.typ.sdc

# $(call handoff_timing,SDC,REPORT)
handoff_timing = THREADS=1 TIMING_LEVEL=wfl_part TIMING_MODE=func TIMING_CORNER=typ TIMING_SDC=$(1) \
	TIMING_NETLIST=$(PART)/final/final.v TIMING_SPEF=$(PART)/spef/wfl_part_typ.spef TIMING_REPORT=$(2) \
	TIMING_REPORT_NAME=$(HANDOFF_PART_REPORT_NAME) TIMING_SIGNED="$$(sha256sum $(PART)/final/final.def constraints/wfl_part.func.sdc)" \
	TIMING_TOLERANCE=$(HANDOFF_TOLERANCE) $(STA_CMD) scripts/handoff_timing.tcl

handoff-fails:
	rm -rf $(HANDOFF_FAILS)
	mkdir -p $(HANDOFF_FAILS)/views
	! $(MAKE) --no-print-directory handoff WFL_PART_VIEWS=$(HANDOFF_FAILS)/none > $(HANDOFF_FAILS)/missing.log 2>&1
	cat $(HANDOFF_FAILS)/missing.log
	grep -qx "FAIL handoff: missing $(HANDOFF_FAILS)/none/wfl_part.lef" $(HANDOFF_FAILS)/missing.log
	test $$(grep -c "^FAIL handoff: missing $(HANDOFF_FAILS)/none/" $(HANDOFF_FAILS)/missing.log) -eq 4
	! grep -q -e "$(HANDOFF_LEVELS)" -e "^handoff: staging" $(HANDOFF_FAILS)/missing.log

	cp -p $(WFL_PART_VIEWS)/wfl_part_*.lib $(WFL_PART_VIEWS)/wfl_part_*.log $(WFL_PART_VIEWS)/*.sha $(HANDOFF_FAILS)/views/
	sed 's/^  SIZE $(word 1,$(HANDOFF_PART_OUTLINE)) BY/  SIZE $(HANDOFF_WIDE) BY/' $(WFL_PART_VIEWS)/wfl_part.lef > $(HANDOFF_FAILS)/views/wfl_part.lef
	test $$(diff $(WFL_PART_VIEWS)/wfl_part.lef $(HANDOFF_FAILS)/views/wfl_part.lef | grep -c '^>') -eq 1
	-$(call handoff_views,$(HANDOFF_FAILS)/baseline,$(HANDOFF_FAILS)/baseline_stage,$(WFL_PART_VIEWS)) > $(HANDOFF_FAILS)/baseline.log 2>&1
	! $(call handoff_views,$(HANDOFF_FAILS)/out,$(HANDOFF_FAILS)/stage,$(HANDOFF_FAILS)/views) > $(HANDOFF_FAILS)/wide.log 2>&1
	grep -E "^FAIL|^handoff: " $(HANDOFF_FAILS)/wide.log
	grep -qxF "FAIL lef: wfl_part is BLOCK, $(HANDOFF_WIDE)0 x 835.380 um, outline 1422.240 x 835.380 um" $(HANDOFF_FAILS)/wide.log
	test -z "$$(grep '^FAIL' $(HANDOFF_FAILS)/wide.log | grep -vxF -f <(grep '^FAIL' $(HANDOFF_FAILS)/baseline.log) \
	    | grep -v -e '^FAIL lef: ' -e '^FAIL gds_wfl_top: u_part[23]: no wfl_part ' \
	    -e '^FAIL gds_wfl_top: 6 of 8 macros of the DEF in place' -e '^FAIL gds_wfl_top: gds wfl_top: FAIL$$')"
	test "$$(tail -n 1 $(HANDOFF_FAILS)/wide.log)" = "handoff: FAIL"
	test ! -e $(HANDOFF_FAILS)/out

	awk -v half=$$(( $$(grep -c '^\*D_NET' $(PART)/spef/wfl_part_typ.spef) / 2 )) '/^\*D_NET/ && ++nets > half { exit } { print }' \
	    $(PART)/spef/wfl_part_typ.spef > $(HANDOFF_FAILS)/wfl_part_typ.spef
	! THREADS=1 SPEF_LEVEL=wfl_part SPEF_CORNER=typ SPEF_FILE=$(HANDOFF_FAILS)/wfl_part_typ.spef SPEF_NETLIST=$(PART)/final/final.v \
	    $(PNR_CMD) scripts/handoff_spef.tcl > $(HANDOFF_FAILS)/spef.log 2>&1
	grep -E "^FAIL|^spef " $(HANDOFF_FAILS)/spef.log | cut -c 1-200
	grep -qE "^FAIL $(HANDOFF_FAILS)/wfl_part_typ.spef: [1-9][0-9]* loaded drivers without parasitics" $(HANDOFF_FAILS)/spef.log
	test $$(grep -c "^FAIL" $(HANDOFF_FAILS)/spef.log) -eq 1

	mkdir -p $(HANDOFF_SDC_FAILS)
	python3 scripts/handoff_sdc.py draft constraints/wfl_part.func.sdc $(HANDOFF_SDC_FAILS)/wfl_part.func.draft.sdc
	THREADS=1 REFERENCE_LEVEL=wfl_part REFERENCE_MODE=func REFERENCE_CORNER=typ REFERENCE_DRAFT=$(HANDOFF_SDC_FAILS)/wfl_part.func.draft.sdc \
	    REFERENCE_NETLIST=$(PART)/final/final.v REFERENCE_SPEF=$(PART)/spef/wfl_part_typ.spef REFERENCE_OUT=$(HANDOFF_SDC_FAILS)/reference.tsv \
	    $(STA_CMD) scripts/handoff_reference.tcl > $(HANDOFF_SDC_FAILS)/reference.log 2>&1
	python3 scripts/handoff_sdc.py write constraints/wfl_part.func.sdc $(HANDOFF_SDC_FAILS)/wfl_part.func.draft.sdc \
	    $(HANDOFF_SDC_FAILS)/reference.tsv $(PART)/final/final.def $(HANDOFF_SDC_GOOD)
	$(call handoff_timing,$(HANDOFF_SDC_GOOD),$(HANDOFF_PART_REPORT)) > $(HANDOFF_SDC_FAILS)/whole.log 2>&1
	grep -E "^(ok   |FAIL )" $(HANDOFF_SDC_FAILS)/whole.log

	sed 's|^# \(/opt/signoff/sdc\.tcl\) left out.*|source \1|' $(HANDOFF_SDC_GOOD) > $(HANDOFF_SDC_FAILS)/sourced.sdc
	test $$(diff $(HANDOFF_SDC_GOOD) $(HANDOFF_SDC_FAILS)/sourced.sdc | grep -c '^>') -eq 1
	! $(call handoff_timing,$(HANDOFF_SDC_FAILS)/sourced.sdc,$(HANDOFF_PART_REPORT)) > $(HANDOFF_SDC_FAILS)/sourced.log 2>&1
	grep -E "^(ok   |FAIL )" $(HANDOFF_SDC_FAILS)/sourced.log
	grep -qxF "FAIL $(HANDOFF_SDC_FAILS)/sourced.sdc sources /opt/signoff/sdc.tcl" $(HANDOFF_SDC_FAILS)/sourced.log
	test -z "$$(grep '^FAIL' $(HANDOFF_SDC_FAILS)/sourced.log | grep -v -e ': source /opt/signoff/sdc.tcl$$' \
	    -e ' sources /opt/signoff/sdc.tcl$$' -e ' defines the sign-off ')"
	test $$(grep -cE '^ok   (setup|hold) func typ: ' $(HANDOFF_SDC_FAILS)/sourced.log) -eq 2

	sed -e '/^ *set_input_delay {\*}$$outside/ { s/-max $$late/-max [expr {$$late + 0.2}]/; s/-min 0\.0/-min 0.2/; }' \
	    -e '/^ *set_output_delay {\*}$$outside/ { s/-max $$late/-max [expr {$$late - 0.2}]/; s/-min 0\.0/-min -0.2/; }' \
	    $(HANDOFF_SDC_GOOD) > $(HANDOFF_SDC_FAILS)/shifted.sdc
	test $$(diff $(HANDOFF_SDC_GOOD) $(HANDOFF_SDC_FAILS)/shifted.sdc | grep -c '^>') -eq 4
	! $(call handoff_timing,$(HANDOFF_SDC_FAILS)/shifted.sdc,$(HANDOFF_PART_REPORT)) > $(HANDOFF_SDC_FAILS)/shifted.log 2>&1
	grep -E "^(ok   |FAIL )" $(HANDOFF_SDC_FAILS)/shifted.log
	grep -qE '^FAIL setup func typ: .*, 200\.0 ps apart' $(HANDOFF_SDC_FAILS)/shifted.log
	test -z "$$(grep '^FAIL' $(HANDOFF_SDC_FAILS)/shifted.log | grep -vE '^FAIL (setup|hold) func typ: ')"
	grep -q ' read alone: ' $(HANDOFF_SDC_FAILS)/shifted.log

	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["name"] += "_other"; \
	    report["figures"] = {key: value for key, value in report["figures"].items() if "_slack_func_typ_" not in key}; \
	    report["inputs"] = {key: "0" * 64 if key.endswith("final.def") else value for key, value in report["inputs"].items()}; \
	    json.dump(report, sys.stdout)' $(HANDOFF_PART_REPORT) > $(HANDOFF_SDC_FAILS)/report.json
	! $(call handoff_timing,$(HANDOFF_SDC_GOOD),$(HANDOFF_SDC_FAILS)/report.json) > $(HANDOFF_SDC_FAILS)/report.log 2>&1
	grep -E "^(ok   |FAIL )" $(HANDOFF_SDC_FAILS)/report.log
	grep -qxF "FAIL $(HANDOFF_SDC_FAILS)/report.json is the report of wfl_part_other, not wfl_part" $(HANDOFF_SDC_FAILS)/report.log
	grep -qF "FAIL $(HANDOFF_SDC_FAILS)/report.json was not signed off on $(PART)/final/final.def " $(HANDOFF_SDC_FAILS)/report.log
	grep -qxF "FAIL $(HANDOFF_SDC_FAILS)/report.json holds 0 figures setup_slack_func_typ_*_ns, not one" $(HANDOFF_SDC_FAILS)/report.log
	grep -qxF "FAIL $(HANDOFF_SDC_FAILS)/report.json holds 0 figures hold_slack_func_typ_*_ns, not one" $(HANDOFF_SDC_FAILS)/report.log
	test $$(grep -c "^FAIL" $(HANDOFF_SDC_FAILS)/report.log) -eq 4
	test "$$(tail -n 1 $(HANDOFF_SDC_FAILS)/report.log)" = "timing wfl_part func typ: FAIL"
	@echo "handoff-fails: PASS"

# RESULTS TABLES
# Written into the results document from the build outputs. RESULTS_RUN names the run that made them,
# as the runs table does, and RESULTS_SECTIONS the tables to write (flat, power and skew).
RESULTS_RUN ?=
RESULTS_SECTIONS ?= flat,power,skew
RESULTS_FAILS := $(BUILD)/results_fails

.PHONY: results results-fails

results:
	@test -n "$(RESULTS_RUN)" || { echo "FAIL results: RESULTS_RUN names no run"; exit 1; }
	python3 scripts/results_tables.py --run '$(RESULTS_RUN)' --sections $(RESULTS_SECTIONS) \
	    --flat $(TIMING)/flat --power $(POWER) --skew $(TIMING)/skew

# The negative case: skew logs without their group lines must stop the tables and leave the
# document as it was.
results-fails:
	rm -rf $(RESULTS_FAILS)
	mkdir -p $(RESULTS_FAILS)/skew
	for corner in slow typ fast; do grep -v ' group ' $(TIMING)/skew/func_$$corner.log > $(RESULTS_FAILS)/skew/func_$$corner.log || exit 1; done
	cp doc/results.rst $(RESULTS_FAILS)/results.rst
	! python3 scripts/results_tables.py --run check --doc $(RESULTS_FAILS)/results.rst --skew $(RESULTS_FAILS)/skew > $(RESULTS_FAILS)/results.log 2>&1
	cat $(RESULTS_FAILS)/results.log
	grep -qx "FAIL skew: func_slow.log has no group lines" $(RESULTS_FAILS)/results.log
	test $$(grep -c "^FAIL" $(RESULTS_FAILS)/results.log) -eq 1
	cmp doc/results.rst $(RESULTS_FAILS)/results.rst
