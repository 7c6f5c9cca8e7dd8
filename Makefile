SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

BUILD := build
PART := $(BUILD)/wfl_part
TOP := $(BUILD)/wfl_top
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	-v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	-v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

json_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); [d := d[k] for k in sys.argv[2:]]; print(" ".join(d))' $(1) $(2))

PART_RTL := $(call json_list,designs/wfl_part.json,files)
TOP_RTL := $(call json_list,design.json,files)
BENCH := $(call json_list,design.json,bench files)
FLOW_COMMON := flow/common/settings.tcl flow/common/scan.tcl flow/common/capture.tcl flow/common/spares.tcl $(PNR_HOOKS)

.PHONY: all sim synth wfl_part clean FORCE

all: wfl_part-place

# CONTENT HASHES
# A stage depends on a stamp that holds the hashes of its inputs and its command. The stamp is
# rewritten only when they change, so a stage re-runs on new content, never on a new date alone.
# $(call stamp,STAMP,INPUTS,COMMAND)
define stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# SIMULATION
sim:
	mkdir -p $(BUILD)/sim
	$(SIM_CMD) --top wfl_tb $(TOP_RTL) $(KIT_MODELS) $(BENCH) +test=workload 2>&1 | tee $(BUILD)/sim/workload.log

# SYNTHESIS
# $(call synthesis,LEVEL,RTL)
define synthesis
$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha
	$$(SYNTH_CMD) $(1) $(BUILD)/$(1)/synth constraints/$(1).func.sdc $$(THREADS) $(2) 2>&1 | tee $(BUILD)/$(1)/synth/synth.log

$(call stamp,$(BUILD)/$(1)/synth/inputs.sha,$(2) $(SYNTH_SCRIPT) $(wildcard constraints/$(1).*.sdc),$(SYNTH_CMD))

$(1)-synth: $(BUILD)/$(1)/synth/synth.v
.PHONY: $(1)-synth
endef

$(eval $(call synthesis,wfl_part,$(PART_RTL)))
$(eval $(call synthesis,wfl_top,$(TOP_RTL)))

synth: wfl_part-synth wfl_top-synth

# PARTITION FLOW
# One stage a script; each reads the database of the stage before and writes its own with a DEF.
# $(call part_stage,STAGE,PREVIOUS OUTPUT)
define part_stage
$(PART)/$(1)/$(1).def: $(PART)/$(1)/inputs.sha
	@mkdir -p $(PART)/$(1)
	$$(PNR_CMD) flow/wfl_part/$(1).tcl 2>&1 | tee $(PART)/$(1)/$(1).log

$(call stamp,$(PART)/$(1)/inputs.sha,$(2) $(FLOW_COMMON) flow/wfl_part/config.tcl flow/wfl_part/$(1).tcl flow/wfl_part/report.tcl $(wildcard constraints/wfl_part.*.sdc),$(PNR_CMD))

wfl_part-$(1): $(PART)/$(1)/$(1).def
.PHONY: wfl_part-$(1)
endef

$(eval $(call part_stage,floorplan,$(PART)/synth/synth.v))
$(eval $(call part_stage,pins,$(PART)/floorplan/floorplan.def))
$(eval $(call part_stage,pdn,$(PART)/pins/pins.def))
$(eval $(call part_stage,place,$(PART)/pdn/pdn.def))
$(eval $(call part_stage,cts,$(PART)/place/place.def))
$(eval $(call part_stage,route,$(PART)/cts/cts.def))
$(eval $(call part_stage,final,$(PART)/route/route.def))

# TIMING VIEWS
# One session a corner, since a session with several corners gives every view the slow clock-to-output.
# Each view is timed on its corner's parasitics from the flat timing's rules.
PART_VIEW_CORNERS := slow typ fast

# $(call part_view,CORNER)
define part_view
$(PART)/views/wfl_part_$(1).lib: $(PART)/views/$(1).sha
	VIEW_CORNER=$(1) $$(PNR_CMD) flow/wfl_part/views.tcl 2>&1 | tee $(PART)/views/wfl_part_$(1).log

$(call stamp,$(PART)/views/$(1).sha,$(PART)/final/final.def $(PART)/spef/wfl_part_$(1).spef $(PART)/views/wfl_part.sdc $(FLOW_COMMON) flow/wfl_part/config.tcl flow/wfl_part/views.tcl,$(PNR_CMD))
endef

# The final stage writes the abstract and the views' constraints beside its database.
$(PART)/views/wfl_part.lef $(PART)/views/wfl_part.sdc: $(PART)/final/final.def ;

$(foreach corner,$(PART_VIEW_CORNERS),$(eval $(call part_view,$(corner))))

wfl_part-views: $(foreach corner,$(PART_VIEW_CORNERS),$(PART)/views/wfl_part_$(corner).lib)

# GDS
# The kit's cell and SRAM layouts are merged into the routed DEF by KLayout.
GDS_CMD = klayout -zz -r flow/common/gds.py
PART_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
PART_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

$(PART)/final/final.gds: $(PART)/final/gds.sha
	$(GDS_CMD) -rd design_def=$(PART)/final/final.def -rd output=$@ -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -rd lef_files="$(PART_LEFS)" -rd cell_gds="$(PART_GDS_CELLS)" 2>&1 | tee $(PART)/final/gds.log

$(eval $(call stamp,$(PART)/final/gds.sha,$(PART)/final/final.def flow/common/gds.py,$(GDS_CMD)))

wfl_part-gds: $(PART)/final/final.gds

wfl_part-final-image: $(PART)/final/final.def
	IMAGE_LEVEL=wfl_part IMAGE_STAGE=final IMAGE_WIDTH=640 $(VIEWER_CMD) flow/common/image.tcl

wfl_part: wfl_part-gds wfl_part-views

.PHONY: wfl_part-views wfl_part-gds wfl_part-final-image

# CHECKS
# These serve every level; each level's flow gives build/LEVEL/place/place.def.
%-check-floorplan: $(BUILD)/%/place/place.def
	CHECK_LEVEL=$* $(STA_CMD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/place/check_floorplan.log

# The negative case: the placed level with its first SRAM turned upside down. The check must fail on
# that SRAM's orientation alone, not for want of a file.
%-check-floorplan-fails: $(BUILD)/%/place/place.def
	@mkdir -p $(BUILD)/$*/tests
	awk '!done && /RM_IHPSG13_2P_512x32_c2_bm_bist \+ FIXED/ { \
	    n = split("N S FS FN", turn, " "); \
	    for (i = 1; i <= n; i++) if ($$(NF - 1) == turn[i]) { $$(NF - 1) = turn[(i % 2) ? i + 1 : i - 1]; break } \
	    done = 1 } { print }' $< > $(BUILD)/$*/tests/turned.def
	CHECK_LEVEL=$* CHECK_DEF=$(BUILD)/$*/tests/turned.def $(STA_CMD) scripts/check_floorplan.tcl \
	    > $(BUILD)/$*/tests/turned.log 2>&1; test $$? -eq 1
	grep -E "^FAIL macro .* is (R180|R0|MY|MX), the plan has" $(BUILD)/$*/tests/turned.log
	test $$(grep -c "^FAIL" $(BUILD)/$*/tests/turned.log) -eq 1

# The negative case of the spare cells: five cells of one group taken out of the placed level, with
# their pins in the nets. The check must fail on that group alone.
SPARE_FAILS_GROUP_wfl_part := edge1
SPARE_FAILS_GROUP_wfl_top := hf_queue

%-check-spares-fails: $(BUILD)/%/place/place.def
	@mkdir -p $(BUILD)/$*/tests
	awk -v cut='^spare_$(SPARE_FAILS_GROUP_$*)_[0-4]$$' '$$1 == "-" && $$2 ~ cut { next } \
	    { for (i = 1; i + 3 <= NF; i++) if ($$i == "(" && $$(i + 1) ~ cut) { $$i = $$(i + 1) = $$(i + 2) = $$(i + 3) = "" } print }' \
	    $< > $(BUILD)/$*/tests/short.def
	CHECK_LEVEL=$* CHECK_DEF=$(BUILD)/$*/tests/short.def $(TOP_ENV) THREADS=$(THREADS) $(STA_CMD) scripts/check_floorplan.tcl \
	    > $(BUILD)/$*/tests/short.log 2>&1; test $$? -eq 1
	grep -E "^FAIL spare group $(SPARE_FAILS_GROUP_$*) has [0-9]+ of the [0-9]+ cells" $(BUILD)/$*/tests/short.log
	test $$(grep -c "^FAIL" $(BUILD)/$*/tests/short.log) -eq 1

%-early: $(BUILD)/%/place/place.def
	signoff run signoff/$*.toml -j $(THREADS) --early $<

%-image: $(BUILD)/%/place/place.def
	IMAGE_LEVEL=$* IMAGE_STAGE=place $(VIEWER_CMD) flow/common/image.tcl

# TOP FLOW
-include flow/wfl_top/rules.mk
-include ci.mk
-include checks.mk
include regress.mk
-include timing.mk
-include power.mk
include tools/equiv.mk
-include handoff.mk

clean:
	rm -rf $(PART) $(TOP)

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command at each level, then the project's own checks.
SIGNOFF_RECORD ?= --record
OWN_CHECKS := xprop mutant-proof scan-shift wfl_part-check-floorplan wfl_top-check-floorplan flat-timing skew idle-power gated-share

signoff: wfl_part wfl_top
	signoff run signoff/wfl_part.toml -j $(THREADS) $(SIGNOFF_RECORD)
	signoff run signoff/wfl_top.toml -j $(THREADS) $(SIGNOFF_RECORD)
	$(MAKE) -k $(OWN_CHECKS)

.PHONY: signoff
