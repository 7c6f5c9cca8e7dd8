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

# BENCH FAULTS
# The overflow cases of the bench and the checks added to the partition's four-state run each fail on a copy
# of the RTL with one fault of their own: a clear that loses its own cycle's drops, a clear that wins over the
# sticky bit, a count that wraps at 0xFFFF, a partition count on the ungated clock, which is lost while the
# clock is gated, and a record port that is ready again once the post-reset clear is over, sweep or not. The
# three reset cases of resets run alone, on a core domain that takes rst_n itself and so resets before the last
# answered read, on synchronizers one flop short, where the AXI reset clears the masks before the command
# copies them, and on responses that take the synchronized AXI reset and so stay offered after axi_rst_n falls.
BENCH_FAULTS := $(BUILD)/bench_faults

# $(call bench_fault,RTL FILE,SED SCRIPT,FOLDER)
bench_fault = mkdir -p $(BENCH_FAULTS)/$(3) && sed '$(2)' rtl/$(1) > $(BENCH_FAULTS)/$(3)/$(1) \
	&& test $$(diff rtl/$(1) $(BENCH_FAULTS)/$(3)/$(1) | grep -c '^<') -eq 1

# $(call bench_run,RTL FILE,FOLDER,TEST)
bench_run = $(CHECK_SIM) $(BENCH_FAULTS)/$(2)/run.log "BENCH PASS" $(SIM_CMD) $(call SIM_THREADS,1) --top wfl_tb \
	$(subst rtl/$(1),$(BENCH_FAULTS)/$(2)/$(1),$(TOP_RTL)) $(KIT_MODELS) $(BENCH) +test=$(3)

.PHONY: bench-fails

bench-fails: check-sim-threads
	$(call bench_fault,wfl_sweep_ctrl.sv,s/^\( *value <= \)16.(overflow_event\[n\]);$$/\116'"'"'d0;/,clear)
	! $(call bench_run,wfl_sweep_ctrl.sv,clear,status)
	grep -q "BENCH FAIL OVERFLOW_COUNT2 is 14 8 cycles after a clear during double drops, expected 16" $(BENCH_FAULTS)/clear/run.log
	$(call bench_fault,wfl_sweep_ctrl.sv,s/^\( *events <= \)event_set | (events & ~event_clear);$$/\1(event_set \& ~event_clear) | (events \& ~event_clear);/,sticky)
	! $(call bench_run,wfl_sweep_ctrl.sv,sticky,status)
	grep -q "BENCH FAIL EVENTS after a clear [0-9]* cycles after a double drop's record is" $(BENCH_FAULTS)/sticky/run.log
	$(call bench_fault,wfl_sweep_ctrl.sv,s/^\( *value <= \)sum\[16\] ? 16.hFFFF : sum\[15:0\];$$/\1sum[15:0];/,wrap)
	! $(call bench_run,wfl_sweep_ctrl.sv,wrap,lane_fill)
	grep -q "BENCH FAIL OVERFLOW_COUNT3 is 0x[0-9a-f]*, expected 0x0000ffff" $(BENCH_FAULTS)/wrap/run.log
	$(call bench_fault,wfl_part.sv,/^  always_ff @(posedge gclk or negedge rst_n) begin$$/{N;N;/sts_overflow <= .0;$$/s/posedge gclk/posedge clk/;},ungated)
	! $(call xprop,part,$(subst rtl/wfl_part.sv,$(BENCH_FAULTS)/ungated/wfl_part.sv,$(PART_RTL)),$(BENCH_FAULTS)/ungated/xprop.log)
	grep -q "xprop: sts_overflow went from 1 to 0 with the clock gated" $(BENCH_FAULTS)/ungated/xprop.log
	$(call bench_fault,wfl_sweep.sv,s/^\( *assign hold = \)(state != IDLE) | pending | sweep_cmd;$$/\1(state == CLEAR) | pending | sweep_cmd;/,sweep_ready)
	! $(call xprop,part,$(subst rtl/wfl_sweep.sv,$(BENCH_FAULTS)/sweep_ready/wfl_sweep.sv,$(PART_RTL)),$(BENCH_FAULTS)/sweep_ready/xprop.log)
	grep -q "xprop: rec_ready high in a sweep" $(BENCH_FAULTS)/sweep_ready/xprop.log
	$(call bench_fault,wfl_top.sv,s/^\(    \.rst_n      \)(core_rst_axi_n)/\1(rst_n)/,core_early)
	! $(call bench_run,wfl_top.sv,core_early,resets +case=reset_at_ready)
	grep -q "BENCH FAIL read of SET_ID at AXI edge 2 after rst_n fell returned 0x00000000, expected 0x0*[1-9a-f][0-9a-f]* from before the reset" $(BENCH_FAULTS)/core_early/run.log
	$(call bench_fault,wfl_reset_sync.sv,s/^\(  assign rst_sync_n = test_mode ? test_rst_n : \)third_stage;$$/\1second_stage;/,sync_short)
	! $(call bench_run,wfl_reset_sync.sv,sync_short,resets +case=reset_after_command)
	grep -q "BENCH FAIL class 3 result on hl_\* after a command and an AXI reset falling between core edges 1 and 2 after its transfer" $(BENCH_FAULTS)/sync_short/run.log
	$(call bench_fault,wfl_top.sv,s/^\(    \.response_rst_n \)(axi_response_rst_n)/\1(axi_domain_rst_n)/,response_late)
	! $(call bench_run,wfl_top.sv,response_late,resets +case=responses_at_axi_reset)
	grep -q "BENCH FAIL s_axi_rvalid high 1.953 ns after axi_rst_n fell, before E1 (axi_rst_n low at E1 alone)" $(BENCH_FAULTS)/response_late/run.log
