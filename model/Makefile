BUILD ?= ../build/model
MAKEFLAGS += --no-print-directory
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
CPPFLAGS += -Iinclude
RESULTS ?= ../doc/model_results.rst

LIBRARY_SOURCES := src/coding.cpp src/endpoint.cpp src/channel.cpp src/tm_dpi.cpp
LIBRARY_OBJECTS := $(LIBRARY_SOURCES:src/%.cpp=$(BUILD)/obj/%.o)
HEADERS := $(wildcard include/*.h)

.PHONY: all test stats dpi-smoke clean

all: $(BUILD)/liblcmodel.a $(BUILD)/selftest $(BUILD)/stats

$(BUILD)/obj/%.o: src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -fPIC -c $< -o $@

$(BUILD)/liblcmodel.a: $(LIBRARY_OBJECTS)
	@rm -f $@
	ar rcs $@ $^

$(BUILD)/selftest: test/selftest.cpp $(BUILD)/liblcmodel.a $(HEADERS)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(BUILD)/liblcmodel.a -o $@

$(BUILD)/stats: tools/stats.cpp $(BUILD)/liblcmodel.a $(HEADERS)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -pthread $< $(BUILD)/liblcmodel.a -o $@

test: $(BUILD)/selftest
	$(BUILD)/selftest
	# A sender that runs its own deep window whatever the far end advertises
	# must fail the agreement test
	sed 's|config_.deep_window && far_deep_ == 1 ? kDeepWindowWords|config_.deep_window ? kDeepWindowWords|' \
	    src/endpoint.cpp > $(BUILD)/endpoint_own_window.cpp
	! cmp -s src/endpoint.cpp $(BUILD)/endpoint_own_window.cpp
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) test/selftest.cpp $(BUILD)/endpoint_own_window.cpp \
	    $(filter-out src/endpoint.cpp,$(LIBRARY_SOURCES)) -o $(BUILD)/selftest_own_window
	if $(BUILD)/selftest_own_window deep_window_agreement > $(BUILD)/selftest_own_window.out; then \
	    echo "self-test deep_window_agreement missed a sender that ignores the far end's deep-window bit"; exit 1; fi
	grep -q "^deep_window_agreement *FAIL" $(BUILD)/selftest_own_window.out
	# Each fallback rule put back to its old form must fail its self-test: a
	# receiver that never makes the cut, a quiet count that runs while
	# alignment is lost, a receiver that takes the shipping format at the
	# fallback and aborts there, and a far end that holds no grant through its
	# fallback wait. A transmitter that answers every request with number 0
	# must fail the empty replay test.
	sed 's|if (cut_pending_) clear_receive_state();|if (false) clear_receive_state();|' \
	    src/endpoint.cpp > $(BUILD)/endpoint_no_cut.cpp
	sed 's|return core_aligned_ ? now_ - std::max(retransmit_heard_, aligned_time_) : 0;|return now_ - retransmit_heard_;|' \
	    src/endpoint.cpp > $(BUILD)/endpoint_quiet_unaligned.cpp
	sed -e 's|return retransmit_active_ [|][|] receive_tail_;|return retransmit_active_;|' \
	    -e 's|receive_tail_ = true;|receive_tail_ = true; abort_open_packets();|' \
	    src/endpoint.cpp > $(BUILD)/endpoint_shipping_tail.cpp
	sed 's|void Endpoint::note_held_grants() {|void Endpoint::note_held_grants() { return;|' \
	    src/endpoint.cpp > $(BUILD)/endpoint_no_held.cpp
	sed 's|fields.answered = last_honoured_;|fields.answered = 0;|' \
	    src/endpoint.cpp > $(BUILD)/endpoint_no_answer.cpp
	for rule in no_cut:fallback_open_packets quiet_unaligned:fallback_quiet_aligned \
	            shipping_tail:fallback_replay_in_order no_held:fallback_held_grants \
	            no_answer:empty_replay; do \
	    copy=$${rule%%:*}; test=$${rule#*:}; \
	    ! cmp -s src/endpoint.cpp $(BUILD)/endpoint_$$copy.cpp || exit 1; \
	    $(CXX) $(CPPFLAGS) $(CXXFLAGS) test/selftest.cpp $(BUILD)/endpoint_$$copy.cpp \
	        $(filter-out src/endpoint.cpp,$(LIBRARY_SOURCES)) -o $(BUILD)/selftest_$$copy || exit 1; \
	    if $(BUILD)/selftest_$$copy $$test > $(BUILD)/selftest_$$copy.out; then \
	        echo "self-test $$test missed the old rule of copy $$copy"; exit 1; fi; \
	    grep -q "^$$test *FAIL" $(BUILD)/selftest_$$copy.out || exit 1; \
	    grep "^$$test" $(BUILD)/selftest_$$copy.out; \
	done

STATS_THREADS ?= 4
# For example --extra-flight-us 0.54 --longer-window 1127, the defaults
STATS_ARGS ?=

stats: $(BUILD)/stats
	$(BUILD)/stats --threads $(STATS_THREADS) $(STATS_ARGS) --output $(RESULTS)

# The SystemVerilog side of the C interface, compiled and run by Verilator.
dpi-smoke: $(BUILD)/liblcmodel.a sv/tm_dpi_pkg.sv sv/tm_dpi_smoke.sv
	verilator --binary -Wall --top-module tm_dpi_smoke -Mdir $(BUILD)/verilator \
	  -CFLAGS "-I$(abspath include)" sv/tm_dpi_pkg.sv sv/tm_dpi_smoke.sv $(abspath $(BUILD)/liblcmodel.a)
	$(BUILD)/verilator/Vtm_dpi_smoke

clean:
	rm -rf $(BUILD)/obj $(BUILD)/verilator $(BUILD)/liblcmodel.a $(BUILD)/selftest $(BUILD)/stats
