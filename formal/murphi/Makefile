HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(HERE)/../../build/murphi
RUN := $(HERE)/run_model.sh
LINK := $(HERE)/retransmit_link.m
PIPELINE := $(HERE)/replay_pipeline.m

.PHONY: model model-broken link link-progress link-heard pipeline \
        broken-window broken-drain broken-abort broken-cut broken-resume \
        broken-time-out broken-coupling broken-seen broken-overtake broken-reread \
        broken-hold broken-hold-progress broken-window-buffer broken-window-length broken-copy-stall \
        broken-heard-equal broken-heard-kept broken-heard-unguarded broken-far-unknown

# MODELS
model: link link-progress link-heard pipeline

link:
	$(RUN) $(LINK) $(BUILD) link expect-pass

link-progress:
	$(RUN) $(LINK) $(BUILD) link_progress expect-pass FAULTS=1 PROGRESS=true

# The answered field multiplies the states by about six, so its checks run with
# one packet.
HEARD := ANSWERED=true PACKETS=1

link-heard:
	$(RUN) $(LINK) $(BUILD) link_heard expect-pass $(HEARD)

pipeline:
	$(RUN) $(PIPELINE) $(BUILD) pipeline expect-pass

# BROKEN VARIANTS, each must be reported
model-broken: broken-window broken-drain broken-abort broken-cut broken-resume \
              broken-time-out broken-coupling broken-seen broken-overtake broken-reread \
              broken-hold broken-hold-progress broken-window-buffer broken-window-length \
              broken-copy-stall broken-heard-equal broken-heard-kept broken-heard-unguarded \
              broken-far-unknown

broken-window:
	$(RUN) $(LINK) $(BUILD)/broken window_half expect-error WINDOW=4

broken-drain:
	$(RUN) $(LINK) $(BUILD)/broken no_drain expect-error \
	  's/^  tx_initiator = INIT_DRAINING & TxDrained()$$/  tx_initiator = INIT_DRAINING/' \
	  's/^  rx_initiator = INIT_DRAINING & RxDrained()$$/  rx_initiator = INIT_DRAINING/'

broken-abort:
	$(RUN) $(LINK) $(BUILD)/broken no_abort expect-error \
	  '/^procedure ClearReceiver/,/^end;/s/^  if rx_packet_open then$$/  if false then/'

broken-cut:
	$(RUN) $(LINK) $(BUILD)/broken no_cut_mark expect-error \
	  's/^    elsif tx_cut then$$/    elsif false then/'

broken-resume:
	$(RUN) $(LINK) $(BUILD)/broken no_resume_request expect-error FAULTS=1 PROGRESS=true \
	  's/^  if !resumed & RxResumed() then$$/  if false then/'

broken-time-out:
	$(RUN) $(LINK) $(BUILD)/broken no_time_out expect-error FAULTS=1 PROGRESS=true \
	  's/^  rx_requesting & RxResumed() & rx_request_sent$$/  false/'

broken-heard-equal:
	$(RUN) $(LINK) $(BUILD)/broken heard_equal expect-error $(HEARD) \
	  's/^  if rx_far_known & w.answered = rx_number & rx_last_answered != rx_number then$$/  if w.answered = rx_number then/'

broken-heard-kept:
	$(RUN) $(LINK) $(BUILD)/broken heard_kept expect-error $(HEARD) \
	  '/^procedure Request()/,/^end;/s/^  rx_heard := false;$$//'

broken-heard-unguarded:
	$(RUN) $(LINK) $(BUILD)/broken heard_unguarded expect-error $(HEARD) \
	  's/^    if AnswerTimePassed(w) then$$/    if true then/'

# The usual guard also blocks late copies of an old answer, so only the
# exact wait lets this copy fail.
broken-far-unknown:
	$(RUN) $(LINK) $(BUILD)/broken far_unknown expect-error $(HEARD) EXACT_WAIT=true \
	  's/^  if rx_far_known & w.answered = rx_number & rx_last_answered != rx_number then$$/  if w.answered = rx_number \& rx_last_answered != rx_number then/'

broken-coupling:
	$(RUN) $(LINK) $(BUILD)/broken coupled_queues expect-error FAULTS=1 \
	  's/^  forward_count > 0 & rx_locked$$/  forward_count > 0 \& rx_locked \& reverse_count < REVERSE_DEPTH/' \
	  's/^  reverse_count > 0$$/  reverse_count > 0 \& forward_count < FORWARD_DEPTH/'

broken-seen:
	$(RUN) $(PIPELINE) $(BUILD)/broken no_seen_delay expect-error SEEN_DELAY=false

broken-overtake:
	$(RUN) $(PIPELINE) $(BUILD)/broken no_overtake_cut expect-error CUT_OVERTAKEN=false

broken-reread:
	$(RUN) $(PIPELINE) $(BUILD)/broken no_stall_reread expect-error REREAD_STALLED=false

HOLD_ALL := 's/startable := o.pointer != seen & !(o.hold & o.pointer = o.sent_top)/startable := o.pointer != seen \& !o.hold/'

broken-hold:
	$(RUN) $(PIPELINE) $(BUILD)/broken hold_all expect-error $(HOLD_ALL)

broken-hold-progress:
	DEADLOCK=off $(RUN) $(PIPELINE) $(BUILD)/broken hold_all_progress expect-error $(HOLD_ALL)

broken-window-buffer:
	$(RUN) $(PIPELINE) $(BUILD)/broken window_buffer expect-error \
	  's/o.used + offer <= WINDOW_WORDS then$$/o.used + offer <= BUFFER then/'

broken-window-length:
	$(RUN) $(PIPELINE) $(BUILD)/broken window_length expect-error \
	  's/o.used + offer <= WINDOW_WORDS then$$/o.used < WINDOW_WORDS then/'

broken-copy-stall:
	$(RUN) $(PIPELINE) $(BUILD)/broken copy_stall expect-error COPY_STALLS=true
