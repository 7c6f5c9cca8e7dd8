# TOP FLOW
# One stage a script; each reads the database of the stage before and writes its own with a DEF.
# The partition's abstract and timing views come from WFL_PART_VIEWS.
WFL_PART_VIEWS ?= $(PART)/views
TOP_THREADS := 4
TOP_FLOW := flow/wfl_top/session.tcl flow/wfl_top/config.tcl flow/wfl_top/report.tcl
TOP_VIEWS := $(addprefix $(WFL_PART_VIEWS)/wfl_part,.lef _slow.lib _fast.lib)
TOP_ENV := WFL_PART_VIEWS=$(WFL_PART_VIEWS)
# Detailed routing is most of the run; the clock stage routes the whole top four times.
TOP_THREADS_clock := 8
TOP_THREADS_route := 8
TOP_THREADS_eco := 8
# The stages that route around the held clock nets.
TOP_HELD_ROUTES := flow/common/routes.tcl flow/common/held_route.tcl flow/common/spef.tcl

# $(call top_stage,STAGE,PREVIOUS OUTPUT)
define top_stage
$(TOP)/$(1)/$(1).def: $(TOP)/$(1)/inputs.sha
	@mkdir -p $(TOP)/$(1)
	$(TOP_ENV) THREADS=$(or $(TOP_THREADS_$(1)),$(TOP_THREADS)) $$(PNR_CMD) flow/wfl_top/$(1).tcl 2>&1 | tee $(TOP)/$(1)/$(1).log

$(call stamp,$(TOP)/$(1)/inputs.sha,$(2) $(TOP_FLOW) $(TOP_VIEWS) $(FLOW_COMMON) flow/wfl_top/$(1).tcl $(wildcard constraints/wfl_top.*.sdc),$(PNR_CMD))

wfl_top-$(1): $(TOP)/$(1)/$(1).def
.PHONY: wfl_top-$(1)
endef

$(eval $(call top_stage,floorplan,$(TOP)/synth/synth.v))
$(eval $(call top_stage,pins,$(TOP)/floorplan/floorplan.def))
$(eval $(call top_stage,pdn,$(TOP)/pins/pins.def))
$(eval $(call top_stage,place,$(TOP)/pdn/pdn.def))
$(eval $(call top_stage,groute,$(TOP)/place/place.def))
$(eval $(call top_stage,cts,$(TOP)/groute/groute.def))
$(eval $(call top_stage,clock,$(TOP)/cts/cts.def $(TOP_HELD_ROUTES) flow/common/clock_arrivals.tcl))
$(eval $(call top_stage,route,$(TOP)/clock/clock.def $(TOP_HELD_ROUTES)))
$(eval $(call top_stage,eco,$(TOP)/route/route.def $(TOP_HELD_ROUTES)))
$(eval $(call top_stage,final,$(TOP)/eco/eco.def))

# GDS
# The partition's own GDS stands in for its abstract.
TOP_GDS_CELLS := $(PART_GDS_CELLS) $(PART)/final/final.gds
TOP_LEFS := $(PART_LEFS) $(WFL_PART_VIEWS)/wfl_part.lef

$(TOP)/final/final.gds: $(TOP)/final/gds.sha
	$(GDS_CMD) -rd design_def=$(TOP)/final/final.def -rd output=$@ -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -rd lef_files="$(TOP_LEFS)" -rd cell_gds="$(TOP_GDS_CELLS)" -rd block_cells=wfl_part 2>&1 | tee $(TOP)/final/gds.log

$(eval $(call stamp,$(TOP)/final/gds.sha,$(TOP)/final/final.def $(PART)/final/final.gds $(WFL_PART_VIEWS)/wfl_part.lef flow/common/gds.py,$(GDS_CMD)))

wfl_top-gds: $(TOP)/final/final.gds
.PHONY: wfl_top-gds

wfl_top: wfl_top-gds

# CHECKS
wfl_top-early: $(TOP)/place/place.def
	signoff run signoff/wfl_top.toml --early $(TOP)/place/place.def

wfl_top-check-floorplan: $(TOP)/place/place.def
	CHECK_LEVEL=wfl_top $(TOP_ENV) THREADS=$(TOP_THREADS) $(STA_CMD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/place/check_floorplan.log

# The negative case of the channel rule: the first register of the placed top moved onto a repeater
# row. The check must fail on that cell alone.
wfl_top-check-channel-fails: $(TOP)/place/place.def
	@mkdir -p $(TOP)/tests
	awk '/^ROW repeater_west_/ && !row { x = $$4 + 20000; y = $$5; row = 1 } \
	    row && !done && / sg13g2_sdfrbpq_1 \+ PLACED \(/ { sub(/\( [0-9]+ [0-9]+ \)/, "( " x " " y " )"); done = 1 } { print }' \
	    $< > $(TOP)/tests/channel.def
	CHECK_LEVEL=wfl_top CHECK_DEF=$(TOP)/tests/channel.def $(TOP_ENV) THREADS=$(TOP_THREADS) $(STA_CMD) scripts/check_floorplan.tcl \
	    > $(TOP)/tests/channel.log 2>&1; test $$? -eq 1
	grep -E "^FAIL 1 cells other than repeaters stand in the channels: .*sg13g2_sdfrbpq_1" $(TOP)/tests/channel.log
	test $$(grep -c "^FAIL" $(TOP)/tests/channel.log) -eq 1

# The negative case of the settings rule: the first settings net's west repeater moved to the west
# end of its arm's rows, far outside its window. The check must fail on that net alone.
wfl_top-check-settings-fails: $(TOP)/place/place.def
	@mkdir -p $(TOP)/tests
	awk '/^ROW repeater_west_/ && !row { x = $$4; y = $$5; row = 1 } \
	    row && !done && /^ *- u_dock0_setting_repeater0[0-9]* / { sub(/\( [0-9]+ [0-9]+ \)/, "( " x " " y " )"); done = 1 } { print }' \
	    $< > $(TOP)/tests/settings.def
	grep -qE "^ *- u_dock0_setting_repeater0[0-9]* .*\( 90720 " $(TOP)/tests/settings.def
	CHECK_LEVEL=wfl_top CHECK_DEF=$(TOP)/tests/settings.def $(TOP_ENV) THREADS=$(TOP_THREADS) $(STA_CMD) scripts/check_floorplan.tcl \
	    > $(TOP)/tests/settings.log 2>&1; test $$? -eq 1
	grep -E "^FAIL 1 of [0-9]+ settings nets over the reach of [0-9]+ um: north_setting0" $(TOP)/tests/settings.log
	test $$(grep -c "^FAIL" $(TOP)/tests/settings.log) -eq 1

# DRC WITH THE KIT'S EXTRA RULES
# Sign-off leaves the kit's extra rules out at this size, as a release does. This runs them once on the
# top's GDS, from a copy of its configuration that turns them on. The run takes about 13 minutes.
DRC_EXTRA := $(BUILD)/drc_extra

wfl_top-drc-extra: $(TOP)/final/final.gds
	@mkdir -p $(DRC_EXTRA)
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^include = .*/&\npatience = 6/' signoff/wfl_top.toml \
	    > $(DRC_EXTRA)/wfl_top_extra_drc.toml
	grep -q '^extra_rules = true' $(DRC_EXTRA)/wfl_top_extra_drc.toml
	signoff run $(DRC_EXTRA)/wfl_top_extra_drc.toml --only drc -j 4 --out $(DRC_EXTRA)/run 2>&1 | tee $(DRC_EXTRA)/drc.log
	grep -q '^PASS  drc ' $(DRC_EXTRA)/drc.log

# With a whole sign-off run of the partition under build/signoff, the top's check takes the partition
# as checked and leaves its inside out. This run starts from a root whose build/ holds only the two
# levels' layouts, so the partitions' insides are checked too. It takes about two hours.
DRC_INSIDE := $(BUILD)/drc_extra_inside

wfl_top-drc-extra-inside: $(TOP)/final/final.gds
	rm -rf $(DRC_INSIDE)
	mkdir -p $(DRC_INSIDE)/root/build
	for entry in *; do [ "$$entry" = build ] || ln -s $(CURDIR)/$$entry $(DRC_INSIDE)/root/$$entry; done
	for level in wfl_part wfl_top; do ln -s $(abspath $(BUILD)/$$level) $(DRC_INSIDE)/root/build/$$level; done
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^include = .*/&\npatience = 12/' signoff/wfl_top.toml \
	    > $(DRC_INSIDE)/root/wfl_top_extra_drc.toml
	grep -q '^extra_rules = true' $(DRC_INSIDE)/root/wfl_top_extra_drc.toml
	cd $(DRC_INSIDE)/root && signoff run wfl_top_extra_drc.toml --only drc -j 4 --out $(abspath $(DRC_INSIDE))/run \
	    2>&1 | tee $(abspath $(DRC_INSIDE))/drc.log
	grep -q '^PASS  drc ' $(DRC_INSIDE)/drc.log

# $(call top_image,STAGE)
define top_image
wfl_top-$(1)-image: $(TOP)/$(1)/$(1).def
	WFL_STAGE=$(1) $(TOP_ENV) THREADS=$(TOP_THREADS) $$(VIEWER_CMD) flow/wfl_top/image.tcl
.PHONY: wfl_top-$(1)-image
endef

$(foreach stage,floorplan pdn place groute final,$(eval $(call top_image,$(stage))))

.PHONY: wfl_top wfl_top-early wfl_top-check-floorplan wfl_top-check-channel-fails wfl_top-check-settings-fails wfl_top-drc-extra wfl_top-drc-extra-inside

# SPARE TRIAL
# Release 2.1's level sum rebuilt on the spare cells of the released top, in the metal layers alone,
# then its netlist proved against the RTL. The used spares and the spare ties that still hold one of
# their inputs are renamed in the checked copy only, since the equivalence check takes every cell
# named spare_* out of its netlist.
# A run with both sums: make wfl_top-spare-trial SPARE_TRIAL_NAME=hf_hl SPARE_TRIAL_SUMS="u_hf_queue hf_queue
# u_hl_queue hl_queue"
SPARE_TRIAL_NAME ?= hf
SPARE_TRIAL_SUMS ?= u_hf_queue hf_queue
SPARE_TRIAL := $(TOP)/spare_trial/$(SPARE_TRIAL_NAME)
SPARE_TRIAL_THREADS ?= 8

wfl_top-spare-trial:
	@mkdir -p $(SPARE_TRIAL)
	TRIAL_NAME=$(SPARE_TRIAL_NAME) TRIAL_SUMS="$(SPARE_TRIAL_SUMS)" $(TOP_ENV) THREADS=$(SPARE_TRIAL_THREADS) $(PNR_CMD) flow/wfl_top/spare_trial.tcl 2>&1 | tee $(SPARE_TRIAL)/spare_trial.log
	grep -q "^spare trial: route check" $(SPARE_TRIAL)/spare_trial.log
	@mkdir -p $(SPARE_TRIAL)/equiv
	NETLIST_DEF=$(PART)/final/final.def NETLIST_OUT=$(SPARE_TRIAL)/equiv/wfl_part.v $(EQUIV_NETLIST_CMD) \
	    > $(SPARE_TRIAL)/equiv/wfl_part.log 2>&1
	NETLIST_DEF=$(SPARE_TRIAL)/spare_trial.def NETLIST_OUT=$(SPARE_TRIAL)/equiv/netlist.v NETLIST_BLOCK_LEFS=$(EQUIV_PART_LEF) \
	    NETLIST_BLOCK_CHAINS=$(SPARE_TRIAL)/equiv/wfl_part.chains $(EQUIV_NETLIST_CMD) > $(SPARE_TRIAL)/equiv/netlist.log 2>&1
	awk '$$4 != "old" && $$1 ~ /^spare_/ { print $$1 }' $(SPARE_TRIAL)/used.txt > $(SPARE_TRIAL)/equiv/used_spares.txt
	awk 'NR == FNR { used[$$1] = 1; next } $$1 ~ /^sg13g2_/ && ($$2 in used) { $$2 = "trial_" $$2 } { print }' \
	    $(SPARE_TRIAL)/equiv/used_spares.txt $(SPARE_TRIAL)/equiv/netlist.v > $(SPARE_TRIAL)/equiv/wfl_top.v
	test $$(grep -c " trial_spare_" $(SPARE_TRIAL)/equiv/wfl_top.v) -eq $$(wc -l < $(SPARE_TRIAL)/equiv/used_spares.txt)
	$(EQUIV_ENV) tools/equiv.sh design.json $(SPARE_TRIAL)/equiv/wfl_top.v $(BUILD)/equiv_trial/$(SPARE_TRIAL_NAME) wfl_part

# The negative case: the first used NAND2 of the checked copy becomes a NOR2, and the check must end
# in a difference that names it.
wfl_top-spare-trial-equiv-fails:
	@mkdir -p $(SPARE_TRIAL)/equiv/fails
	awk '!done && $$1 == "sg13g2_nand2_1" && $$2 ~ /^trial_spare_/ { print $$2 > "$(SPARE_TRIAL)/equiv/fails/swapped"; \
	    $$1 = "sg13g2_nor2_1"; done = 1 } { print }' $(SPARE_TRIAL)/equiv/wfl_top.v > $(SPARE_TRIAL)/equiv/fails/wfl_top.v
	test $$(diff $(SPARE_TRIAL)/equiv/wfl_top.v $(SPARE_TRIAL)/equiv/fails/wfl_top.v | grep -c '^>') -eq 1
	$(EQUIV_ENV) tools/equiv.sh design.json $(SPARE_TRIAL)/equiv/fails/wfl_top.v $(BUILD)/equiv_trial/$(SPARE_TRIAL_NAME)_fails \
	    wfl_part; test $$? -eq 1
	grep -F "$$(cat $(SPARE_TRIAL)/equiv/fails/swapped)" $(BUILD)/equiv_trial/$(SPARE_TRIAL_NAME)_fails/equiv.log

# Sign-off's slack, electrical and routing checks on the trial's DEF, from a copy of the top's
# configuration that points at it.
wfl_top-spare-trial-signoff:
	sed -e 's|^def = .*|def = "$(SPARE_TRIAL)/spare_trial.def"|' signoff/wfl_top.toml > $(SPARE_TRIAL)/wfl_top_trial.toml
	grep -q '^def = "$(SPARE_TRIAL)/spare_trial.def"' $(SPARE_TRIAL)/wfl_top_trial.toml
	signoff run $(SPARE_TRIAL)/wfl_top_trial.toml --only slack,electrical,routing -j 4 \
	    --out $(BUILD)/so_trial/$(SPARE_TRIAL_NAME) 2>&1 | tee $(SPARE_TRIAL)/signoff.log

.PHONY: wfl_top-spare-trial wfl_top-spare-trial-equiv-fails wfl_top-spare-trial-signoff
