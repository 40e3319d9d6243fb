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
	# A receiver that never ends the far end's open packets after a fallback
	# must fail the fallback test
	sed 's|if (!open_ended_) {|if (false) {|' src/endpoint.cpp > $(BUILD)/endpoint_no_cut.cpp
	! cmp -s src/endpoint.cpp $(BUILD)/endpoint_no_cut.cpp
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) test/selftest.cpp $(BUILD)/endpoint_no_cut.cpp \
	    $(filter-out src/endpoint.cpp,$(LIBRARY_SOURCES)) -o $(BUILD)/selftest_no_cut
	if $(BUILD)/selftest_no_cut fallback_open_packets > $(BUILD)/selftest_no_cut.out; then \
	    echo "self-test fallback_open_packets missed a receiver that keeps the far end's cut packets open"; exit 1; fi
	grep -q "^fallback_open_packets *FAIL" $(BUILD)/selftest_no_cut.out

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
