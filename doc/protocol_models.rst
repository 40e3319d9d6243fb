Retransmit protocol models
==========================

The retransmit protocol of the upgrade image is checked in two Murphi models, run with Rumur before the retransmit RTL is written.

- ``formal/murphi/retransmit_link.m`` holds the messages of one link direction pair: bursts, cut marks and restart words and the answered request number forward, acks, requests and restart words back, with corruption, loss, lost lock and resets.
- ``formal/murphi/replay_pipeline.m`` holds the transmitter's replay pipeline in core_clk, cycle by cycle: descriptor ring, replay buffer allocation under the window limit, transmit pointer and request handling.

Both models check data, order and deadlock, and the pipeline model also checks the ownership of every buffer word and descriptor and the window limit, each at the smallest size at which requests collide. A message that a state does not expect is an error in both. The rules that these runs forced on the design are stated once, in the Retransmission section of the specification. This note keeps what the models contain, their sizes, results and omissions, a table that points from each decision to the specification, and every counterexample we met, written up as a test scenario.

Message model
-------------

Contents
~~~~~~~~

The transmitter end sends bursts and its own retransmit words on the forward link. The receiver end answers with retransmit words on the reverse link. Each link is a FIFO of words, and each rule firing moves one word or changes one end.

- Forward words are burst and idle control words (EOP format of the burst they end, sequence number and SOP of the burst they start), data words, and retransmit words (restart, restart acknowledge, answered request number). Every burst has two data words.
- Reverse words are retransmit words (ack, request, request number, restart, restart acknowledge).
- The transmitter keeps the window (base, next), the transmit pointer, the last honoured request number, the hold after a request, and a source of five packets of two bursts each.
- The receiver keeps the expected number, the request state (flag, 2-bit number, and whether the request has left), the heard state, the answered field of the last retransmit word it took and the flag far_known, the deframer's framing state (between bursts, inside a burst, lost), word lock and the open packet.
- CRC24 is a flag on each control and retransmit word. A corrupted data word makes the next control word's CRC24 fail, so corrupting control words covers it.

Faults are corruption of any control or retransmit word on the forward link, loss of any reverse word (a CRC24 error or lost lock at the transmitter end), lost lock at the receiver (every word is dropped until relock), a reset of either end, and a forced restart of the transmitter (an uncorrectable descriptor). The request time-out is a nondeterministic event that is enabled only while a request is outstanding.

Each burst carries a ghost identity (packet and half) that is not on the wire. The model checks the following.

- Order and no duplicate: packets are delivered in strictly increasing order.
- Accounting: every packet skipped at delivery was counted lost, by the transmitter's window count at a restart or by the receiver's abort and drop counts.
- No splice: the two halves of a delivered packet belong to the same packet.
- Data: a burst is accepted only with both of its data words.
- Unexpected words: a data word outside a burst, a retransmit word inside a burst, a burst end outside a burst, an EOP format that does not match the burst, and an ack or request outside the transmitter's window are errors.
- Sequence space: a burst number exactly half the sequence space from the expected one is an error, because it can be neither a gap nor a duplicate.
- Deadlock: Rumur's stuttering check.
- Progress: a liveness property requires that from every reachable state a state can be reached in which the source is empty, the window is empty, both ends have resumed and every packet is delivered or counted. A "faults stop" rule ends all faults, so this path needs no further fault.
- Heard: while the receiver's heard state is set, the transmitter has honoured a request word that the receiver sent after it made its current request.
- Nothing stale after heard: while heard is set, every burst still on its way to the receiver was started after that honour, whatever its number. Bursts sent before the honour can therefore no longer arrive, and the replay that followed the honour is the only resend of them.

Answered request number
~~~~~~~~~~~~~~~~~~~~~~~

Every forward retransmit word carries the number that the transmitter recorded last, which is 0 after it clears its sequence state. The honour is one rule firing, so any retransmit word sent after it carries the new number, and a replay or a cut follows the honour in the link's order. The receiver takes the answered field only from retransmit words with a good CRC24 and both restart flags clear that arrive while it has resumed. It sets heard when such a word carries its current request number, the previous such word did not, and the answer time (704 core_clk cycles, 7.82 us) has passed since it made the request three back, whose number precedes the current one by three. Every such word updates the kept field, also while that wait runs. Heard is cleared at every new request (receive error, return of lock, time-out, resume) and when the receiver clears its sequence state, and the kept field goes back to 0 then, as the far end's recorded number does.

The kept field counts only while nothing has been missed since the word that set it. A flag (far_known in the RTL, rx_far_known in the model) is cleared by every receive error and set by every retransmit word whose answered field is taken. In the model the receive errors are a CRC24 error on a control or retransmit word, a sequence gap, a framing error (a burst ended by an idle word or with no data), loss of lock and the return of lock, which stands for the unaligned cycles in between. Heard needs the flag set before the word, so the first word after an error only sets the baseline and cannot itself be heard. A clear of the sequence state sets the kept field to 0 with the flag set.

The wait is needed because the 2-bit number comes round after four requests. Without it, an answer to the older request with the current number that is still on its way, or a word of that request that is still on its way to the far end and honoured there, passes for an answer to the present request (scenario 11). The last word of the request four back leaves this end before the request three back is made. It reaches the far end within one path, and the answer to it is back within the answer time, so the wait outlasts both.

The model has no time, so the guard is stated as the bound that the wait gives. The receiver sets heard only while neither link holds a request word of an older request with the current number or an answer to one, and the word taken is no such answer either. An older request with the current number is at least four requests old, so its words were sent before the request three back was made. A forward retransmit word counts as an answer to a request word when the number it carries was recorded from that word. The guard is part of the receiver's rule, not of the properties, and both heard properties are checked in every state.

Four ghosts support the checks. Each request word carries a bit that says it was sent after the receiver's current request was made, and the transmitter sets a flag when it honours such a word. Each burst control word carries a bit that says it was sent after that flag was set. The transmitter also notes whether its recorded number came from a word of the current request, from an older one or from a clear, and every retransmit word it sends carries that note. A new request clears the flag and the bits of the words already sent, and turns the notes of the current request into older ones.

The flag far_known closes a gap that the wait leaves open. The wait covers only the words that the far end sent before it could hear the request three back, and a far end that hears none of the later requests keeps sending its older number after that. If this end loses alignment and the far end loses the renewals made meanwhile, the first word taken after the return of alignment can carry the current number while the kept field still holds the number from before the outage (scenario 12). The model's guard counts such a late word as an older answer however late it was sent, so it hides the case, and link_heard passes with or without the flag.

To show it, the constant EXACT_WAIT narrows the guard to exactly what the wait covers. It is off in ``make model``. Every reverse word carries its age, the number of requests made since it was sent, up to four. Every forward retransmit word carries the largest age among the reverse words that the far end had not yet taken or answered when it sent it, and ages with them. A word of age four was sent before the request three back was made, so an older answer with the current number blocks heard only when its own age is four. The time-out also waits until every forward retransmit word sent before the far end took the last copy of the request has arrived, because it lasts at least one round trip. Without this bound, renewals can overtake an early answer and the copy fails for a reason that a real link cannot produce. With far_known the exact guard passes at the sizes of link_heard (see Runs), and without it the copy far_unknown fails. The far end misses the renewals there because each of them is replaced before the receiver sends a retransmit word, which stands for renewals lost on the link.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Model
     - Reason
   * - Sequence numbers
     - 2,048
     - 8
     - smallest space that keeps a window of three below half
   * - Bursts outstanding
     - 1,023
     - 3
     - half the sequence space less one, as at full size
   * - Request numbers
     - 4
     - 4
     - the full 2-bit field
   * - Data words per burst
     - 1 to 32
     - 2
     - a cut can fall after the first word with a good CRC24
   * - Packets
     - unbounded
     - 5 of 2 bursts, 1 in the heard checks
     - 10 bursts, so the numbers wrap (0 to 7, then 0 and 1)
   * - Words in flight
     - an ack round trip of 6.78 µs
     - 3 forward, 2 back
     - a request meets a burst in flight and a replay meets a later request
   * - Channels
     - 32
     - 1
     - retransmission never looks at the channel
   * - Faults per run
     - unbounded
     - 2 for safety, 1 for liveness
     - see below
   * - New request numbers within one answer time
     - at most three, unless receive errors make more
     - any number, with heard guarded by the words still on the links
     - the model has no time (see Answered request number)

The window limit scales as follows. The receiver takes d = (n − e) mod S for an arriving number n and expected number e. Gaps lie at most W − 1 ahead and duplicates at most W behind. With W = S / 2 a duplicate can arrive exactly S / 2 behind, which is also S / 2 ahead, so the receiver's handling of that one value decides between a silent drop and a needless request. With W < S / 2 it never occurs. The model makes d = S / 2 an error, and the run with four outstanding reaches it (scenario 2), so three of eight stands for 1,023 of 2,048.

What it leaves out
~~~~~~~~~~~~~~~~~~

- One data direction only. The reverse link carries no bursts, so acks for reverse data are not modelled, and the transmitter's retransmit words carry only the restart flags.
- XON/XOFF, the CRC24 and ECC values, the error EOP of an uncorrectable data word, fallback to the shipping format and plane failover.
- Idle control words are sent only to end a burst. A CRC24 error on an idle word between bursts has the same effect as the lost-lock event (an immediate request), which the model has.
- The time-out is enabled only once the request has left and every copy of it has reached the transmitter or been lost. A timer of at least one round trip cannot fire earlier.
- The drain after a reset ends once every word still to come from the far end was sent after the far end heard from this end. Ghost bits on each word track this. The RTL uses a timer instead.
- A retransmit word equal to the last one still queued on the same link is not sent again.
- A pending replay always starts in the control word that ends a burst. Whether a new burst is ready is free.
- At most two faults per run in the safety check, and one in the liveness check, whose pass is slow. A three-fault run of an earlier version with one data word per burst was stopped at 133 million states and 8 GB with no error found so far. Three faults are unchecked at five packets. With one packet, link_heard passed once with three faults, outside ``make model`` (see Runs).
- Liveness is existential. It shows that completion stays reachable from every state, not that every fair run completes.
- The answered field, heard and their ghosts are switched on by the constant ANSWERED only in the heard checks, because they multiply the states by about six. Apart from the retransmit words noted below, they change no other state, so the other checks run without them and keep their figures. The heard checks run with two faults and one packet (two bursts). With one packet the sequence numbers do not wrap and the window never fills in these checks. When the field is on, a forward retransmit word that differs from the last one queued only in the answered field is sent, as it must be to carry a new number.
- The wait of 704 core_clk cycles is not modelled as time. It is taken as a bound of the links, namely that no word of an older request with the current number and no answer to one is still on its way when the wait ends, so a wait that is too short is not found by the model.
- The guard also counts the far end's later words with an older number as answers, which the wait does not cover, so link_heard cannot fail without the flag. The case is checked with EXACT_WAIT, outside ``make model`` (see Runs).
- A request made and replaced before the receiver's next retransmit word is never sent. The RTL sends its retransmit words at a fixed interval, so such a request is lost on the link instead, which needs a fault there.
- The second heard property follows from the forward link's order. Once the answer has arrived, every word sent before it has arrived or been lost, so the property only confirms that the answer follows the honour. Bursts admitted before a request and first sent after the replay, and the time margin of the replay watch, are not in the model.

Replay pipeline model
---------------------

Contents
~~~~~~~~

One rule firing is one core_clk cycle. Every register takes its next value from the values at the start of the cycle, and a memory read in the cycle of a write to the same location returns the old contents, because neither memory has a bypass. The inputs of each cycle are free: tx_ready, an ack or an honoured request from the reverse deframer, a burst offered by the framer's prefetch (one or two words), and damage to the word sent (the far end drops that burst).

- Framer write. A burst is admitted when fewer than W bursts are outstanding and the used words plus its own length stay within the window limit. The limit is a constant of its own, below the buffer size, so the allocation wraps at the buffer's end and a burst can straddle it. The descriptor (start address, length) is written into ring entry seq mod 4 in the first cycle together with the first data word, and ``next`` advances in that cycle, as the RTL's count of described bursts does. The other words follow one per cycle, so the transmit pointer can start a burst whose copy is still running.
- Window. base, next, next as the transmit pointer sees it (one cycle later), sent_top (one past the newest burst ever started), the hold and the count of used buffer words. An ack frees the descriptors and words of every burst it covers.
- Transmit pointer. It sends exactly one word in every cycle with tx_ready high, an idle control word when it has nothing to start. The descriptor of the pointer's burst is read in every cycle into a register tagged with its sequence number. Data words are read one cycle ahead into the buffer output register, which holds while tx_ready is low.
- Far end. A ghost receiver accepts a burst only with the expected number, all its data words, no cut and no damage. Acks and requests name only numbers it has reached.

The checks are the following.

- Ownership: a descriptor or buffer word is written only where an ack has freed it, and no ack covers a burst whose copy is still running.
- Window: the words written and not acknowledged never exceed the window limit.
- Data: every data word sent is the word of the open burst at that position, never a freed location or one that the copy has not written yet.
- Descriptor: a burst starts only from the descriptor written for that sequence number.
- Order: a burst starts only inside the window, and the far end accepts whole bursts in order.
- Deadlock: Rumur's stuttering check.
- Progress: from every state the window can drain and the buffer empty (liveness).

The stalls are those that the specification and the architecture give: tx_ready low, the window full in bursts or in words, the hold after a request, and a prefetch that is not ready. A copy that has started never pauses. There is no bypass.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Model
   * - Sequence numbers
     - 2,048
     - 8
   * - Bursts outstanding
     - 1,023
     - 3
   * - Descriptor ring entries
     - 512 (sequence bits 8:0)
     - 4
   * - Replay buffer words
     - 1,536
     - 6
   * - Window limit in words
     - 1,127
     - 4
   * - Data words per burst
     - 8 to 32
     - 1 or 2

The buffer scales as before, 4 words for 1,024, so the 1,536 words of the deeper window become 6. The limit of 1,127 words scales to 4.4 and is taken as 4. That lies below the buffer size, as the limit must, and still holds two bursts of two words, so every collision of the earlier 4-word model is still reachable. A limit equal to the buffer size would make the two comparisons one, and the broken copy window_buffer could not be told from the model.

What it leaves out
~~~~~~~~~~~~~~~~~~

- The contents of control words (CRC24, XON/XOFF, channel) and the retransmit words that the transmit pointer places between bursts, which behave like idle control words here.
- ECC, the TX CDC FIFO (only its tx_ready is modelled), the request-number filter (the model receives honoured requests only) and the restart handshake, which are all in the message model.
- The RTL's three-stage copy and descriptor pipelines. Admission, the descriptor and the first data word fall in one model cycle, so the RTL's margin of five cycles between a first word's write and its read is not checked in cycles. The model checks the order that the margin protects: the pointer sees a burst one cycle after its first word, reads one word per cycle, and the copy never pauses.
- The registered counts of the admission check. The RTL admits no two bursts in consecutive cycles and compares counts a cycle old, which can only admit later than the model does.
- The deep-window bit. The model runs one fixed limit, so a sender that falls back to 1,024 words for a far end without the bit is not modelled.

Runs
----

``make model`` (``make -C formal/murphi model`` from the top of the tree) runs the four checks below. It fails if any of them reports an error, runs past 300 s, or leaves a log that cannot be parsed. The verifiers are generated by ``rumur --threads 4 --deadlock-detection stuttering`` and compiled with ``cc -O2 -mcx16``. ``run_model.sh`` does this for every check and writes the logs to ``build/murphi``. Times are wall-clock, and most of the pipeline's time goes to the liveness pass.

Neither model has a clock or a delay. The round trip enters them only as the words that can be in flight at once (three forward, two back), so neither the move of the specification's ack round trip from 6.61 to 6.78 us nor the longer backplane's flight changes a figure of either model. The replay pipeline model changed for the burst start at the first word and for the window limit. We ran every check with ``THREADS=2 TIME_LIMIT=600 make model`` on commit f55e019, whose model files are those of commit 581e7c0, on a shared 15-core machine with a load of about 14. There link took 273 s, link_progress 55 s and pipeline 158 s, all within 300 s on two threads, but that run passed TIME_LIMIT=600 and did not test the limit itself.

For the answered field we ran ``make model`` and ``make -C formal/murphi model-broken`` with four threads, first on the model files of commit 998db37 and then with the field and the wait added, one after the other on the same shared machine while its load was about 2. The table gives both times. ANSWERED is off in link, link_progress and pipeline, so their counts did not change, and they equal those of the two-thread run and of the earlier runs on three and four threads. The four checks of ``make model`` took 318 s after the change against 266 s before, and the whole target 332 s against 277 s with generation and compilation.

The checks run at nice 19, so their times depend on the other work on the machine. In eight runs of ``make model`` while jobs at normal priority raised the load to between 13 and 24, link took up to 218 s, pipeline up to 148 s and link_heard up to 178 s, and four runs failed because link or pipeline ran past the 300 s limit, two of them on the files of commit 998db37. ``make model`` can therefore fail on time alone on a busy shared machine, whichever version it checks.

The flag far_known raised link_heard from 15,452,022 states and 64,749,362 rules fired to the figures in the table. Run one after the other under a load of about 9, link_heard took 52 s without the flag and 59 s with it. The other three checks have ANSWERED off and kept their counts, and the table keeps their times from the quiet run. In the run of ``make model`` with the flag the load rose from 8 to 28 because of other work, and link took 152 s, link_progress 43 s, link_heard 67 s and pipeline 202 s, 485 s for the whole target.

.. list-table::
   :header-rows: 1

   * - Check
     - Configuration
     - States
     - Rules fired
     - Time before
     - Time after
     - Result
   * - link
     - two faults, safety and deadlock
     - 40,848,132
     - 149,204,118
     - 118 s
     - 124 s
     - no error
   * - link_progress
     - one fault, safety, deadlock and liveness
     - 2,986,967
     - 9,354,611
     - 38 s
     - 38 s
     - no error
   * - link_heard
     - two faults, one packet, answered field, wait and far_known, safety, deadlock and both heard properties
     - 18,418,327
     - 75,904,187
     - new
     - 59 s
     - no error
   * - pipeline
     - safety, deadlock and liveness, first-word start, 4-word window in a 6-word buffer
     - 273,168
     - 7,524,864
     - 110 s
     - 105 s
     - no error

The answered field raises the one-fault run at five packets from 2,986,967 to 16,674,820 states, 49 s on four threads without the liveness pass and 222 s with it under a load of about 11. We did not run two faults at five packets, which at that ratio would be near 230 million states. With one packet there are still two bursts to cut and replay, and the states of scenarios 10 and 11 need no fault at all, so link_heard reaches both. We also ran link_heard once with three faults, outside ``make model``, so that three renewals in a row can be lost: 56,779,588 states, 287,101,858 rules fired, 224 s on four threads under a load of about 3, no error. It is close to the limit and stays out of ``make model``, and it has not been repeated with the flag.

The runs with EXACT_WAIT stay out of ``make model`` as well. With the flag, two faults and one packet it passed with 44,429,934 states and 171,597,899 rules fired in 189 s on four threads under a load of about 9. With four faults it ran for 2,000 s on two threads and was stopped by the time limit after about 201 million states and 488 million rules fired, with no error so far, so the exact guard is not checked in full beyond two faults.

The pipeline model before these changes (a burst counted at its last word, no limit apart from a 4-word buffer) had 201,600 states and 5,861,376 rules fired. With one thread the changed model took 218 s for the same counts.

Two more configurations of the changed pipeline model ran once with ``run_model.sh`` and two threads, outside ``make model``. Both passed:

- BUFFER=4, so the 4-word limit equals the buffer, as in the present window of 1,024 words in a 1,024-word buffer: 182,112 states, 5,016,576 rules fired, 97 s.
- WINDOW_WORDS=5, the deeper limit rounded up instead of down: 457,104 states, 12,352,032 rules fired, 288 s. That is close to the 300 s limit on two threads, which is why the committed limit stays at 4.

``make model-broken`` runs copies with one rule broken, by a constant or a sed edit applied to a copy in ``build/murphi/broken``. It passes only if Rumur reports the error in every copy, and an edit that changes nothing fails the target.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Reported
   * - window_half
     - four bursts outstanding, half the sequence space
     - burst number half the sequence space from the expected one
   * - no_drain
     - restart acknowledge taken at once after a reset
     - ack or request outside the window
   * - no_abort
     - open packet kept at a restart
     - spliced packet, or packet start while a packet is open
   * - no_cut_mark
     - a cut burst ends with its normal EOP format
     - burst accepted without all its data
   * - no_resume_request
     - no request on resuming (one fault, liveness)
     - liveness violated
   * - no_time_out
     - no request time-out (one fault, liveness)
     - liveness violated
   * - coupled_queues
     - each end takes a word only when it has room to answer (one fault)
     - deadlock
   * - no_seen_delay
     - the transmit pointer sees next at once
     - stale descriptor
   * - no_overtake_cut
     - no cut when an ack passes the open burst
     - data word read from a free location
   * - no_stall_reread
     - descriptor read only while tx_ready is high
     - stale descriptor
   * - hold_all
     - no burst at all during the hold
     - deadlock
   * - hold_all_progress
     - the same, with Rumur's deadlock check off
     - liveness violated
   * - window_buffer
     - the window limit compared with the buffer size
     - words outstanding above the window limit
   * - window_length
     - the window limit compared with the used words alone, without the new burst's length
     - words outstanding above the window limit
   * - copy_stall
     - the copy may pause between the words of a burst (COPY_STALLS)
     - data word read from a free location, here a word not yet written
   * - heard_equal
     - heard taken whenever the answered field equals the current number, without the transition rule but with the wait (sizes of link_heard)
     - heard only after a word of the current request was honoured
   * - heard_kept
     - heard not cleared at a new request (sizes of link_heard)
     - heard only after a word of the current request was honoured
   * - heard_unguarded
     - heard taken without the wait after the request three back (sizes of link_heard)
     - heard only after a word of the current request was honoured
   * - far_unknown
     - heard taken without far_known, with EXACT_WAIT (sizes of link_heard)
     - heard only after a word of the current request was honoured

With far_known in the model all nineteen were reported, in about 450 s on four threads under a load of 20 to 28 from other work (no_resume_request 69 s, hold_all_progress 123 s). Before that, all eighteen were reported, in 232 s on four threads against 201 s for the fifteen on the files of commit 998db37, one run after the other under a load of about 2 (325 s on two threads on commit f55e019). hold_all_progress took 106 s and no_resume_request 35 s, and every other copy 7 s or less. A parallel search reaches its first error at a different point in every run, so the state counts of the broken copies vary between runs. The pipeline copies fail within a few hundred states: window_buffer and window_length admit bursts of 1, 2 and 2 words, five words against the limit of 4, and copy_stall starts a two-word burst at its first word while the copy pauses, so the second word is read before it is written.

In four runs heard_equal failed within 3,397 to 16,875 states, in the state of scenario 10, which needs no fault, so its sizes need no change from those of link_heard. The wait does not stop it there, because the unchanged answer carries the number set at a clear and answers no request. With one thread and no fault it fails at 987 states. heard_kept failed within 748 to 4,017 states: heard is set for request 1, and a time-out makes request 2 while heard stays set. heard_unguarded failed within 8,464 to 15,407 states, and with one thread and no fault at 2,662 states, in the state of scenario 11. far_unknown fails in the state of scenario 12, which needs two losses of alignment. In two runs it failed within 1,408,269 and 1,540,594 states (9 s and 4 s), and within 1,911,474 and 2,862,321 states with three and four faults. With one fault it passes (5,682,868 states).

An earlier two-thread run of the same message model took 363 s for the two-fault check on a busier machine, so on two threads that check sits near the 300 s limit of ``make model``, which is set for four. Copy no_abort reports either "packet start while a packet is open" (this run) or the splice, because the search order of a parallel run decides which of the two errors of that copy is found first.

Honouring a request number twice is not on this list. With the cut mark in place the two-fault run finds no error (40,844,744 states) when the transmitter honours every request word, because the second replay only brings duplicates. The honour-once rule therefore saves link bandwidth but does not guard delivery. A relock that takes no new request number passes the one-fault liveness run too (2,349,637 states), because the time-out recovers the lost replay.

Decisions and where they are stated
-----------------------------------

The plan left the decisions below open. The models pass with all of them, and the specification states each rule. The last column gives the check that passes with the rule, and the scenario or broken copy that fails without it.

.. list-table::
   :header-rows: 1

   * - Decision
     - Specification
     - Shown by
   * - two independent four-phase restart handshakes, responder clears while its acknowledge is clear
     - Retransmission, Restart
     - link
   * - drain after a reset of the initiator's own core
     - Retransmission, Restart
     - scenario 1, no_drain
   * - ack and request fields taken only after resuming, from words with both restart flags clear
     - Retransmission, Restart
     - link
   * - request from burst 0 with number 1 on resuming
     - Retransmission, Restart
     - scenario 5, no_resume_request
   * - open packets aborted and channels ignored until SOP at every restart, rest of a packet after a restart dropped
     - Retransmission, Restart; Receiving packets, Aborts
     - scenario 4, no_abort
   * - idle control word first after a core reset, burst with no data words rejected
     - Link format, Control words; Receiving packets, Burst boundaries
     - link
   * - data words dropped after a bad control word until the next good one
     - Receiving packets, Burst boundaries
     - link
   * - sequence distance classes, distance 1,024 taken as a gap
     - Retransmission, Receiver
     - link, window_half
   * - receive errors, one request outstanding, new request numbers only on the four stated occasions
     - Retransmission, Receiver
     - link
   * - request time-out from the first send of a request number
     - Retransmission, Receiver
     - scenario 6, no_time_out
   * - cut burst dropped without a request
     - Retransmission, Receiver
     - link
   * - ack taken before request, each request number honoured once, cut mark on the burst stopped
     - Retransmission, Transmitter
     - scenario 3, no_cut_mark
   * - empty replay for n = N, without hold or restart
     - Retransmission, Transmitter
     - link
   * - every ack and request within [A, N], a restart outside
     - Retransmission, Transmitter
     - link (assertion)
   * - at most 1,023 bursts outstanding
     - Retransmission, Transmitter
     - scenario 2, window_half
   * - only new bursts held after a request, the replay itself sent
     - Retransmission, Transmitter
     - hold_all, hold_all_progress
   * - pointer moved by an ack that passes it, covered burst cut at the next word
     - Retransmission, Transmitter
     - scenario 8, no_overtake_cut
   * - descriptor written with the first data word, burst counted as written from then, new N seen one cycle later
     - Retransmission, Transmitter (replay pipeline)
     - scenario 7, no_seen_delay
   * - data words copied one per cycle with no pause behind the first
     - Retransmission, Transmitter (replay pipeline)
     - pipeline, copy_stall
   * - window limit of its own in words, compared with the used words plus the new burst's length before each burst
     - Retransmission, Transmitter (replay pipeline)
     - pipeline, window_buffer, window_length
   * - descriptor read in every cycle, also under a stall, and matched to its sequence number
     - Retransmission, Transmitter (replay pipeline)
     - scenario 9, no_stall_reread
   * - data read one cycle ahead, output register held under a stall and emptied on a cut
     - Retransmission, Transmitter (replay pipeline)
     - pipeline
   * - admission by outstanding count and free words, freed words reusable from the next cycle
     - Retransmission, Transmitter
     - pipeline
   * - receive side never waits for room to answer
     - Retransmission, Acks
     - coupled_queues
   * - answered field carries the transmitter's recorded number, 0 after a clear, and the word with a new number follows the honour
     - Retransmission, Transmitter; Acks
     - link_heard
   * - heard taken from a change of the answered field to the current number, only from good retransmit words with both restart flags clear after resuming, cleared at every new request and at a clear
     - Retransmission, Receiver; Move back, Replay watch
     - scenario 10, heard_equal, heard_kept
   * - heard taken only once the answer time has passed since the request three back, kept field updated during the wait
     - Retransmission, Receiver; Move back, Replay watch
     - scenario 11, heard_unguarded
   * - heard only when the kept field comes from a retransmit word taken with no receive error, gap or unaligned cycle since (far_known), a clear sets the flag
     - Retransmission, Receiver; Move back, Replay watch
     - scenario 12, far_unknown (with EXACT_WAIT)

Counterexample scenarios
------------------------

Each scenario is a counterexample that a model produced with one rule of the specification removed, as the table above lists. A and B are the two ends. A sends the bursts in question and B receives them, and the line card must be tested in each role. The numbers are those of the model. At full size the same steps apply with the numbers noted.

Scenario 1: stale restart acknowledge after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Both ends leave reset with restart set. A's restart reaches B, which clears and answers with restart and acknowledge.
2. A takes this, clears restart and sets acknowledge. It sends two retransmit words with restart clear and acknowledge set.
3. B takes the first, clears acknowledge and sends a word with both flags clear. A takes it, resumes, and starts burst 0. The second copy of A's acknowledge word is still in flight ahead of burst 0.
4. B's core is reset. B sets restart again, and A has not seen it yet.
5. Without the drain, B takes A's old acknowledge word as the answer to its new restart, then A's word with both flags clear, and resumes with expected number 0.
6. B accepts burst 0. A then takes B's restart, counts burst 0 lost and numbers from 0 again.
7. B's ack 1 reaches A, whose window is empty, so the ack lies outside the window. The next burst 0 from A would be taken as a duplicate.

Test: reset the line card's core within one round trip after the power-up handshake, while the far end's acknowledge words and a burst are in flight. The line card must hold restart for the drain time, and the far end must clear once more. No burst may be delivered twice, every lost packet must be counted, and the count of acks outside the window must stay 0.

Scenario 2: a replay of a full window after it was accepted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. After the handshake, B's request on resuming (number 1) reaches A as an empty replay.
2. A sends bursts 0 to 3, four outstanding, which is half the sequence space (1,024 at full size).
3. B's request is still outstanding because burst 0 has not yet arrived. Its time-out fires, and B sends request number 2 for burst 0.
4. B accepts bursts 0 to 3 and expects 4.
5. A takes request 2, which has a new number, and replays from burst 0.
6. Burst 0 arrives while 4 is expected. It lies exactly half the sequence space away and cannot be told from a gap. With three outstanding (1,023 at full size) it is a duplicate.

Test: fill the window with 1,023 minimum bursts and delay a request for the oldest one until the receiver has accepted all of them, by holding back the request word in the far-end model or by forcing the time-out. The replayed bursts must be dropped as duplicates, no request may follow, and nothing may be delivered twice. A second test fills the window and checks that the 1,024th burst waits. The derived window of 1,024 words holds at most 128 bursts of 8 words, so both tests need a test build with a window of at least 8,184 words, or the far-end model as the sender.

Scenario 3: cut without the mark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. A has sent the starting control word of burst 0 and its first data word.
2. A request with a new number arrives, from B's time-out, for burst 0.
3. A cuts at the next word, which is the control word that starts the replay of burst 0.
4. If that word ends burst 0 with EOP format 4'b0000 instead of cut, its CRC24 covers exactly the word that was sent and is good.
5. B accepts burst 0 with one of its two data words. At full size the rest of the packet follows and the MAC adds a fresh FCS.

Test: honour requests in mid-burst after 0, 1 and several data words, with repeated requests during a replay. Every cut burst must end with EOP format 4'b0010 and must never be delivered, and every packet must arrive whole or be counted.

Scenario 4: restart with a packet open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. B accepts the first burst of packet 0 (SOP), so packet 0 is open.
2. A sends the first burst of packet 1. A forced restart then clears A's window, which holds the second burst of packet 0 and the first of packet 1. Both packets are counted lost.
3. After the handshake A sends the rest of packet 1, its second burst with EOP and no SOP, as burst 0 of the new numbering.
4. If B has not ended packet 0 at the restart, it takes this burst as the end of packet 0 and delivers the head of packet 0 joined to the tail of packet 1 with good CRC24s.

Test: restart (core reset of either end, and an uncorrectable descriptor forced through a test hook) after the SOP burst of a packet has been accepted and before its last burst. The open packet must end with an error and be counted, the tail of any packet without its SOP must be dropped and counted, and the next packet must be delivered whole.

Scenario 5: bursts dropped during the handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. At power-up A resumes first. B still waits for A's acknowledge to clear.
2. A sends bursts 0, 1 and 2, which fill the window. B drops them because it has not resumed.
3. B loses lock for a moment and also drops the last of them.
4. B resumes. No later burst arrives to show B a gap, so without the request on resuming B never asks for a replay, A waits for acks, and the link stalls.

Test: delay the far end's last handshake word while it sends a full window of bursts. The line card must request a replay from burst 0 when it resumes, and every burst must then be delivered.

Scenario 6: an error while a request is outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. After the handshake B requests a replay from burst 0 with number 1. A honours it as an empty replay.
2. A sends burst 0. Its starting control word is corrupted.
3. B's request is still outstanding, so the error takes no new number, and A ignores the repeats of number 1.
4. Without the time-out nothing moves again.

Test: corrupt the replayed burst itself, and separately the first burst after a handshake, once each. The receiver must re-request with the next number after its time-out, and the link must deliver everything. The same test with two consecutive errors on the replay covers a second error on the replayed burst.

Scenario 7: descriptor read in the cycle it is written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The transmit pointer has caught up (pointer = next = 0). In cycle 1 the framer writes the descriptor and first data word of burst 0, and next becomes 1.
2. The descriptor read of cycle 1 returns the entry's old contents.
3. In cycle 2 the pointer sees next = 1 and starts burst 0 with that old descriptor.

Because a burst counts as written at its first word, this needs no short burst: at full size it meets every burst that starts as early as the pipeline allows. Test: send back-to-back short packets on an idle link, so that each burst starts as early as the pipeline allows. The sequence number, SOP and channel in every starting control word must match the burst, and the EOP byte count must match at its end.

Scenario 8: ack during the replay of the acked burst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Burst 0 (two words) is sent and accepted.
2. A request for burst 0 arrives late, and the pointer moves back to 0.
3. In the cycle in which the replay of burst 0 starts, the ack for burst 0 arrives and frees its words.
4. The pointer goes on reading burst 0 and sends its second word from a freed location, which the framer may already have reused.

Test: in the far-end model, send the ack for burst n in each of the cycles around the start of a replay of n (before, at and after the starting control word). The replayed burst must be cut at the next word after the ack, and no data word may leave that does not belong to its burst.

Scenario 9: descriptor held over a stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. tx_ready is low after reset, and the descriptor register keeps its reset contents tagged for burst 0.
2. While tx_ready is low the framer writes burst 0.
3. When tx_ready rises the pointer starts burst 0 from the register, which was never read after the descriptor was written.

Test: hold tx_ready low (a full TX CDC FIFO) while new bursts are written and while requests arrive, then release it. Every starting control word must match its burst.

Scenario 10: an unchanged answer taken as heard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. After the handshake both ends hold request number 0. B resumes and requests with number 1. A sends a retransmit word that carries answered number 0, and this word waits on the link.
2. A honours request 1, an empty replay.
3. B's time-out renews the request three times, with numbers 2, 3 and 0, and A honours each of them.
4. A's old word now arrives with answered number 0, which equals B's current number. A plain comparison takes request 0 as heard, although A has not received it. With the transition rule B's kept field is already 0, so heard stays clear.

On the link the same state follows three lost renewals. A has recorded number c, B's renewals c + 1 to c + 3 are lost, B's next number is c again, and every word from A carries c. A takes B's request c as a repeat and never replays for it.

Test: on an idle link after a receive error, let the far-end model drop three consecutive renewals of the line card's request, during a move back. The line card must not take the fourth renewal as heard from the far end's unchanged answered number, so the replay watch must keep running until the far end honours the next renewal or burst E is accepted.

Scenario 11: an older answer after the number came round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. B requests with number 1, and A honours it. A's next retransmit word carries answered number 1 and waits on the link. B's kept field is still 0.
2. B makes four new requests, 2, 3, 0 and 1, before that word arrives. A honours 2, 3 and 0.
3. The word arrives. Its answered number 1 equals B's current number and differs from the kept field, so without the wait B takes its current request as heard. A has recorded 0 and has not yet received the new request 1, and when it does, it replays for it.

With the wait, the word is an answer to the request four back and only updates the kept field. When A honours the new request 1, its words carry 1, which the kept field already holds, so heard stays clear for that request and the replay watch ends by its other conditions. The model reaches the state with no fault, by time-outs while the word waits, or with two losses and returns of lock. On the link the four new numbers need receive errors while accepting, or short alignment losses, within about one answer time of A's honour, because the time-out and a relock are far slower.

Test: right after the far end honours a request of the line card, corrupt four idle or retransmit control words of the downstream direction, each after an accepted burst, before the far end's first retransmit word after the honour arrives, during a move back. The line card must not take the last request as heard from that word, and the replay watch must not end before the far end's replay for the last request has arrived or the watch's time has run out.

Scenario 12: an old answer after an outage of both directions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. After the handshake B's kept field is 0. B requests with number 1, and A honours it. B's time-out makes request 2, and B loses alignment before any answer arrives.
2. A honours 2. B's time-out makes request 3, which A honours and records. B drops every word that carries these numbers.
3. B makes request 0 by its time-out and request 1 at the return of alignment. It then accepts the burst that A replays, which ends the request, and a second loss of alignment makes request 2. None of these three requests reaches A, which goes on sending 3.
4. Alignment returns and makes request 3 again. A's word that now arrives was sent after A had taken everything that B sent before request 0, the request three back, so the wait does not hold it back. It carries 3 and the kept field holds 0, so without far_known B takes request 3 as heard. A has not received it and will take it as a repeat.

With the flag, the first word after the return of alignment only sets the kept field to 3, and heard waits for A's answer to a later request. The model with its usual guard does not reach this state, because it counts A's late words as older answers. It fails with EXACT_WAIT only.

Test: during a move back, hold the line card's alignment down for longer than the request time-out, drop every upstream retransmit word in the far-end model meanwhile, and restore alignment when the line card's request number equals the number that the far end recorded. The line card must not take the first retransmit word after the return of alignment as heard, and the replay watch must keep running until the far end honours a later request or burst E is accepted.
