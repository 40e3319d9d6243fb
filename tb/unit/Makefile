HERE    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT    := $(HERE)/../..
BUILD   ?= $(ROOT)/build/unit
MGMT    := mgmt_top reg_bridge lane_copy spi_slave clock_monitor mdio_master reg_hub
RTL     := $(addprefix $(ROOT)/rtl/mgmt/, $(addsuffix .v, $(MGMT))) $(ROOT)/rtl/common/sync_level.v
BENCH   := $(HERE)/reg_access_tb.sv

.PHONY: check regaccess regaccess-broken regaccess-early watch watch-broken train train-broken train-equiv word-path word-path-broken fifo fifo-broken \
        lane-regs lane-regs-broken sync-damage sync-damage-broken

check: regaccess regaccess-broken regaccess-early watch watch-broken train train-broken word-path word-path-broken fifo fifo-broken \
       lane-regs lane-regs-broken sync-damage sync-damage-broken

# Lane register buses at latency 1 and at 4
regaccess:
	mkdir -p $(BUILD)
	for latency in 1 4; do \
	    iverilog -g2012 -P reg_access_tb.LANE_LATENCY=$$latency -o $(BUILD)/reg_access_$$latency.vvp \
	        $(BENCH) $(RTL) || exit 1; \
	    vvp -n $(BUILD)/reg_access_$$latency.vvp > $(BUILD)/reg_access_$$latency.log 2>&1; \
	    cat $(BUILD)/reg_access_$$latency.log; \
	    grep -q "^reg_access_tb: PASS" $(BUILD)/reg_access_$$latency.log || exit 1; \
	done

# Planted faults that the bench must catch: a hub that issues to a domain with
# an access outstanding or an unread late outcome (issue), a hub that loses a
# served answer which an mgmt reset keeps from the host (move), and a copy
# whose entries stay valid when the domain comes up again (stale)
FILE_issue := reg_hub
EDIT_issue := s/end else if (expire || late\[domain\] || abandoned\[domain\]) begin/end else if (expire) begin/
FILE_move  := reg_hub
EDIT_move  := s/wire moves        = holding_here \&\& /&answer_taken \&\& /
FILE_stale := lane_copy
EDIT_stale := s/^        if (comes_up\[0\])$$/        if (comes_up[0] \&\& !comes_up[0])/

regaccess-broken: broken-issue broken-move broken-stale

broken-%:
	rm -rf $(BUILD)/broken_$*
	mkdir -p $(BUILD)/broken_$*
	sed '$(EDIT_$*)' $(ROOT)/rtl/mgmt/$(FILE_$*).v > $(BUILD)/broken_$*/$(FILE_$*).v
	! cmp -s $(ROOT)/rtl/mgmt/$(FILE_$*).v $(BUILD)/broken_$*/$(FILE_$*).v
	iverilog -g2012 -o $(BUILD)/broken_$*/reg_access.vvp $(BENCH) \
	    $(filter-out %/$(FILE_$*).v, $(RTL)) $(BUILD)/broken_$*/$(FILE_$*).v
	vvp -n $(BUILD)/broken_$*/reg_access.vvp > $(BUILD)/broken_$*/reg_access.log 2>&1 || true
	grep "FAIL" $(BUILD)/broken_$*/reg_access.log
	grep -q "^reg_access_tb: FAIL" $(BUILD)/broken_$*/reg_access.log

# A bridge that answers a cycle early, when its answer copy may have been
# taken from an answer still in flight, must stop the bridge's copy check
EDIT_answer_early := s/^    assign answered = ack_sync != ack_last;$$/    assign answered = ack_meta != ack_sync;/

regaccess-early:
	rm -rf $(BUILD)/broken_early
	mkdir -p $(BUILD)/broken_early
	sed '$(EDIT_answer_early)' $(ROOT)/rtl/mgmt/reg_bridge.v > $(BUILD)/broken_early/reg_bridge.v
	! cmp -s $(ROOT)/rtl/mgmt/reg_bridge.v $(BUILD)/broken_early/reg_bridge.v
	iverilog -g2012 -o $(BUILD)/broken_early/reg_access.vvp $(BENCH) \
	    $(filter-out %/reg_bridge.v, $(RTL)) $(BUILD)/broken_early/reg_bridge.v
	vvp -n $(BUILD)/broken_early/reg_access.vvp > $(BUILD)/broken_early/reg_access.log 2>&1 || true
	grep -m 3 "reg_bridge" $(BUILD)/broken_early/reg_access.log
	grep -q "answer copy read before it holds the settled answer" $(BUILD)/broken_early/reg_access.log

# RECEIVE CLOCK WATCH
WATCH_RTL := $(ROOT)/rtl/mgmt/clock_watch.v $(ROOT)/rtl/common/sync_level.v

watch:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/clock_watch.vvp $(HERE)/clock_watch_tb.sv $(WATCH_RTL)
	vvp -n $(BUILD)/clock_watch.vvp > $(BUILD)/clock_watch.log 2>&1; cat $(BUILD)/clock_watch.log
	grep -q "^clock_watch_tb: PASS" $(BUILD)/clock_watch.log

# Copies the watch bench must fail: a quiet time of 20 cycles (slow), and a
# release on the first edge back whatever the lanes report (early)
EDIT_slow  := s/QUIET = 5'd12/QUIET = 5'd20/
EDIT_early := s/if (returning != 2'd2)/if (1'b0)/; s/else if (!lane_aligned)/else/

watch-broken: watch-broken-slow watch-broken-early

watch-broken-%:
	rm -rf $(BUILD)/watch_$*
	mkdir -p $(BUILD)/watch_$*
	sed "$(EDIT_$*)" $(ROOT)/rtl/mgmt/clock_watch.v > $(BUILD)/watch_$*/clock_watch.v
	! cmp -s $(ROOT)/rtl/mgmt/clock_watch.v $(BUILD)/watch_$*/clock_watch.v
	iverilog -g2012 -o $(BUILD)/watch_$*/clock_watch.vvp $(HERE)/clock_watch_tb.sv \
	    $(BUILD)/watch_$*/clock_watch.v $(ROOT)/rtl/common/sync_level.v
	vvp -n $(BUILD)/watch_$*/clock_watch.vvp > $(BUILD)/watch_$*/clock_watch.log 2>&1 || true
	grep "FAIL" $(BUILD)/watch_$*/clock_watch.log | head -3
	grep -q "^clock_watch_tb: FAIL" $(BUILD)/watch_$*/clock_watch.log

# EYE TRAINING CONTROLLER
TRAIN_RTL := $(ROOT)/rtl/lane/rx_eye_train.v

train:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/eye_train.vvp $(HERE)/eye_train_tb.sv $(TRAIN_RTL)
	vvp -n $(BUILD)/eye_train.vvp > $(BUILD)/eye_train.log 2>&1; cat $(BUILD)/eye_train.log
	! grep -q "ERROR" $(BUILD)/eye_train.log
	grep -q "^eye_train_tb: PASS" $(BUILD)/eye_train.log

# Copies whose simulation checks must stop: the state written back 10 cycles
# after its read (late), and every hold-off a cycle short of the loop (short)
EXPECT_late  := read again before its last state was written back
EXPECT_short := judged a word that entered

train-broken: train-broken-late train-broken-short

train-broken-%:
	rm -rf $(BUILD)/train_$*
	mkdir -p $(BUILD)/train_$*
	python3 $(HERE)/eye_train_copy.py $* $(TRAIN_RTL) $(BUILD)/train_$*/rx_eye_train.v
	iverilog -g2012 -o $(BUILD)/train_$*/eye_train.vvp $(HERE)/eye_train_tb.sv $(BUILD)/train_$*/rx_eye_train.v
	vvp -n $(BUILD)/train_$*/eye_train.vvp > $(BUILD)/train_$*/eye_train.log 2>&1 || true
	grep -m 3 "ERROR" $(BUILD)/train_$*/eye_train.log
	grep -q "$(EXPECT_$*)" $(BUILD)/train_$*/eye_train.log

# The controller against the one of TRAIN_REFERENCE (by default the last one
# with a single state RAM address), output by output in every cycle of the
# bench, and a copy with one RAM group written to the wrong lane, which the
# comparison must catch while the bench's own checks pass it. Needs the git
# history. Not part of check.
TRAIN_REFERENCE ?= 7426535
EDIT_equiv      := s/write_address <= t4_lane;/write_address <= t4_lane ^ {2'b00, g == 3};/

train-equiv:
	rm -rf $(BUILD)/train_equiv
	mkdir -p $(BUILD)/train_equiv
	git -C $(ROOT) show $(TRAIN_REFERENCE):rtl/lane/rx_eye_train.v > $(BUILD)/train_equiv/reference_source.v
	python3 $(HERE)/eye_train_equiv.py $(HERE)/eye_train_tb.sv $(BUILD)/train_equiv/reference_source.v \
	    $(BUILD)/train_equiv/eye_train_equiv_tb.sv $(BUILD)/train_equiv/reference.v
	iverilog -g2012 -o $(BUILD)/train_equiv/equiv.vvp $(BUILD)/train_equiv/eye_train_equiv_tb.sv \
	    $(TRAIN_RTL) $(BUILD)/train_equiv/reference.v
	vvp -n $(BUILD)/train_equiv/equiv.vvp > $(BUILD)/train_equiv/equiv.log 2>&1
	grep "^eye_train" $(BUILD)/train_equiv/equiv.log
	grep -q "^eye_train_equiv: PASS" $(BUILD)/train_equiv/equiv.log
	sed "$(EDIT_equiv)" $(TRAIN_RTL) > $(BUILD)/train_equiv/rx_eye_train_broken.v
	! cmp -s $(TRAIN_RTL) $(BUILD)/train_equiv/rx_eye_train_broken.v
	iverilog -g2012 -o $(BUILD)/train_equiv/broken.vvp $(BUILD)/train_equiv/eye_train_equiv_tb.sv \
	    $(BUILD)/train_equiv/rx_eye_train_broken.v $(BUILD)/train_equiv/reference.v
	vvp -n $(BUILD)/train_equiv/broken.vvp > $(BUILD)/train_equiv/broken.log 2>&1
	grep "^eye_train" $(BUILD)/train_equiv/broken.log
	grep -q "^eye_train_equiv: FAIL" $(BUILD)/train_equiv/broken.log

# RECEIVE WORD PATH
# The arbiter and the pair selects against the single-cycle round robin and
# one select register, cycle by cycle
WORD_RTL := $(ROOT)/rtl/lane/rx_word_path.v

word-path:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/word_path.vvp $(HERE)/word_path_tb.sv $(WORD_RTL)
	vvp -n $(BUILD)/word_path.vvp > $(BUILD)/word_path.log 2>&1; cat $(BUILD)/word_path.log
	grep -q "^word_path_tb: PASS" $(BUILD)/word_path.log

# Copies the bench must fail: a search on this cycle's pending bits instead
# of the next cycle's (stale), and a pair whose select copy reads its lanes
# crossed (crossed)
EDIT_word_stale   := s/requested_next\[/requested[/g
EDIT_word_crossed := s/({67{select\[0\]}} \& lane_word/({67{select[1]}} \& lane_word/

word-path-broken: word-path-broken-stale word-path-broken-crossed

word-path-broken-%:
	rm -rf $(BUILD)/word_path_$*
	mkdir -p $(BUILD)/word_path_$*
	sed '$(EDIT_word_$*)' $(WORD_RTL) > $(BUILD)/word_path_$*/rx_word_path.v
	! cmp -s $(WORD_RTL) $(BUILD)/word_path_$*/rx_word_path.v
	iverilog -g2012 -o $(BUILD)/word_path_$*/word_path.vvp $(HERE)/word_path_tb.sv $(BUILD)/word_path_$*/rx_word_path.v
	vvp -n $(BUILD)/word_path_$*/word_path.vvp > $(BUILD)/word_path_$*/word_path.log 2>&1 || true
	grep "FAIL" $(BUILD)/word_path_$*/word_path.log | head -3
	grep -q "^word_path_tb: FAIL" $(BUILD)/word_path_$*/word_path.log

# DAMAGED SYNC WORDS
# Word path and deskew with lane 3's sync word damaged in 1, 2, 3 and 4
# meta-frames in a row, lane 3 the latest lane (skew 33) and the earliest (0)
SYNC_RTL := $(ROOT)/rtl/lane/rx_deskew.v

sync-damage: sync-damage-skew-33 sync-damage-skew-0

sync-damage-skew-%:
	mkdir -p $(BUILD)
	iverilog -g2012 -P sync_damage_tb.DAMAGED_SKEW=$* -o $(BUILD)/sync_damage_$*.vvp \
	    $(HERE)/sync_damage_tb.sv $(WORD_RTL) $(SYNC_RTL)
	vvp -n $(BUILD)/sync_damage_$*.vvp > $(BUILD)/sync_damage_$*.log 2>&1; grep "^sync_damage_tb" $(BUILD)/sync_damage_$*.log
	! grep -q "ERROR" $(BUILD)/sync_damage_$*.log
	grep -q "^sync_damage_tb: PASS" $(BUILD)/sync_damage_$*.log

# Copies the bench must fail: the sync flag taken from the sync word match
# alone (match), and a meta-frame checked only when its sync word was good
# (framed)
EDIT_sync_match  := s/out_sync    <= s5_sync_mark;/out_sync    <= s5_sync;/
EDIT_sync_framed := s/locked_after \& s5_last;/locked_after \& s5_last \& ~|misses;/

sync-damage-broken: sync-damage-broken-match sync-damage-broken-framed

sync-damage-broken-%:
	rm -rf $(BUILD)/sync_damage_$*
	mkdir -p $(BUILD)/sync_damage_$*
	sed '$(EDIT_sync_$*)' $(WORD_RTL) > $(BUILD)/sync_damage_$*/rx_word_path.v
	! cmp -s $(WORD_RTL) $(BUILD)/sync_damage_$*/rx_word_path.v
	iverilog -g2012 -o $(BUILD)/sync_damage_$*/sync_damage.vvp $(HERE)/sync_damage_tb.sv \
	    $(BUILD)/sync_damage_$*/rx_word_path.v $(SYNC_RTL)
	vvp -n $(BUILD)/sync_damage_$*/sync_damage.vvp > $(BUILD)/sync_damage_$*/sync_damage.log 2>&1 || true
	grep "FAIL" $(BUILD)/sync_damage_$*/sync_damage.log | head -3
	grep -q "^sync_damage_tb: FAIL" $(BUILD)/sync_damage_$*/sync_damage.log

# RECEIVE LANE FIFO
# The read pointer converted in two steps and the fill formed from registered
# pointers, against the one-step forms
FIFO_RTL := $(ROOT)/rtl/common/async_fifo.v

fifo:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/async_fifo.vvp $(HERE)/async_fifo_tb.sv $(FIFO_RTL)
	vvp -n $(BUILD)/async_fifo.vvp > $(BUILD)/async_fifo.log 2>&1; cat $(BUILD)/async_fifo.log
	grep -q "^async_fifo_tb: PASS" $(BUILD)/async_fifo.log

# Copies the bench must fail: a second step that keeps only the last block
# parity above each bit (blocks), and a full flag that is raised only at a
# fill of DEPTH, one word late (full)
EDIT_fifo_blocks := s/converted\[i\] = converted\[i\] ^ block_parity\[n\];/converted[i] = block_parity[n];/
EDIT_fifo_full   := s/assign wr_full = wr_hold | wr_used\[P-1\] | (wr_used\[P-2\] & ones_low & ones_high);/assign wr_full = wr_hold | wr_used[P-1];/

fifo-broken: fifo-broken-blocks fifo-broken-full

fifo-broken-%:
	rm -rf $(BUILD)/fifo_$*
	mkdir -p $(BUILD)/fifo_$*
	sed '$(EDIT_fifo_$*)' $(FIFO_RTL) > $(BUILD)/fifo_$*/async_fifo.v
	! cmp -s $(FIFO_RTL) $(BUILD)/fifo_$*/async_fifo.v
	iverilog -g2012 -o $(BUILD)/fifo_$*/async_fifo.vvp $(HERE)/async_fifo_tb.sv $(BUILD)/fifo_$*/async_fifo.v
	vvp -n $(BUILD)/fifo_$*/async_fifo.vvp > $(BUILD)/fifo_$*/async_fifo.log 2>&1 || true
	grep "FAIL" $(BUILD)/fifo_$*/async_fifo.log | head -3
	grep -q "^async_fifo_tb: FAIL" $(BUILD)/fifo_$*/async_fifo.log

# LANE REGISTER BLOCK
# Random events and register accesses, with every event read back exactly once
REGS_RTL := $(ROOT)/rtl/lane/rx_regs.v

lane-regs:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/lane_regs.vvp $(HERE)/lane_regs_tb.sv $(REGS_RTL)
	vvp -n $(BUILD)/lane_regs.vvp > $(BUILD)/lane_regs.log 2>&1; grep "^lane_regs_tb" $(BUILD)/lane_regs.log
	! grep -q "ERROR" $(BUILD)/lane_regs.log
	grep -q "^lane_regs_tb: PASS" $(BUILD)/lane_regs.log

# Copies the bench must fail: the scan slot's early forwarding compare of
# the slot two ahead made against the slot one ahead (far), the request
# slot's compare of the slot three ahead made against the slot two ahead
# (landed), the top block of the upper increment picked without the carry
# out of the block below it (carry), and no saturation (saturate)
EDIT_regs_far      := s/(scan_slot_next == compare_index)/(scan_slot_next == slot_index)/
EDIT_regs_landed   := s/(request_next == sum_index)/(request_next == compare_index)/
EDIT_regs_carry    := s/&block_full\[2:0\]/\&block_full[1:0]/
EDIT_regs_saturate := s/saturate ? 32.hFFFF_FFFF : sum/sum/

lane-regs-broken: lane-regs-broken-far lane-regs-broken-landed lane-regs-broken-carry lane-regs-broken-saturate

lane-regs-broken-%:
	rm -rf $(BUILD)/lane_regs_$*
	mkdir -p $(BUILD)/lane_regs_$*
	sed '$(EDIT_regs_$*)' $(REGS_RTL) > $(BUILD)/lane_regs_$*/rx_regs.v
	! cmp -s $(REGS_RTL) $(BUILD)/lane_regs_$*/rx_regs.v
	iverilog -g2012 -o $(BUILD)/lane_regs_$*/lane_regs.vvp $(HERE)/lane_regs_tb.sv $(BUILD)/lane_regs_$*/rx_regs.v
	vvp -n $(BUILD)/lane_regs_$*/lane_regs.vvp > $(BUILD)/lane_regs_$*/lane_regs.log 2>&1 || true
	grep "FAIL" $(BUILD)/lane_regs_$*/lane_regs.log | head -3
	grep -q "^lane_regs_tb: FAIL" $(BUILD)/lane_regs_$*/lane_regs.log
