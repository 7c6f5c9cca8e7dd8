# RELEASE 2.1 ECO
# Included by the Makefile after the top's rules, whose BUILD, PART, TOP, TOP_ENV, TOP_FLOW, TOP_VIEWS
# and stamp it uses. Release 2.1 is an ECO on release 2.0's final top. The frozen sources stay as
# they are, and the patch in eco/ is applied to a copy of them under build/. The copy is synthesized on
# its own and patched into the final layout, whose partitions and other cells stay as they were.
ECO1 := $(BUILD)/wfl_top_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/release_2_1.patch
ECO1_DESIGN := designs/wfl_top_eco1.json
ECO1_RTL := $(call json_list,$(ECO1_DESIGN),files)
ECO1_BENCH := $(call json_list,$(ECO1_DESIGN),bench files)
ECO1_FROZEN := $(sort $(shell find rtl tb model -type f))
ECO1_THREADS := 8

.PHONY: wfl_top_eco1 wfl_top_eco1-src wfl_top_eco1-synth wfl_top_eco1-eco1 wfl_top_eco1-start-fails \
	wfl_top_eco1-view wfl_top_eco1-own wfl_top_eco1-check-floorplan wfl_top_eco1-checks wfl_top_eco1-drc-extra

# PATCHED COPY
$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --batch --forward --no-backup-if-mismatch < $(ECO1_PATCH)
	touch $@

$(eval $(call stamp,$(ECO1_SRC)/inputs.sha,$(ECO1_FROZEN) $(ECO1_PATCH),patch -p1))

$(ECO1_RTL) $(ECO1_BENCH): $(ECO1_SRC)/applied ;

wfl_top_eco1-src: $(ECO1_SRC)/applied

# SYNTHESIS
# The whole top of the copy, with the top's constraints and a bound on the level sums' paths. It is the
# reference of the equivalence check and the netlist that the patch takes its new logic from.
$(ECO1)/synth/synth.v: $(ECO1)/synth/inputs.sha
	$(SYNTH_CMD) wfl_top $(ECO1)/synth constraints/wfl_top_eco1.synth.sdc $(THREADS) $(ECO1_RTL) 2>&1 | tee $(ECO1)/synth/synth.log

$(eval $(call stamp,$(ECO1)/synth/inputs.sha,$(ECO1_RTL) $(SYNTH_SCRIPT) constraints/wfl_top_eco1.synth.sdc $(wildcard constraints/wfl_top.*.sdc),$(SYNTH_CMD)))

wfl_top_eco1-synth: $(ECO1)/synth/synth.v

# ECO STAGE
# Its settings are its own, so that no stage of release 2.0 reads them.
ECO1_STAGE_INPUTS := $(TOP)/final/final.def $(ECO1)/synth/synth.v flow/wfl_top_eco1/config.tcl \
	flow/wfl_top_eco1/eco1.tcl scripts/eco_patch.py $(TOP_FLOW) $(TOP_VIEWS) $(FLOW_COMMON) \
	$(wildcard constraints/wfl_top.*.sdc)

$(ECO1)/eco1/eco1.def: $(ECO1)/eco1/inputs.sha
	@mkdir -p $(ECO1)/eco1
	TOP_BUILD_DIR=$(ECO1) $(TOP_ENV) THREADS=$(ECO1_THREADS) $(PNR_CMD) flow/wfl_top_eco1/eco1.tcl 2>&1 | tee $(ECO1)/eco1/eco1.log

$(eval $(call stamp,$(ECO1)/eco1/inputs.sha,$(ECO1_STAGE_INPUTS),$(PNR_CMD)))

wfl_top_eco1-eco1: $(ECO1)/eco1/eco1.def

# The negative case of the start check: release 2.0's final DEF with one comment line added. The stage
# must stop on the SHA-256 alone, before it reads anything.
wfl_top_eco1-start-fails: $(TOP)/final/final.def
	@mkdir -p $(ECO1)/tests
	sed '1a # changed' $< > $(ECO1)/tests/changed.def
	ECO_START=$(ECO1)/tests/changed.def TOP_BUILD_DIR=$(ECO1)/tests $(TOP_ENV) THREADS=1 $(PNR_CMD) \
	    flow/wfl_top_eco1/eco1.tcl > $(ECO1)/tests/start.log 2>&1; test $$? -ne 0
	grep -F "eco1: $(ECO1)/tests/changed.def has SHA-256" $(ECO1)/tests/start.log
	! grep -q "^eco1: start layout" $(ECO1)/tests/start.log

# GDS
$(ECO1)/eco1/eco1.gds: $(ECO1)/eco1/gds.sha
	$(GDS_CMD) -rd design_def=$(ECO1)/eco1/eco1.def -rd output=$@ -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -rd lef_files="$(TOP_LEFS)" -rd cell_gds="$(TOP_GDS_CELLS)" -rd block_cells=wfl_part 2>&1 | tee $(ECO1)/eco1/gds.log

$(eval $(call stamp,$(ECO1)/eco1/gds.sha,$(ECO1)/eco1/eco1.def $(PART)/final/final.gds $(WFL_PART_VIEWS)/wfl_part.lef flow/common/gds.py,$(GDS_CMD)))

wfl_top_eco1: $(ECO1)/eco1/eco1.gds

# OWN CHECKS
# The project's checks read a level from build/LEVEL/final. The view holds the ECO'd top there, and the
# partition of release 2.0, so that the checks run on it unchanged, with the copy's RTL and bench.
ECO1_VIEW := $(ECO1)/view
ECO1_CHECKS := xprop scan-shift flat-timing skew idle-power gated-share

wfl_top_eco1-view: $(ECO1)/eco1/eco1.gds
	mkdir -p $(ECO1_VIEW)/wfl_top/final
	@# The partition's layout and views are release 2.0's; its parasitics are extracted in the view, so
	@# that the stamps of the two folders never take turns.
	if [ -L $(ECO1_VIEW)/wfl_part ]; then rm $(ECO1_VIEW)/wfl_part; fi
	mkdir -p $(ECO1_VIEW)/wfl_part
	for folder in final views; do ln -sfn $(abspath $(PART))/$$folder $(ECO1_VIEW)/wfl_part/$$folder; done
	for kind in def v odb gds; do ln -sfn $(abspath $(ECO1)/eco1/eco1.$$kind) $(ECO1_VIEW)/wfl_top/final/final.$$kind; done
	ln -sfn $(abspath $(ECO1)/eco1/eco1.log) $(ECO1_VIEW)/wfl_top/final/final.log
	ln -sfn $(abspath $(ECO1)/eco1/gds.log) $(ECO1_VIEW)/wfl_top/final/gds.log
	ln -sfn $(abspath $(ECO1)/eco1/gds.sha) $(ECO1_VIEW)/wfl_top/final/gds.sha

wfl_top_eco1-own: wfl_top_eco1-view $(ECO1_RTL) $(ECO1_BENCH)
	$(MAKE) --no-print-directory -k BUILD=$(ECO1_VIEW) TOP_RTL='$(ECO1_RTL)' BENCH='$(ECO1_BENCH)' $(ECO1_CHECKS) \
	    2>&1 | tee $(ECO1)/checks.log

wfl_top_eco1-check-floorplan: $(ECO1)/eco1/eco1.def
	CHECK_LEVEL=wfl_top CHECK_DEF=$< CHECK_STAGE=final $(TOP_ENV) THREADS=$(TOP_THREADS) $(STA_CMD) scripts/check_floorplan.tcl \
	    2>&1 | tee $(ECO1)/check_floorplan.log

wfl_top_eco1-checks: wfl_top_eco1-own wfl_top_eco1-check-floorplan

# HAND-OFF
# Release 2.1 is handed off from the ECO'd top in the view, with release 2.0's partition. With
# HANDOFF_RELEASE=2.0 the hand-off takes release 2.0's top and all its own defaults.
HANDOFF_RELEASE ?= 2.1
ifeq ($(HANDOFF_RELEASE),2.1)
HANDOFF_TOP_FINAL ?= $(ECO1_VIEW)/wfl_top/final
HANDOFF_TOP_SPEF ?= $(ECO1_VIEW)/wfl_top/spef
HANDOFF_TOP_REPORT ?= $(BUILD)/signoff/wfl_top_eco1/report.json
HANDOFF_TOP_REPORT_NAME ?= wfl_top_eco1
HANDOFF_TOP_STAMPS ?= $(foreach stage,synth floorplan pins pdn place groute cts route eco final,$(TOP)/$(stage)/inputs.sha) \
	$(ECO1_SRC)/inputs.sha $(ECO1)/synth/inputs.sha $(ECO1)/eco1/inputs.sha $(ECO1)/eco1/gds.sha
HANDOFF_POWER_LOG ?= $(ECO1_VIEW)/power/idle-power.log
endif

# DRC WITH THE KIT'S EXTRA RULES
# On the ECO'd GDS with the partitions checked inside: the run starts in a folder that holds the
# project and its layouts but no earlier sign-off run, so the partition's passing report is not found
# and its GDS is checked with the rest. With the partitions inside, release 2.0's top took about two
# hours beside other runs.
ECO1_DRC := $(BUILD)/wfl_top_eco1_drc_extra

wfl_top_eco1-drc-extra: $(ECO1)/eco1/eco1.gds
	rm -rf $(ECO1_DRC)
	mkdir -p $(ECO1_DRC)/root/build
	for entry in *; do [ "$$entry" = build ] || ln -s $(CURDIR)/$$entry $(ECO1_DRC)/root/$$entry; done
	for level in wfl_part wfl_top wfl_top_eco1; do ln -s $(abspath $(BUILD)/$$level) $(ECO1_DRC)/root/build/$$level; done
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^include = .*/&\npatience = 12/' signoff/wfl_top_eco1.toml \
	    > $(ECO1_DRC)/root/wfl_top_eco1_extra_drc.toml
	grep -q '^extra_rules = true' $(ECO1_DRC)/root/wfl_top_eco1_extra_drc.toml
	cd $(ECO1_DRC)/root && signoff run wfl_top_eco1_extra_drc.toml --only drc -j 4 --out $(abspath $(ECO1_DRC))/run \
	    2>&1 | tee $(abspath $(ECO1_DRC))/drc.log
	grep -q '^PASS  drc ' $(ECO1_DRC)/drc.log

# PICTURE
wfl_top_eco1-image: $(ECO1)/eco1/eco1.def
	TOP_BUILD_DIR=$(ECO1) WFL_STAGE=eco1 $(TOP_ENV) THREADS=$(TOP_THREADS) $(VIEWER_CMD) flow/wfl_top/image.tcl
.PHONY: wfl_top_eco1-image
