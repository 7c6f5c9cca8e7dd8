# FLAT TIMING, SKEW AND PARTITION PORT BUDGETS
# Included by the Makefile, whose BUILD, PART, TOP and FORCE they use. Both levels are timed
# flat, the partition's final netlist under each of its four copies with its own parasitics. Until the
# top has a final stage, TOP_STAGE=groute takes the top's netlist and estimated parasitics from its
# global route instead.
TIMING := $(BUILD)/timing
TIMING_THREADS := 1
TIMING_LIMIT := 900
TOP_STAGE ?= final
WFL_PART_VIEWS ?= $(PART)/views

FLAT_PART_NETLIST ?= $(PART)/final/final.v
FLAT_PART_SPEF_DIR ?= $(PART)/spef
ifeq ($(TOP_STAGE),final)
FLAT_TOP_NETLIST ?= $(TOP)/final/final.v
FLAT_TOP_SPEF_DIR ?= $(TOP)/spef
else
FLAT_TOP_NETLIST ?= $(TIMING)/$(TOP_STAGE)/wfl_top.v
FLAT_TOP_SPEF_DIR ?= $(TIMING)/$(TOP_STAGE)
endif

FLAT_ENV = THREADS=$(TIMING_THREADS) WFL_PART_VIEWS=$(WFL_PART_VIEWS) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_SPEF_DIR=$(FLAT_PART_SPEF_DIR) FLAT_TOP_SPEF_DIR=$(FLAT_TOP_SPEF_DIR)

# $(call flat_inputs,CORNERS)
flat_inputs = $(FLAT_PART_NETLIST) $(FLAT_TOP_NETLIST) \
	$(foreach corner,$(1),$(FLAT_PART_SPEF_DIR)/wfl_part_$(corner).spef $(FLAT_TOP_SPEF_DIR)/wfl_top_$(corner).spef)

.PHONY: wfl_part-spef wfl_top-spef flat-timing flat-timing-fails skew skew-fails port-budgets

# LAYOUT STAMPS
# A level's layout is made by that level's flow, never from here: this stamp hashes the files it is
# given without making them, so that no check starts a flow, and a missing file stops it.
# $(call layout_stamp,STAMP,INPUTS,COMMAND)
define layout_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new || { echo "FAIL $$@: an input is missing"; rm -f $$@.new; exit 1; }
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# PARASITICS
# Extracted from the final DEF by OpenROAD's extractor, like sign-off, one corner a run. The DEF and the
# output are named, so that a build folder other than build/ (the ECO'd top's view) gets its own.
# $(call spef_rule,LEVEL,CORNER,MORE INPUTS)
define spef_rule
$(BUILD)/$(1)/spef/$(1)_$(2).spef: $(BUILD)/$(1)/spef/$(2).sha
	LEVEL=$(1) CORNER=$(2) SPEF_DEF=$(BUILD)/$(1)/final/final.def SPEF_OUT=$$@ $$(FLAT_ENV) timeout $(TIMING_LIMIT) \
	    $$(STA_CMD) flow/common/spef.tcl 2>&1 | tee $(BUILD)/$(1)/spef/$(1)_$(2).log

$(call layout_stamp,$(BUILD)/$(1)/spef/$(2).sha,$(BUILD)/$(1)/final/final.def flow/common/spef.tcl flow/common/settings.tcl $(3),$(STA_CMD))
endef

$(foreach corner,slow typ fast,$(eval $(call spef_rule,wfl_part,$(corner))))
$(foreach corner,slow typ fast,$(eval $(call spef_rule,wfl_top,$(corner),$(WFL_PART_VIEWS)/wfl_part.lef)))

wfl_part-spef: $(foreach corner,slow typ fast,$(PART)/spef/wfl_part_$(corner).spef)
wfl_top-spef: $(foreach corner,slow typ fast,$(TOP)/spef/wfl_top_$(corner).spef)

# The top before its final stage: its netlist and the router's estimate from the global route, read
# from the router's own database. The slow run writes the netlist too.
# $(call standin_rule,CORNER)
define standin_rule
$(TIMING)/$(TOP_STAGE)/wfl_top_$(1).spef $(if $(filter slow,$(1)),$(TIMING)/$(TOP_STAGE)/wfl_top.v) &: $(TIMING)/$(TOP_STAGE)/$(1).sha
	LEVEL=wfl_top CORNER=$(1) SPEF_ESTIMATE=1 SPEF_DB=$(TOP)/$(TOP_STAGE)/$(TOP_STAGE).odb SPEF_OUT=$(TIMING)/$(TOP_STAGE)/wfl_top_$(1).spef \
	    $(if $(filter slow,$(1)),SPEF_NETLIST=$(TIMING)/$(TOP_STAGE)/wfl_top.v) $$(FLAT_ENV) timeout $(TIMING_LIMIT) \
	    $$(PNR_CMD) flow/common/spef.tcl 2>&1 | tee $(TIMING)/$(TOP_STAGE)/wfl_top_$(1).log

$(call layout_stamp,$(TIMING)/$(TOP_STAGE)/$(1).sha,$(TOP)/$(TOP_STAGE)/$(TOP_STAGE).odb flow/common/spef.tcl flow/common/settings.tcl $(WFL_PART_VIEWS)/wfl_part.lef $(WFL_PART_VIEWS)/wfl_part_$(1).lib,$(PNR_CMD))
endef

ifneq ($(TOP_STAGE),final)
$(foreach corner,slow typ fast,$(eval $(call standin_rule,$(corner))))
endif

# SESSIONS
# Each mode and corner is a session of its own, all of them at once, one thread each. A session that
# ends without its verdict line, for a crash or the time limit, fails.
# $(call prepare,NAME,CORNERS) makes the parasitics, or fails with a line that says so. The netlists
# are the flows' own and are only looked for.
prepare = for file in $(FLAT_PART_NETLIST) $(if $(filter final,$(TOP_STAGE)),$(FLAT_TOP_NETLIST)); do \
	    test -f $$file || { echo "FAIL $(1): no $$file"; echo "$(1): FAIL"; exit 1; }; \
	done; \
	$(MAKE) --no-print-directory -j 3 $(call flat_inputs,$(2)) || { echo "FAIL $(1): its inputs could not be made"; echo "$(1): FAIL"; exit 1; }

# $(call sessions,SCRIPT,FOLDER,MODE CORNER ...,MORE ENVIRONMENT)
sessions = mkdir -p $(2) && rm -f $(2)/*.log $(2)/*.rc $(2)/*.ports && set -- $(3) && \
	while [ $$\# -gt 0 ]; do \
	    { FLAT_MODE=$$1 FLAT_CORNER=$$2 FLAT_OUT=$(2) $(FLAT_ENV) $(4) timeout $(TIMING_LIMIT) $(PNR_CMD) $(1) \
	        > $(2)/$$1_$$2.log 2>&1; echo $$? > $(2)/$$1_$$2.rc; } & \
	    shift 2; \
	done; wait

# $(call summary,NAME,FOLDER,MODE CORNER ...) prints the sessions' lines and the verdict.
summary = bad=0; set -- $(3); \
	while [ $$\# -gt 0 ]; do \
	    log=$(2)/$$1_$$2.log; rc=$$(cat $(2)/$$1_$$2.rc 2>/dev/null || echo none); \
	    grep -E '^(ok   |FAIL )' $$log | sed -E "s/^(ok  |FAIL) /\1 $$1 $$2: /"; \
	    if [ "$$rc" != 0 ] || [ "$$(tail -n 1 $$log)" != "$(1) $$1 $$2: PASS" ]; then \
	        bad=1; \
	        [ "$$(tail -n 1 $$log)" = "$(1) $$1 $$2: FAIL" ] || \
	            echo "FAIL $$1 $$2: the session ended with code $$rc and no verdict (124 is the time limit), see $$log"; \
	    fi; \
	    shift 2; \
	done; \
	if [ $$bad = 0 ]; then echo "$(1): PASS"; else echo "$(1): FAIL"; exit 1; fi

FLAT_RUNS := func slow func fast shift slow shift fast
SKEW_RUNS := func slow func typ func fast

flat-timing:
	@$(call prepare,flat-timing,slow fast)
	@$(call sessions,scripts/flat_timing.tcl,$(TIMING)/flat,$(FLAT_RUNS))
	@{ $(call summary,flat-timing,$(TIMING)/flat,$(FLAT_RUNS)); } | tee $(TIMING)/flat-timing.log

skew:
	@$(call prepare,skew,slow typ fast)
	@$(call sessions,scripts/skew.tcl,$(TIMING)/skew,$(SKEW_RUNS))
	@{ $(call summary,skew,$(TIMING)/skew,$(SKEW_RUNS)); } | tee $(TIMING)/skew.log

# PORT BUDGETS
# The table is drawn from the port lists of a flat-timing run made for it, whatever that run's verdict.
port-budgets:
	-@$(MAKE) --no-print-directory flat-timing > /dev/null 2>&1
	@echo "port-budgets: the flat timing behind the table is in $(TIMING)/flat-timing.log"
	BUDGET_FLAT_DIR=$(TIMING)/flat BUDGET_OUT=$(TIMING)/port_budgets.rst WFL_PART_VIEWS=$(WFL_PART_VIEWS) \
	    tclsh scripts/port_budgets.tcl 2>&1 | tee $(TIMING)/port_budgets.log

# NEGATIVE CASES
# A copy of the partition's parasitics with the capacitance of one net to ground multiplied. The net
# is named (NET) or is the one on an instance's pin (PIN, as INSTANCE:PIN in the file's own spelling).
# The run fails unless exactly one net changes.
SPEF_SCALE = awk ' \
	/^\*NAME_MAP/ { names = 1 } \
	names && $$2 == ENVIRON["NET"] { net = $$1 } \
	names && ENVIRON["PIN"] != "" && $$2 == substr(ENVIRON["PIN"], 1, index(ENVIRON["PIN"], ":") - 1) { pin = $$1 substr(ENVIRON["PIN"], index(ENVIRON["PIN"], ":")) } \
	/^\*D_NET / { names = 0; held = 1; count = 0 } \
	!held { print; next } \
	{ line[++count] = $$0; if ($$1 == "*I" && $$2 == pin) hit = 1; if ($$1 == "*D_NET" && $$2 == net) hit = 1 } \
	/^\*END/ { caps = 0; \
	    for (i = 1; i <= count; i++) { \
	        if (hit) { n = split(line[i], word, " "); \
	            if (word[1] == "*D_NET") line[i] = word[1] " " word[2] " " word[3] * ENVIRON["FACTOR"]; \
	            else if (line[i] ~ /^\*CAP/) caps = 1; \
	            else if (line[i] ~ /^\*(RES|END)/) caps = 0; \
	            else if (caps && n == 3) line[i] = word[1] " " word[2] " " word[3] * ENVIRON["FACTOR"] } \
	        print line[i] } \
	    changed += hit; hit = 0; held = 0 } \
	END { if (changed != 1) { print "spef: " changed " nets changed" > "/dev/stderr"; exit 1 } }'

# The baseline run and the broken run must differ by the broken copy alone: every FAIL line of the
# broken run that the baseline does not print names the broken instance.
# $(call only_new,BASELINE LOG,BROKEN LOG,GREP WORDS)
only_new = test -z "$$(grep '^FAIL' $(2) | grep -vxF -f <(grep '^FAIL' $(1)) | grep -vF $(3))"

FAILS := $(TIMING)/tests

# One register's output in lane 0 of u_part2 gets 150 times its capacitance, so that every path from
# that register misses setup in that copy alone, far beyond any miss of the top without a tree. Then a
# copy of the functional constraints gets one exception on a port that does not exist.
FAILS_NET := g_lane\[0\]\.u_lane\.m_index\[3\]
FAILS_START := u_part2/g_lane[0].u_lane.m_index[3]

flat-timing-fails:
	@$(call prepare,flat-timing-fails,slow)
	@mkdir -p $(FAILS)/flat
	sed '$$a set_false_path -from [get_ports no_such_port]' constraints/wfl_top.func.sdc > $(FAILS)/flat/wfl_top.func.sdc
	test $$(diff constraints/wfl_top.func.sdc $(FAILS)/flat/wfl_top.func.sdc | grep -c '^>') -eq 1
	NET='$(FAILS_NET)' FACTOR=150 $(SPEF_SCALE) $(FLAT_PART_SPEF_DIR)/wfl_part_slow.spef > $(FAILS)/flat/wfl_part_slow.spef
	$(call sessions,scripts/flat_timing.tcl,$(FAILS)/flat/baseline,func slow)
	$(call sessions,scripts/flat_timing.tcl,$(FAILS)/flat/broken,func slow,FLAT_SPEF_u_part2=$(FAILS)/flat/wfl_part_slow.spef)
	test "$$(cat $(FAILS)/flat/broken/func_slow.rc)" = 1
	test "$$(tail -n 1 $(FAILS)/flat/broken/func_slow.log)" = "flat-timing func slow: FAIL"
	grep '^FAIL setup WNS' $(FAILS)/flat/broken/func_slow.log
	grep -F 'FAIL setup path' $(FAILS)/flat/broken/func_slow.log | head -n 1 | grep -F ' $(FAILS_START)$$_DFF_P_/'
	$(call only_new,$(FAILS)/flat/baseline/func_slow.log,$(FAILS)/flat/broken/func_slow.log,-e 'FAIL setup WNS' -e ' u_part2/') || \
	    { echo "flat-timing-fails: the broken run fails for other reasons too"; exit 1; }
	$(call sessions,scripts/flat_timing.tcl,$(FAILS)/flat/unmatched,func slow,FLAT_SDC=$(FAILS)/flat/wfl_top.func.sdc)
	test "$$(cat $(FAILS)/flat/unmatched/func_slow.rc)" = 1
	grep -xF 'FAIL $(FAILS)/flat/wfl_top.func.sdc: get_ports no_such_port matches nothing' $(FAILS)/flat/unmatched/func_slow.log
	$(call only_new,$(FAILS)/flat/baseline/func_slow.log,$(FAILS)/flat/unmatched/func_slow.log,-e ': get_ports no_such_port matches nothing') || \
	    { echo "flat-timing-fails: the run on the broken constraints fails for other reasons too"; exit 1; }
	@echo "flat-timing-fails: PASS"

# The clock net of that register in u_part2 gets 400 times its capacitance, which makes the register
# and its neighbours on the net late at every corner.
FAILS_CLOCK_PIN := g_lane\[0\]\.u_lane\.m_index\[3\]\$$_DFF_P_:CLK

# The read clock net of one SRAM in u_part2 gets 180 times its capacitance, which makes that pin
# arrive after the SRAM's capture flops at every corner. The factor is kept low enough that no
# spread exceeds its limit, so only the lead check sees it.
FAILS_SRAM := g_lane[1].u_lane.u_way0.u_macro
FAILS_SRAM_CLOCK_PIN := g_lane\[1\]\.u_lane\.u_way0\.u_macro:A_CLK

skew-fails:
	@$(call prepare,skew-fails,slow typ fast)
	@mkdir -p $(FAILS)/skew
	for corner in slow typ fast; do \
	    PIN='$(FAILS_CLOCK_PIN)' FACTOR=400 $(SPEF_SCALE) $(FLAT_PART_SPEF_DIR)/wfl_part_$$corner.spef > $(FAILS)/skew/wfl_part_$$corner.spef || exit 1; \
	done
	$(call sessions,scripts/skew.tcl,$(FAILS)/skew/baseline,$(SKEW_RUNS))
	$(call sessions,scripts/skew.tcl,$(FAILS)/skew/broken,$(SKEW_RUNS),FLAT_SPEF_u_part2='$(FAILS)/skew/wfl_part_{corner}.spef')
	for corner in slow typ fast; do \
	    test "$$(cat $(FAILS)/skew/broken/func_$$corner.rc)" = 1 || exit 1; \
	    grep -E "^FAIL core_clk partitions from their clock pins spread .* to u_part2/" $(FAILS)/skew/broken/func_$$corner.log || exit 1; \
	    $(call only_new,$(FAILS)/skew/baseline/func_$$corner.log,$(FAILS)/skew/broken/func_$$corner.log,-e ' to u_part2/') || \
	        { echo "skew-fails: the broken run at $$corner fails for other reasons too"; exit 1; }; \
	done
	for corner in slow typ fast; do \
	    PIN='$(FAILS_SRAM_CLOCK_PIN)' FACTOR=180 $(SPEF_SCALE) $(FLAT_PART_SPEF_DIR)/wfl_part_$$corner.spef > $(FAILS)/skew/wfl_part_sram_$$corner.spef || exit 1; \
	done
	$(call sessions,scripts/skew.tcl,$(FAILS)/skew/late_sram,$(SKEW_RUNS),FLAT_SPEF_u_part2='$(FAILS)/skew/wfl_part_sram_{corner}.spef')
	for corner in slow typ fast; do \
	    test "$$(cat $(FAILS)/skew/late_sram/func_$$corner.rc)" = 1 || exit 1; \
	    grep -F 'FAIL core_clk lead u_part2/$(FAILS_SRAM) min -' $(FAILS)/skew/late_sram/func_$$corner.log || exit 1; \
	    $(call only_new,$(FAILS)/skew/baseline/func_$$corner.log,$(FAILS)/skew/late_sram/func_$$corner.log,-e 'lead u_part2/$(FAILS_SRAM) ') || \
	        { echo "skew-fails: the run with a late SRAM clock at $$corner fails for other reasons too"; exit 1; }; \
	done
	@echo "skew-fails: PASS"
