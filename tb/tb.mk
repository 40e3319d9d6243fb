BUILD       ?= build
TB_IMAGE    ?= shipping
# Replay window of the upgrade image, empty for the design's default
TB_REPLAY_WORDS ?=
TB_WINDOW   := $(if $(TB_REPLAY_WORDS),_$(TB_REPLAY_WORDS))
TB_BUILD    ?= $(BUILD)/tb$(if $(filter upgrade,$(TB_IMAGE)),_upgrade$(TB_WINDOW))
TB_PARAMS   := $(if $(filter upgrade,$(TB_IMAGE)),-GRETRANSMIT=1 $(if $(TB_REPLAY_WORDS),-GREPLAY_WORDS=$(TB_REPLAY_WORDS)))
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
	    -Wno-fatal -Wno-lint -Wno-style +1364-2005ext+v \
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
	$(MAKE) -f tb/tb.mk BUILD=$(BUILD) TB_REPLAY_WORDS=$(TB_REPLAY_WORDS) $(TB_BINARY)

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
	-$(MAKE) -f tb/tb.mk BUILD=$(BUILD) TB_IMAGE=upgrade TB_REPLAY_WORDS=$(TB_REPLAY_WORDS) tb-build
	python3 tb/run_tests.py --binary $(TB_UPGRADE)/obj/tb_top \
	    --list tests/cases/tb/upgrade_$(subst tb-upgrade-,,$@).txt \
	    --logs $(TB_UPGRADE)/logs --jobs $(TB_JOBS) --timeout 2400

tb-four-state:
	sh tb/four_state/run.sh $(TB_BUILD)/four_state

tb-clean:
	rm -rf $(TB_BUILD)/obj $(TB_BUILD)/logs $(TB_BUILD)/planted $(TB_BUILD)/four_state
