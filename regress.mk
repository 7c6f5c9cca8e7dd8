# REGRESSION
# Every test of the bench with seeds 1 to 10, apart from sign-off's twelve runs. A run asked for one
# simulator thread still starts two, so four runs at a time keep to eight threads.
REGRESS := $(BUILD)/regress
REGRESS_JOBS := 4
REGRESS_SEEDS := 1-10
REGRESS_TIMEOUT := 300
REGRESS_TABLE := runs/regression.rst

# $(call regress_run,BENCH FILES,OUT,TABLE,OPTIONS)
regress_run = python3 tb/regress.py --bench tb/wfl_bench.sv --jobs $(REGRESS_JOBS) --out $(2) --table $(3) $(4) \
	-- $(SIM_CMD) $(call SIM_THREADS,1) --top wfl_tb $(TOP_RTL) $(KIT_MODELS) $(1)

.PHONY: regress regress-fails

regress: check-sim-threads
	rm -rf $(REGRESS)/runs
	$(call regress_run,$(BENCH),$(REGRESS)/runs,$(REGRESS_TABLE),--seeds $(REGRESS_SEEDS) --timeout $(REGRESS_TIMEOUT))

# Two bad inputs, seed 1 alone. A copy of the model that expects a read of OVERFLOW_COUNT2 one higher
# must fail the one test that reads it by address (regs) and pass the others, and a run cut off by its
# time limit must fail as a time-out.
REGRESS_BAD := $(REGRESS)/fails

regress-fails: check-sim-threads
	@mkdir -p $(REGRESS_BAD)
	sed 's/^\( *12.h038: return overflow_count\[2\]\);$$/\1 + 1;/' model/wfl_model.sv > $(REGRESS_BAD)/wfl_model.sv
	test $$(diff model/wfl_model.sv $(REGRESS_BAD)/wfl_model.sv | grep -c '^<') -eq 1
	! $(call regress_run,$(subst model/wfl_model.sv,$(REGRESS_BAD)/wfl_model.sv,$(BENCH)),$(REGRESS_BAD)/model,$(REGRESS_BAD)/model.rst,--seeds 1-1 --timeout $(REGRESS_TIMEOUT))
	grep -q ": 10 passed, 1 failed" $(REGRESS_BAD)/model.rst
	grep -q "^\`\`regs\`\` *1 *FAIL .* register at 0x038 is 0x[0-9a-f]*, expected" $(REGRESS_BAD)/model.rst
	! $(call regress_run,$(BENCH),$(REGRESS_BAD)/slow,$(REGRESS_BAD)/slow.rst,--tests resets --seeds 1-1 --timeout 1)
	grep -q " FAIL .*time-out after 1 s" $(REGRESS_BAD)/slow.rst
