# POWER CHECKS
# Included by the Makefile, whose BUILD, PART, TOP, KIT_MODELS, TOP_RTL and BENCH they use.
POWER := $(BUILD)/power
POWER_THREADS := 4
POWER_TOP_NETLIST ?= $(TOP)/final/final.v
POWER_PART_NETLIST ?= $(PART)/final/final.v

# The slow corner, at which every target of the requirements is set. POWER_PARASITICS=none runs
# without parasitics, and the check then fails.
POWER_CORNER := slow
POWER_PARASITICS ?= $(TOP)/spef/wfl_top_$(POWER_CORNER).spef $(PART)/spef/wfl_part_$(POWER_CORNER).spef
POWER_SPEFS := $(filter-out none,$(POWER_PARASITICS))

POWER_SIM_CMD = $(SIM_CMD) $(call SIM_THREADS,$(POWER_THREADS))
POWER_BYPASS := $(POWER)/bypass/wfl_part.v

# The parasitics are made by their own rules, and a failure there fails the check.
power_spefs = $(if $(POWER_SPEFS),$(MAKE) --no-print-directory $(POWER_SPEFS) \
	|| { echo "FAIL parasitics not made: $(POWER_SPEFS)"; exit 1; })

# The partition's root clock gate replaced by a buffer, so that the partitions' clocks always run.
# $(call power_bypass,MORE ARGUMENTS)
power_bypass = mkdir -p $(POWER)/bypass && \
	python3 scripts/clock_gate_bypass.py $(POWER_PART_NETLIST) $(POWER_BYPASS) u_clock_gate.u_cell sg13g2_buf_1 $(1)

# The bypassed partition's SPEF puts the buffer's pins on the gate's wires. Without it the clock nets
# through the partition pins lack their load at the buffer, and the negative case fails on that too.
POWER_BYPASS_PARASITICS = $(if $(POWER_SPEFS),$(word 1,$(POWER_SPEFS)) $(POWER)/bypass/$(notdir $(word 2,$(POWER_SPEFS))),none)

.PHONY: power-windows idle-power idle-power-fails gated-share gated-share-fails

# WINDOWS
# The RTL run of the workload gives the window times for the netlist run's dump.
power-windows:
	@mkdir -p $(POWER)/rtl
	CHECK_TIMEOUT=600 scripts/check_sim.sh $(POWER)/rtl/workload.log "BENCH PASS" $(POWER_SIM_CMD) --top wfl_tb \
	    $(TOP_RTL) $(KIT_MODELS) $(BENCH) +test=workload \
	    || { echo "FAIL RTL run of the workload"; exit 1; }

# IDLE POWER
# The power session runs in the router's timer, which joins the top's and the partition's parasitics
# at the partition pins. OpenROAD's left 604 drivers on nets through those pins partly annotated.
# $(call idle_power,FOLDER,PARTITION NETLIST,PARASITICS)
idle_power = POWER_STA_CMD="$(PNR_CMD)" POWER_CORNER=$(POWER_CORNER) POWER_PARASITICS="$(3)" POWER_THREADS=$(POWER_THREADS) \
	scripts/idle_power.sh $(POWER)/$(1) $(2) $(POWER_TOP_NETLIST) $(POWER)/rtl/workload.log \
	$(POWER_SIM_CMD) --top power_tb $(KIT_MODELS) $(BENCH) tb/power/power_tb.sv

idle-power: power-windows
	$(power_spefs)
	$(call idle_power,workload,$(POWER_PART_NETLIST),$(POWER_PARASITICS)) 2>&1 | tee $(POWER)/idle-power.log

# The negative case: the bypassed partition, whose clocks run in the idle window. The check must fail
# on the ratio alone, beside the missing parasitics when it runs without them.
idle-power-fails: power-windows
	$(power_spefs)
	$(call power_bypass,$(if $(POWER_SPEFS),--spef $(word 2,$(POWER_SPEFS)) $(word 2,$(POWER_BYPASS_PARASITICS))))
	! $(call idle_power,bypass,$(POWER_BYPASS),$(POWER_BYPASS_PARASITICS)) > $(POWER)/idle-power-fails.log 2>&1
	grep -E "^FAIL|^idle-power: " $(POWER)/idle-power-fails.log
	grep -qE "^FAIL idle standard-cell power [0-9.]+ % of full load \(limit 15 %\)$$" $(POWER)/idle-power-fails.log
	test $$(grep -v "^FAIL no parasitics$$" $(POWER)/idle-power-fails.log | grep -c "^FAIL") -eq 1

# A session that ends without its verdict line, in a crash or a time-out, fails with a line of its own.
# $(call power_verdict,NAME,LOG)
power_verdict = status=$$?; cat $(2); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "$(1): PASS" ]; then true; \
	else grep -qx "$(1): FAIL" $(2) || echo "FAIL $(1) ended with status $$status and no verdict"; false; fi

# CLOCK GATING SHARE
# $(call gated_share,PARTITION NETLIST)
gated_share = POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_PART_NETLIST=$(1) THREADS=$(POWER_THREADS) \
	timeout --kill-after=10 600 $(STA_CMD) scripts/gated_share.tcl

gated-share:
	@mkdir -p $(POWER)
	$(call gated_share,$(POWER_PART_NETLIST)) > $(POWER)/gated-share.log 2>&1; \
	    $(call power_verdict,gated-share,$(POWER)/gated-share.log)

# The negative case: the bypassed partition, whose flops then all run from the clock port.
gated-share-fails:
	$(power_bypass)
	! $(call gated_share,$(POWER_BYPASS)) > $(POWER)/gated-share-fails.log 2>&1
	grep -E "^FAIL|^gated:|^gated-share: " $(POWER)/gated-share-fails.log
	grep -qE "^FAIL [0-9.]+ % of flops behind a clock gate \(.*, limit 92 %\)$$" $(POWER)/gated-share-fails.log
	test $$(grep -c "^FAIL" $(POWER)/gated-share-fails.log) -eq 1
	test $$(grep -c "^gated: u_part[0-3] *0 of" $(POWER)/gated-share-fails.log) -eq 4
