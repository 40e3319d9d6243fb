BUILD       ?= build
TB_IMAGE    ?= shipping
# Replay buffer and window limit of the upgrade image, empty for the
# design's defaults (a 1,536-word buffer takes the 1,127-word window)
TB_REPLAY_WORDS ?=
TB_WINDOW_WORDS ?=
TB_WINDOW   := $(if $(TB_REPLAY_WORDS),_$(TB_REPLAY_WORDS))$(if $(TB_WINDOW_WORDS),_w$(TB_WINDOW_WORDS))
# TB_COVERAGE=1 builds the line-coverage testbench into its own folder
TB_COVERAGE ?=
TB_BUILD    ?= $(BUILD)/tb$(if $(TB_COVERAGE),_coverage)$(if $(filter upgrade,$(TB_IMAGE)),_upgrade$(TB_WINDOW))
TB_PARAMS   := $(if $(filter upgrade,$(TB_IMAGE)),-GRETRANSMIT=1 $(if $(TB_REPLAY_WORDS),-GREPLAY_WORDS=$(TB_REPLAY_WORDS)) \
                   $(if $(TB_WINDOW_WORDS),-GWINDOW_WORDS=$(TB_WINDOW_WORDS)))
TB_SOURCES  := tb/tb_top.sv $(sort $(wildcard tb/tests/*.svh))
TB_CPP      := $(sort $(wildcard tb/*.cpp))
TB_JOBS     ?= 4
TB_RTL      := $(sort $(wildcard rtl/*/*.v))
TB_PRIMS    := $(sort $(wildcard sim/ecp5/*.v))
TB_MODEL    := model/src/coding.cpp model/src/endpoint.cpp model/src/channel.cpp
TB_BINARY   := $(TB_BUILD)/obj/tb_top

.PHONY: tb-build tb-test tb-planted tb-four-state tb-clean tb-upgrade-ci tb-upgrade-full tb-upgrade-window

# The old binary is removed first, so that a failed build can never leave a
# stale testbench behind for the runner. Verilator writes into a staging
# directory, and tb/reuse_objects.sh moves only changed files into obj, so the
# C++ compile (a recursive make on the caller's job slots) redoes only those.
# TB_SEED_ROOT and TB_SEED_OBJ name the tree and object directory of another
# build of the same testbench, whose objects a fresh obj starts from.
# --x-assign fast and --x-initial unique are Verilator's defaults, written out
# so that a change of defaults cannot change what the tests see: no X
# assignment is randomized, and a variable without a reset starts at zero.
# Without a jobserver the compile runs on TB_BUILD_JOBS.
TB_SEED_ROOT  ?=
TB_SEED_OBJ   ?=
TB_BUILD_JOBS ?= 2

$(TB_BINARY): $(TB_SOURCES) $(TB_CPP) $(TB_RTL) $(TB_PRIMS) $(TB_MODEL) $(wildcard model/include/*.h)
	rm -f $@
	rm -rf $(TB_BUILD)/verilated
	verilator --cc --exe --main --timing -O3 --x-assign fast --x-initial unique --threads 1 \
	    $(if $(TB_COVERAGE),--coverage-line) -Wno-fatal -Wno-lint -Wno-style +1364-2005ext+v \
	    --top-module tb_top $(TB_PARAMS) -Itb -Mdir $(TB_BUILD)/verilated -o tb_top \
	    -CFLAGS "-O1 -std=c++17 -I$(abspath model/include)" \
	    tb/tb_top.sv $(TB_RTL) $(TB_PRIMS) $(TB_CPP) $(TB_MODEL) > $(TB_BUILD)/build.log 2>&1 \
	    || { tail -40 $(TB_BUILD)/build.log; exit 1; }
	sh tb/reuse_objects.sh $(TB_BUILD)/verilated $(TB_BUILD)/obj $(TB_SEED_ROOT) $(TB_SEED_OBJ) >> $(TB_BUILD)/build.log
	$(MAKE) -C $(TB_BUILD)/obj -f Vtb_top.mk $(if $(findstring jobserver,$(MAKEFLAGS)),,-j$(TB_BUILD_JOBS)) \
	    >> $(TB_BUILD)/build.log 2>&1 \
	    || { tail -40 $(TB_BUILD)/build.log; exit 1; }
	test -x $@

tb-build:
	@mkdir -p $(TB_BUILD)
	$(MAKE) -f tb/tb.mk BUILD=$(BUILD) TB_REPLAY_WORDS=$(TB_REPLAY_WORDS) TB_WINDOW_WORDS=$(TB_WINDOW_WORDS) \
	    TB_COVERAGE=$(TB_COVERAGE) $(TB_BINARY)

# A build failure does not stop the run: every test then fails on its own line.
tb-test:
	@mkdir -p $(TB_BUILD)
	-$(MAKE) -f tb/tb.mk BUILD=$(BUILD) tb-build
	python3 tb/run_tests.py --binary $(TB_BINARY) --list tests/cases/tb/ci.txt \
	    --logs $(TB_BUILD)/logs --jobs $(TB_JOBS) --four-state-build $(TB_BUILD)/four_state

# Each planted scoreboard fault must make its test fail
tb-planted:
	@mkdir -p $(TB_BUILD)
	-$(MAKE) -f tb/tb.mk BUILD=$(BUILD) tb-build
	python3 tb/run_tests.py --binary $(TB_BINARY) --list tests/cases/tb/planted.txt \
	    --logs $(TB_BUILD)/planted --jobs $(TB_JOBS)

# Retransmit tests of the upgrade image: the short set, every test, and the
# tests that depend on the window depth. TB_REPLAY_WORDS=1536 runs them on
# the deepened window, built in its own folder.
TB_UPGRADE := $(BUILD)/tb_upgrade$(TB_WINDOW)

tb-upgrade-ci tb-upgrade-full tb-upgrade-window:
	@mkdir -p $(TB_UPGRADE)
	-$(MAKE) -f tb/tb.mk BUILD=$(BUILD) TB_IMAGE=upgrade TB_REPLAY_WORDS=$(TB_REPLAY_WORDS) \
	    TB_WINDOW_WORDS=$(TB_WINDOW_WORDS) tb-build
	python3 tb/run_tests.py --binary $(TB_UPGRADE)/obj/tb_top \
	    --list tests/cases/tb/upgrade_$(subst tb-upgrade-,,$@).txt \
	    --logs $(TB_UPGRADE)/logs --jobs $(TB_JOBS) --timeout 2400

tb-four-state:
	sh tb/four_state/run.sh $(TB_BUILD)/four_state

tb-clean:
	rm -rf $(TB_BUILD)/obj $(TB_BUILD)/logs $(TB_BUILD)/planted $(TB_BUILD)/four_state

# RELEASE SIMULATIONS
# Outside CI. The images' runs are targets of their own, so that under
# make -jN they share N slots through the jobserver; without one, each
# runner starts at most TB_JOBS tests. Every target fails when its check fails.
# Each test keeps its result beside its log with a stamp of the binary, seed
# and arguments (tb/run_tests.py --resume), and each build a stamp of its
# inputs' content (flow/stage.py), so a stopped run goes on where it stopped.
TB_TIMEOUT_US ?= 16000
RELEASE_IMAGES := shipping upgrade
TB_STAGE := python3 flow/stage.py

.PHONY: tb-coverage tb-netlist-smoke tb-four-state-images tb-long-runs \
        $(foreach image,$(RELEASE_IMAGES),tb-coverage-$(image) tb-netlist-$(image) tb-four-state-$(image) tb-long-$(image))

image_suffix = $(if $(filter upgrade,$(1)),_upgrade)
image_retransmit = $(if $(filter upgrade,$(1)),1,0)

# Line coverage: the shipping CI set and every upgrade test on coverage
# builds of both images, one coverage file per test, merged per image. A
# failed test fails the target once the report is written. A coverage file
# whose test has no result stamp is removed before the run.
COVERAGE_DIR     := $(BUILD)/coverage
COVERAGE_MINIMUM ?= 90
COVERAGE_LIST_shipping := tests/cases/tb/ci.txt
COVERAGE_LIST_upgrade  := tests/cases/tb/upgrade_full.txt

tb-coverage-shipping tb-coverage-upgrade: tb-coverage-%:
	mkdir -p $(COVERAGE_DIR)/$*
	-$(MAKE) -f tb/tb.mk BUILD=$(BUILD) TB_COVERAGE=1 TB_IMAGE=$* tb-build
	grep -v "^four_state" $(COVERAGE_LIST_$*) > $(COVERAGE_DIR)/$*.txt
	for data in $(COVERAGE_DIR)/$*/*.dat; do \
	    test -f "$${data%.dat}.stamp" || rm -f "$$data"; \
	done
	+python3 tb/run_tests.py --binary $(BUILD)/tb_coverage$(call image_suffix,$*)/obj/tb_top \
	    --list $(COVERAGE_DIR)/$*.txt --logs $(COVERAGE_DIR)/$* --jobs $(TB_JOBS) --timeout 3600 --resume \
	    --plusargs +verilator+coverage+file+$(abspath $(COVERAGE_DIR))/$*/{label}.dat \
	    > $(COVERAGE_DIR)/$*.out; echo $$? > $(COVERAGE_DIR)/$*.status
	cat $(COVERAGE_DIR)/$*.out

tb-coverage: tb-coverage-shipping tb-coverage-upgrade
	python3 tb/coverage_report.py --minimum $(COVERAGE_MINIMUM) --reasons tb/coverage_reasons.txt \
	    --output $(COVERAGE_DIR)/coverage.rst $(foreach image,$(RELEASE_IMAGES),$(image)=$(COVERAGE_DIR)/$(image))
	for image in $(RELEASE_IMAGES); do \
	    test "$$(cat $(COVERAGE_DIR)/$$image.status)" = 0 || { echo "tb-coverage: a $$image test failed"; exit 1; }; \
	done

# test_smoke on the synthesized netlist of each image, with yosys's ECP5 cell
# models and sim/ecp5 for the primitives yosys has none of, built by
# tb/netlist/build.sh. yosys declares DP16KD as a blackbox only, so
# tb/netlist/DP16KD.v covers the widths yosys maps (4, 9, 18 and 36 bits).
# tb/netlist_wrapper.py puts the netlist behind a linecard_top that carries
# the probes the testbench reads. The yosys models do not parse with the 2005
# keyword set of the RTL build. As in the RTL build, tb/reuse_objects.sh keeps
# the objects of unchanged generated files.
NETLIST_DIR    := $(BUILD)/netlist
NETLIST_INPUTS := tb/netlist/build.sh tb/netlist_wrapper.py tb/reuse_objects.sh $(TB_SOURCES) $(TB_CPP) $(TB_PRIMS) \
                  $(TB_MODEL) $(wildcard model/include/*.h) tb/netlist/DP16KD.v tb/netlist/tbuf.v \
                  /usr/local/share/yosys/ecp5/cells_sim.v
# The netlist's 150 MB of generated C++ take about 2 core-hours at the RTL
# build's -Os and -O1, and a third of that at -O0
NETLIST_OPT   ?= -O0
# Replay buffer of each image as flow/synth.sh builds it
NETLIST_REPLAY_WORDS_shipping := 1024
NETLIST_REPLAY_WORDS_upgrade  := 1536

tb-netlist-shipping tb-netlist-upgrade: tb-netlist-%:
	mkdir -p $(NETLIST_DIR)/$*/logs
	+$(TB_STAGE) $(NETLIST_DIR)/$*/build.stamp --out $(NETLIST_DIR)/$*/obj/tb_top $(BUILD)/$*/linecard.json \
	    $(NETLIST_INPUTS) -- sh tb/netlist/build.sh $* $(call image_retransmit,$*) $(NETLIST_DIR)/$* \
	    $(BUILD)/$*/linecard.json $(NETLIST_OPT) $(NETLIST_REPLAY_WORDS_$*)
	+python3 tb/run_tests.py --binary $(NETLIST_DIR)/$*/obj/tb_top --list tests/cases/tb/netlist.txt \
	    --logs $(NETLIST_DIR)/$*/logs --jobs 1 --timeout 14400 --resume --plusargs +timeout_us=$(TB_TIMEOUT_US) \
	    > $(NETLIST_DIR)/$*/run.out || true
	cat $(NETLIST_DIR)/$*/run.out

tb-netlist-smoke: tb-netlist-shipping tb-netlist-upgrade
	python3 tb/netlist_judge.py $(foreach image,$(RELEASE_IMAGES),$(NETLIST_DIR)/$(image))

# The Icarus four-state run of each image, kept while the RTL and its bench
# are unchanged
FOUR_STATE_INPUTS := $(TB_RTL) $(TB_PRIMS) $(sort $(wildcard tb/four_state/*))

tb-four-state-shipping tb-four-state-upgrade: tb-four-state-%:
	mkdir -p $(BUILD)/four_state/$*
	$(TB_STAGE) $(BUILD)/four_state/$*.stamp --out $(BUILD)/four_state/$*/run.out $(FOUR_STATE_INPUTS) -- \
	    sh -c 'sh tb/four_state/run.sh $(BUILD)/four_state/$* $(call image_retransmit,$*) > $(BUILD)/four_state/$*/run.out 2>&1; \
	    grep -q "^four_state: PASS" $(BUILD)/four_state/$*/run.out' || { cat $(BUILD)/four_state/$*/run.out; exit 1; }
	cat $(BUILD)/four_state/$*/run.out

tb-four-state-images: tb-four-state-shipping tb-four-state-upgrade

# At least 10 ms of traffic at the stated rates on both images
LONG_DIR := $(BUILD)/long

tb-long-shipping tb-long-upgrade: tb-long-%:
	-$(MAKE) -f tb/tb.mk BUILD=$(BUILD) TB_IMAGE=$* tb-build
	mkdir -p $(LONG_DIR)/$*
	+python3 tb/run_tests.py --binary $(BUILD)/tb$(call image_suffix,$*)/obj/tb_top --list tests/cases/tb/long.txt \
	    --logs $(LONG_DIR)/$* --jobs $(TB_JOBS) --timeout 14400 --resume --plusargs +timeout_us=$(TB_TIMEOUT_US) \
	    > $(LONG_DIR)/$*.out || true
	cat $(LONG_DIR)/$*.out

tb-long-runs: tb-long-shipping tb-long-upgrade
	python3 tb/long_summary.py --list tests/cases/tb/long.txt \
	    $(foreach image,$(RELEASE_IMAGES),$(image)=$(LONG_DIR)/$(image))
