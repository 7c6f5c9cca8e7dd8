# SCAN, RESET AND PROOF CHECKS
# Included by the Makefile, whose BUILD, PART, TOP, KIT_MODELS, PART_RTL and TOP_RTL they use.
CHECKS := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_SIM = CHECK_TIMEOUT=600 scripts/check_sim.sh
CHECK_SIM_CMD = $(SIM_CMD) $(call SIM_THREADS,$(CHECK_THREADS))

.PHONY: scan-netlists scan-shift scan-shift-fails xprop xprop-part xprop-top xprop-fails check-sim-threads \
	mutant-proof mutant-proof-fails

# The thread limit comes from tools/tools.mk; without it a run could take every core.
check-sim-threads:
	@test -n "$(call SIM_THREADS,$(CHECK_THREADS))" || { echo "checks: tools/tools.mk defines no SIM_THREADS"; exit 1; }

# NETLISTS
# Written afresh on every run from both levels' final DEFs, so that a
# missing or stale database fails here and no old netlist is simulated. Chain 4*N+i of the top must
# be chain i of u_partN and nothing else.
SCAN := $(CHECKS)/scan
SCAN_PART_DEF ?= $(PART)/final/final.def
SCAN_TOP_DEF ?= $(TOP)/final/final.def
SCAN_PART_LEF = $(or $(WFL_PART_VIEWS),$(PART)/views)/wfl_part.lef
NETLIST_CMD = THREADS=$(CHECK_THREADS) $(STA_CMD) scripts/netlist_from_def.tcl

scan-netlists:
	@mkdir -p $(SCAN)
	rm -f $(SCAN)/wfl_part.* $(SCAN)/wfl_top.*
	NETLIST_DEF=$(SCAN_PART_DEF) NETLIST_OUT=$(SCAN)/wfl_part.v $(NETLIST_CMD) 2>&1 | tee $(SCAN)/wfl_part.log
	NETLIST_DEF=$(SCAN_TOP_DEF) NETLIST_OUT=$(SCAN)/wfl_top.v NETLIST_BLOCK_LEFS=$(SCAN_PART_LEF) \
	    NETLIST_BLOCK_CHAINS=$(SCAN)/wfl_part.chains $(NETLIST_CMD) 2>&1 | tee $(SCAN)/wfl_top.log
	awk '{ count[$$1]++ } $$3 ~ /^u_part[0-9]+:[0-9]+$$/ { split(substr($$3, 7), index_of, ":"); part[$$1] = 4 * index_of[1] + index_of[2] } \
	    END { for (c = 0; c < 20; c++) if (c < 16 ? count[c] != 1 || !(c in part) || part[c] != c : c in part) { print "FAIL chain " c " is not the partition chain it should be"; bad = 1 } \
	    exit bad }' $(SCAN)/wfl_top.order

# SCAN SHIFT
# $(call scan_shift,PARTITION NETLIST,LOG)
scan_shift = $(CHECK_SIM) $(2) "scan: PASS" $(CHECK_SIM_CMD) --top scan_tb $(KIT_MODELS) $(1) $(SCAN)/wfl_top.v \
	tb/scan/scan_tb.sv +chains=$(SCAN)/wfl_top.chains

scan-shift: check-sim-threads scan-netlists
	$(call scan_shift,$(SCAN)/wfl_part.v,$(SCAN)/scan_shift.log)

# The negative cases must fail on their own chains and nowhere else. Flop 400 of the partition's chain
# 1 is cut out, which leaves top chains 1, 5, 9 and 13 one flop short. Then the partition's root clock
# gate loses its test enable, so it follows clk_en as that register shifts, and chains 0 to 15 fail.
# Last, the partition's DEF with chain 1 open after flop 400 must stop the netlist step.
# $(call SCAN_FAILED,CHAINS,1 when each must be one flop short) LOG
SCAN_FAILED = awk '$$1 ~ /^[0-9]+$$/ && NF == 5 { rows++; if ($$5 == "FAIL") { failed = failed " " $$1; if ($$3 != $$2 - 1) other = 1 } } \
	END { print "failed chains:" failed; exit !(rows == 20 && failed == " $(1)" && !($(2) && other)) }'

scan-shift-fails: check-sim-threads scan-netlists
	@mkdir -p $(SCAN)/cut $(SCAN)/gate
	python3 scripts/scan_break.py $(SCAN)/wfl_part.v $(SCAN)/cut/wfl_part.v cut $(SCAN)/wfl_part.order 1 400
	! $(call scan_shift,$(SCAN)/cut/wfl_part.v,$(SCAN)/cut/scan_shift.log)
	$(call SCAN_FAILED,1 5 9 13,1) $(SCAN)/cut/scan_shift.log
	python3 scripts/scan_break.py $(SCAN)/wfl_part.v $(SCAN)/gate/wfl_part.v tie u_clock_gate.u_cell SCE "1'b0"
	! $(call scan_shift,$(SCAN)/gate/wfl_part.v,$(SCAN)/gate/scan_shift.log)
	$(call SCAN_FAILED,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,0) $(SCAN)/gate/scan_shift.log
	@mkdir -p $(SCAN)/open
	rm -f $(SCAN)/open/wfl_part.*
	python3 scripts/scan_break.py $(SCAN_PART_DEF) $(SCAN)/open/wfl_part.def open $(SCAN)/wfl_part.order 1 400
	! NETLIST_DEF=$(SCAN)/open/wfl_part.def NETLIST_OUT=$(SCAN)/open/wfl_part.v $(NETLIST_CMD) > $(SCAN)/open/wfl_part.log 2>&1
	grep "^FAIL" $(SCAN)/open/wfl_part.log
	grep -q "^FAIL chain 1: 0 chain loads after 400 flops" $(SCAN)/open/wfl_part.log
	test ! -e $(SCAN)/open/wfl_part.v

# RESET IN FOUR STATES
XPROP := $(CHECKS)/xprop

# $(call xprop,LEVEL,RTL,LOG)
xprop = $(CHECK_SIM) $(3) "xprop: PASS" $(CHECK_SIM_CMD) --top xprop_$(1) $(2) $(KIT_MODELS) tb/xprop/gating.sv tb/xprop/xprop_$(1).sv

xprop-part: check-sim-threads
	$(call xprop,part,$(PART_RTL),$(XPROP)/wfl_part.log)

xprop-top: check-sim-threads
	$(call xprop,top,$(TOP_RTL),$(XPROP)/wfl_top.log)

xprop: xprop-part xprop-top

# Each level's copy has the reset taken from one output register, which must be the one output named.
# $(call reset_removed,RTL FILE,LINE PATTERN)
reset_removed = sed '/$(2)/d' rtl/$(1) > $(XPROP)/broken/$(1) && test $$(diff rtl/$(1) $(XPROP)/broken/$(1) | grep -c '^<') -eq 1

xprop-fails: check-sim-threads
	@mkdir -p $(XPROP)/broken
	$(call reset_removed,wfl_part.sv,^ *sts_overflow <= .0;$$)
	! $(call xprop,part,$(subst rtl/wfl_part.sv,$(XPROP)/broken/wfl_part.sv,$(PART_RTL)),$(XPROP)/broken/wfl_part.log)
	test "$$(grep -o '^xprop: [a-z_]* unknown in' $(XPROP)/broken/wfl_part.log)" = "xprop: sts_overflow unknown in"
	$(call reset_removed,wfl_axi_regs.sv,^ *s_axi_bresp <= OKAY;$$)
	! $(call xprop,top,$(subst rtl/wfl_axi_regs.sv,$(XPROP)/broken/wfl_axi_regs.sv,$(TOP_RTL)),$(XPROP)/broken/wfl_top.log)
	test "$$(grep -o '^xprop: [a-z_]* unknown in' $(XPROP)/broken/wfl_top.log)" = "xprop: s_axi_bresp unknown in"

# The checks of traffic across a reset and of the clock enables each fail on a copy with one fault
# of their own: the partition's root gate held open, a dock hold-over one cycle short, a record port
# left ready through reset, reset synchronizers bypassed, and responses on the synchronized AXI reset.
# Without the synchronizers the core reset stops the write and read due at its third edge, and both
# releases let transfers through too early. Responses on the synchronized reset are still unknown at
# the first edge after power-up.
# $(call one_fault,RTL FILE,SED SCRIPT,FOLDER)
one_fault = mkdir -p $(XPROP)/$(3) && sed '$(2)' rtl/$(1) > $(XPROP)/$(3)/$(1) \
	&& test $$(diff rtl/$(1) $(XPROP)/$(3)/$(1) | grep -c '^<') -eq 1

# $(call faulty_rtl,RTL LIST,RTL FILE,FOLDER)
faulty_rtl = $(subst rtl/$(2),$(XPROP)/$(3)/$(2),$(1))

xprop-fails: xprop-faults

xprop-faults: check-sim-threads
	$(call one_fault,wfl_part.sv,s/^\( *\.enable *\)(clk_en)/\1(1)/,gate)
	! $(call xprop,part,$(call faulty_rtl,$(PART_RTL),wfl_part.sv,gate),$(XPROP)/gate/wfl_part.log)
	grep -q "gating: xprop_part.dut.u_gating_check: root gate passed a clock edge" $(XPROP)/gate/wfl_part.log
	! grep -q '^xprop: [a-z_]* unknown in' $(XPROP)/gate/wfl_part.log
	$(call one_fault,wfl_dock.sv,s/(HOLD - 1)/(HOLD - 2)/,hold)
	! $(call xprop,top,$(call faulty_rtl,$(TOP_RTL),wfl_dock.sv,hold),$(XPROP)/hold/wfl_top.log)
	grep -q "gating: xprop_top.dut.u_dock[0-3].u_hold_check: hold-over counter at" $(XPROP)/hold/wfl_top.log
	$(call one_fault,wfl_rec_in.sv,/^ *rec_ready <= 1.b0;$$/d,ready)
	! $(call xprop,part,$(call faulty_rtl,$(PART_RTL),wfl_rec_in.sv,ready),$(XPROP)/ready/wfl_part.log)
	grep -q "xprop: rec_ready 1 hard_valid 0 log_valid 0 in reset" $(XPROP)/ready/wfl_part.log
	$(call one_fault,wfl_reset_sync.sv,s/? test_rst_n : third_stage;/? test_rst_n : test_rst_n;/,sync)
	! $(call xprop,top,$(call faulty_rtl,$(TOP_RTL),wfl_reset_sync.sv,sync),$(XPROP)/sync/wfl_top.log)
	grep -q "xprop: 0 writes and 0 reads taken up to edge 3 after rst_n fell" $(XPROP)/sync/wfl_top.log
	grep -q "xprop: AXI transfer at edge [1-4] after rst_n rose" $(XPROP)/sync/wfl_top.log
	grep -q "xprop: AXI transfer at edge [1-5] after axi_rst_n rose" $(XPROP)/sync/wfl_top.log
	! grep -q '^xprop: [a-z_]* unknown in' $(XPROP)/sync/wfl_top.log
	$(call one_fault,wfl_top.sv,s/^\(    \.response_rst_n \)(axi_response_rst_n)/\1(axi_domain_rst_n)/,response)
	! $(call xprop,top,$(call faulty_rtl,$(TOP_RTL),wfl_top.sv,response),$(XPROP)/response/wfl_top.log)
	grep -q "xprop: bvalid x rvalid x at edge 1 after axi_rst_n fell" $(XPROP)/response/wfl_top.log

.PHONY: xprop-faults

# SURVIVING MUTANTS
# Each mutant that no bench run catches has a check of the four-state runs, and each check must fail on a
# copy with that mutant's change: a lane's way 0 read enable tied high, a record port ready that ignores hold,
# a hold that only follows the command, a filter flushed while records are still on their way, a lane's
# d1_we and the expander's in_ready without reset, and bit 50 of the hard-fail arbiter's word stuck at 0.
# Make counts the brackets in a call's arguments, so a sed script that is not balanced takes these.
COMMA := ,
OPEN := (

# $(call fault_run,LEVEL,RTL FILE,FOLDER)
fault_run = $(call xprop,$(1),$(call faulty_rtl,$(if $(filter part,$(1)),$(PART_RTL),$(TOP_RTL)),$(2),$(3)),$(XPROP)/$(3)/wfl_$(1).log)

xprop-fails: survivor-faults

survivor-faults: check-sim-threads
	$(call one_fault,wfl_lane.sv,0$(COMMA)/^ *\.rd_en *(rd_en)$(COMMA)$$/s/(rd_en)/(1'"'"'b1)/,read)
	! $(call fault_run,part,wfl_lane.sv,read)
	grep -q "gating: xprop_part.dut.g_lane\[[01]\].u_lane.u_read_check: SRAM read enables 01 and memory enables 01 in a cycle without a read" $(XPROP)/read/wfl_part.log
	! $(call fault_run,top,wfl_lane.sv,read)
	grep -q "gating: xprop_top.dut.u_part[0-3].g_lane\[[01]\].u_lane.u_read_check: SRAM read enables 01" $(XPROP)/read/wfl_top.log
	$(call one_fault,wfl_rec_in.sv,s/^\( *rec_ready <= \)~hold & /\1/,port)
	! $(call fault_run,part,wfl_rec_in.sv,port)
	grep -q "xprop: rec_ready high in a sweep" $(XPROP)/port/wfl_part.log
	$(call one_fault,wfl_sweep.sv,s/^\( *assign hold = \)(state != IDLE) | pending | sweep_cmd;$$/\1sweep_cmd;/,command)
	! $(call fault_run,part,wfl_sweep.sv,command)
	grep -q "xprop: rec_ready high [0-9]* cycles after reset, in the clear" $(XPROP)/command/wfl_part.log
	grep -q "xprop: rec_ready high in a sweep" $(XPROP)/command/wfl_part.log
	$(call one_fault,wfl_sweep.sv,s/^\( *assign flush = (state == DRAIN)\) & ~upstream_busy;$$/\1;/,flush)
	! $(call fault_run,part,wfl_sweep.sv,flush)
	grep -q "xprop: [2-9] drops counted for one overflow and its repeat held at a sweep command" $(XPROP)/flush/wfl_part.log
	$(call one_fault,wfl_lane.sv,/^ *d1_we <= 2.b00;$$/d,unreset)
	! $(call fault_run,part,wfl_lane.sv,unreset)
	grep -q "gating: xprop_part.dut.g_lane\[[01]\].u_lane.u_reset_check: [01x]* as rst_n fell, expected 000000000000000" $(XPROP)/unreset/wfl_part.log
	$(call one_fault,wfl_expand.sv,/^ *in_ready <= 1.b1;$$/d,ready_unreset)
	! $(call fault_run,part,wfl_expand.sv,ready_unreset)
	grep -q "gating: xprop_part.dut.u_expand.u_reset_check: [01x]* as rst_n fell, expected 001" $(XPROP)/ready_unreset/wfl_part.log
	$(call one_fault,wfl_result_arb.sv,s/^\( *selected = selected | $(OPEN){64{grant\[d\]}} & head_data\[d\]\)/\1 \& ~(64'"'"'(!LOG) << 50)/,set_id)
	! $(call fault_run,top,wfl_result_arb.sv,set_id)
	grep -q "xprop: hf_data set_id 0x7ffbf, expected 0x7ffff" $(XPROP)/set_id/wfl_top.log
	! grep -q "xprop: hl_data set_id" $(XPROP)/set_id/wfl_top.log

.PHONY: survivor-faults

# MUTANT PROOF
# Mutant 4 of the partition takes pop out of the record port's push, so that a full port moves into the
# tail a cycle later. The original and that copy, side by side on the same inputs, must have equal
# rec_ready, out_valid and busy in every cycle from reset, and equal out_data whenever out_valid is high.
# This is proved by k-induction on a miter, and a proof left undecided or cut off by the time limit fails.
PROOF := $(CHECKS)/proof
PROOF_TIMEOUT := 600

# The copy is renamed so that both load into one design, and must differ from the RTL in that line and
# the one named.
# $(call rec_in_copy,SED SCRIPT,FOLDER)
rec_in_copy = mkdir -p $(PROOF)/$(2) && sed -e 's/^module wfl_rec_in (/module wfl_rec_in_mutant (/' -e '$(1)' rtl/wfl_rec_in.sv \
	> $(PROOF)/$(2)/wfl_rec_in_mutant.sv && test $$(diff rtl/wfl_rec_in.sv $(PROOF)/$(2)/wfl_rec_in_mutant.sv | grep -c '^<') -eq 2

# $(call rec_in_proof,FOLDER)
rec_in_proof = REC_IN_MUTANT=$(abspath $(PROOF)/$(1)/wfl_rec_in_mutant.sv) timeout --kill-after=30 $(PROOF_TIMEOUT) \
	sby -f -j $(CHECK_THREADS) -d $(PROOF)/$(1)/sby tb/proof/rec_in.sby 2>&1 | tee $(PROOF)/$(1)/sby.log

# Mutant 0 of the top's second draw drops bit 12 of lane 1's rest from the first OR of its bit search, so that
# rest_single calls bits 12 and 13 alone a single bit. No lane ever holds both, because a record's mask is split
# by LANE0_BITS, which gives bits 12 and 13 to different lanes. The expander's miter proves its ports equal in
# the same way, with that split as an invariant of the original. The copy changes rest_single's line to give
# exactly the mutant's value of below() in lane 1.
# $(call expand_copy,BIT ABOVE THE PAIR,FOLDER)
expand_copy = mkdir -p $(PROOF)/$(2) && sed -e 's/^module wfl_expand \#(/module wfl_expand_mutant \#(/' \
	-e 's/^\( *rest_single\[l\] = ~(|(rest\[l\] & \)below(rest\[l\])));$$/\1(below(rest[l]) \& ~(64'"'"'(l == 1 \&\& rest[l][$(1)-2:0] == 0) << $(1)))));/' \
	rtl/wfl_expand.sv > $(PROOF)/$(2)/wfl_expand_mutant.sv && test $$(diff rtl/wfl_expand.sv $(PROOF)/$(2)/wfl_expand_mutant.sv | grep -c '^<') -eq 2

# $(call expand_proof,FOLDER)
expand_proof = EXPAND_MUTANT=$(abspath $(PROOF)/$(1)/wfl_expand_mutant.sv) timeout --kill-after=30 $(PROOF_TIMEOUT) \
	sby -f -j $(CHECK_THREADS) -d $(PROOF)/$(1)/sby tb/proof/expand.sby 2>&1 | tee $(PROOF)/$(1)/sby.log

mutant-proof:
	$(call rec_in_copy,s/^\( *assign push = port_valid & \)(~tail_valid | pop);$$/\1~tail_valid;/,stuck)
	$(call rec_in_proof,stuck)
	grep -q "DONE (PASS, rc=0)" $(PROOF)/stuck/sby.log
	$(call expand_copy,13,pair)
	$(call expand_proof,pair)
	grep -q "DONE (PASS, rc=0)" $(PROOF)/pair/sby.log

# The negative cases invert out_ready in pop, and move the expander's change to bits 7 and 8, which lane 1 does
# hold together. Each proof must end in a counterexample from reset (exit 2) in which an output differs, not in
# no answer or a broken relation alone.
mutant-proof-fails:
	$(call rec_in_copy,s/^\( *assign pop = head_valid & \)out_ready;$$/\1~out_ready;/,inverted)
	$(call rec_in_proof,inverted); test $$? -eq 2
	grep -q "DONE (FAIL, rc=2)" $(PROOF)/inverted/sby.log
	grep -E "basecase: .* Assert failed in rec_in_miter: (ready|valid|busy|data)_equal$$" $(PROOF)/inverted/sby.log
	test -s $(PROOF)/inverted/sby/engine_0/trace0.vcd
	$(call expand_copy,8,adjacent)
	$(call expand_proof,adjacent); test $$? -eq 2
	grep -q "DONE (FAIL, rc=2)" $(PROOF)/adjacent/sby.log
	grep -E "basecase: .* Assert failed in expand_miter: (ready|valid|busy|key|lane1_key|trial)_equal$$" $(PROOF)/adjacent/sby.log
