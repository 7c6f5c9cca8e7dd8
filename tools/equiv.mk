# EQUIVALENCE OF THE LAYOUT
# Included by the Makefile, whose BUILD, PART, TOP and FORCE it uses, after tools.mk.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_THREADS := 3
EQUIV_BUDGET := 900
EQUIV_ENV = EQUIV_CMD='$(EQUIV_CMD)' SYNTH=$(SYNTH) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET)
EQUIV_NETLIST_CMD = THREADS=$(EQUIV_THREADS) $(STA_CMD) scripts/netlist_from_def.tcl
EQUIV_PART_LEF = $(or $(WFL_PART_VIEWS),$(PART)/views)/wfl_part.lef

# Each level is checked on the first of these stages that has a DEF.
EQUIV_STAGES_wfl_part := final place
EQUIV_STAGES_wfl_top := final place

.PHONY: wfl_part-equiv wfl_top-equiv wfl_part-equiv-fails wfl_top-equiv-fails equiv

# NETLISTS
# Written afresh on every run, so that a missing or stale database fails here. The writer also traces
# every scan chain and writes nothing while one is open.
# $(call equiv_netlist,LEVEL,OUTPUT,MORE ENVIRONMENT)
define equiv_netlist
def=; for stage in $(EQUIV_STAGES_$(1)); do \
    if [ -e $(BUILD)/$(1)/$$stage/$$stage.def ]; then def=$(BUILD)/$(1)/$$stage/$$stage.def; break; fi; done; \
test -n "$$def" || { echo "equiv: no DEF of $(1) in stages $(EQUIV_STAGES_$(1))"; exit 1; }; \
echo "equiv: $(1) netlist from $$def"; \
NETLIST_DEF=$$def NETLIST_OUT=$(2) $(3) $(EQUIV_NETLIST_CMD) > $(basename $(2)).log 2>&1 || \
    { tail -n 20 $(basename $(2)).log; exit 1; }
endef

$(EQUIV_DIR)/wfl_part/netlist/wfl_part.v: FORCE
	@mkdir -p $(@D)
	rm -f $(@D)/wfl_part.*
	@$(call equiv_netlist,wfl_part,$@)

# The top's chains run through the partitions, whose lengths come from the partition's final DEF, the
# one that its abstract was written from.
$(EQUIV_DIR)/wfl_top/netlist/wfl_top.v: FORCE
	@mkdir -p $(@D)
	rm -f $(@D)/wfl_top.* $(@D)/wfl_part.*
	NETLIST_DEF=$(PART)/final/final.def NETLIST_OUT=$(@D)/wfl_part.v $(EQUIV_NETLIST_CMD) > $(@D)/wfl_part.log 2>&1 || \
	    { tail -n 20 $(@D)/wfl_part.log; exit 1; }
	@$(call equiv_netlist,wfl_top,$@,NETLIST_BLOCK_LEFS=$(EQUIV_PART_LEF) NETLIST_BLOCK_CHAINS=$(@D)/wfl_part.chains)

# CHECKS
# The top holds the partition as a black box, compared at its pins, since each partition is proved on
# its own.
wfl_part-equiv: $(EQUIV_DIR)/wfl_part/netlist/wfl_part.v
	$(EQUIV_ENV) tools/equiv.sh designs/wfl_part.json $< $(EQUIV_DIR)/wfl_part/check

wfl_top-equiv: $(EQUIV_DIR)/wfl_top/netlist/wfl_top.v
	$(EQUIV_ENV) tools/equiv.sh design.json $< $(EQUIV_DIR)/wfl_top/check wfl_part

equiv: wfl_part-equiv wfl_top-equiv

# NEGATIVE CASES
# The first NAND2 of the level's netlist that is not a spare becomes a NOR2. The check must end in
# a difference (exit 1), not in no answer, and name that gate as the suspect.
# $(call equiv_fails,LEVEL,DESIGN JSON,BLACK BOXES,MORE ENVIRONMENT)
define equiv_fails
@mkdir -p $(EQUIV_DIR)/$(1)/fails
awk '!done && $$1 == "sg13g2_nand2_1" && $$2 !~ /spare/ { name = $$2; sub(/^\\/, "", name); print name > "$(EQUIV_DIR)/$(1)/fails/swapped"; \
    $$1 = "sg13g2_nor2_1"; done = 1 } { print }' $(EQUIV_DIR)/$(1)/netlist/$(1).v > $(EQUIV_DIR)/$(1)/fails/$(1).v
test $$(diff $(EQUIV_DIR)/$(1)/netlist/$(1).v $(EQUIV_DIR)/$(1)/fails/$(1).v | grep -c '^>') -eq 1
$(EQUIV_ENV) $(4) tools/equiv.sh $(2) $(EQUIV_DIR)/$(1)/fails/$(1).v $(EQUIV_DIR)/$(1)/fails/check $(3); test $$? -eq 1
grep -F "suspect: $$(cat $(EQUIV_DIR)/$(1)/fails/swapped) (sg13g2_nor2_1)" $(EQUIV_DIR)/$(1)/fails/check/equiv.log
endef

wfl_part-equiv-fails: $(EQUIV_DIR)/wfl_part/netlist/wfl_part.v
	$(call equiv_fails,wfl_part,designs/wfl_part.json)

wfl_top-equiv-fails: $(EQUIV_DIR)/wfl_top/netlist/wfl_top.v
	$(call equiv_fails,wfl_top,design.json,wfl_part)
