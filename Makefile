BUILD       ?= build
IODB        ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
IMAGES      := shipping upgrade
RTL         := $(sort $(wildcard rtl/*/*.v))
STAGE       := python3 flow/stage.py
KAT         := $(BUILD)/kat
PORTS       := $(BUILD)/ports.json

.PHONY: test ci-steps tb-binaries tb-binary-shipping tb-binary-upgrade tb-ci-shipping tb-ci-upgrade mutants-run lint crossings model-test retx-unit mac-unit ports pins pin-selftest synth synth-units reset-copies lane-stages pack pack-shipping pack-upgrade images image-selftest hold-selftest crossing-selftest \
        reset-spread-selftest floorplan-selftest ebr-selftest stage-selftest tb-ci mutants pnr pnr-runs pnr-summary flash release model stats clean

# CI entry: everything that fits in about twenty minutes. Every step runs on
# one make job slot per process, and the testbench runners, the Verilator
# compiles and the planted-bug copies take their slots from the same pool, so
# JOBS processes run at most. The prerequisites are in start order: the two
# syntheses set the critical path, and the testbench builds come next.
JOBS ?= $(shell nproc)

test:
	$(MAKE) -j$(JOBS) --jobserver-style=fifo --output-sync=target ci-steps

ci-steps: synth tb-binaries mutants-run lint crossings model-test retx-unit mac-unit regaccess-check pin-selftest pins \
          hold-selftest crossing-selftest reset-spread-selftest ebr-selftest stage-selftest logic-print-selftest freeze-selftest generated reset-copies lane-stages pack images \
          image-selftest tb-ci mutants

include tb/tb.mk

# Both images: the shipping one, then the upgrade one with the retransmit unit
lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME \
	    -DSYNTHESIS --top-module linecard_top flow/lint.vlt $(RTL) sim/ecp5/DP16KD.v /usr/local/share/yosys/ecp5/cells_bb.v
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME -GRETRANSMIT=1 \
	    -DSYNTHESIS --top-module linecard_top flow/lint.vlt $(RTL) sim/ecp5/DP16KD.v /usr/local/share/yosys/ecp5/cells_bb.v
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME -GRETRANSMIT=1 -GREPLAY_WORDS=1536 \
	    -DSYNTHESIS --top-module linecard_top flow/lint.vlt $(RTL) sim/ecp5/DP16KD.v /usr/local/share/yosys/ecp5/cells_bb.v

# The committed crossing list must match the RTL
crossings:
	mkdir -p $(BUILD)
	python3 flow/crossing_list.py --output $(BUILD)/crossings.rst $(RTL)
	diff -u doc/crossings.rst $(BUILD)/crossings.rst || { echo "doc/crossings.rst is stale: run flow/crossing_list.py"; exit 1; }

# LINK MODEL
model-test:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model
	mkdir -p $(KAT)
	g++ -std=c++17 -O2 -Wall -Imodel/include tests/model/test_known_answers.cpp model/src/coding.cpp -o $(KAT)/known_answers
	$(KAT)/known_answers
	# The same tests against a CRC24 table built from a wrong polynomial must fail
	sed 's/crc24_table(kCrc24Polynomial, 24)/crc24_table(kCrc24Polynomial ^ 0x10, 24)/' model/src/coding.cpp > $(KAT)/coding_bad.cpp
	! cmp -s model/src/coding.cpp $(KAT)/coding_bad.cpp
	g++ -std=c++17 -O2 -Imodel/include tests/model/test_known_answers.cpp $(KAT)/coding_bad.cpp -o $(KAT)/known_answers_bad
	if $(KAT)/known_answers_bad > $(KAT)/bad.out; then echo "known-answer tests missed a wrong CRC24 polynomial"; exit 1; fi
	grep -q "FAIL crc24" $(KAT)/bad.out
	# Two receive rules, each put back to its old form, must fail their self-test
	g++ -std=c++17 -O2 -Imodel/include -c model/test/selftest.cpp -o $(KAT)/selftest.o
	sed 's|distance > kSequenceSpace / 2|distance >= kSequenceSpace / 2|' model/src/endpoint.cpp > $(KAT)/endpoint_half.cpp
	sed 's|burst.bad [|][|] (burst.count == 0 && eop != kEopCut)|burst.bad|' model/src/endpoint.cpp > $(KAT)/endpoint_empty.cpp
	for rule in half:sequence_distance_half empty:empty_burst_rejected; do \
	    copy=$${rule%%:*}; test=$${rule#*:}; \
	    ! cmp -s model/src/endpoint.cpp $(KAT)/endpoint_$$copy.cpp || exit 1; \
	    g++ -std=c++17 -O2 -Imodel/include $(KAT)/selftest.o $(KAT)/endpoint_$$copy.cpp \
	        $(BUILD)/model/obj/coding.o $(BUILD)/model/obj/channel.o $(BUILD)/model/obj/tm_dpi.o \
	        -o $(KAT)/selftest_$$copy || exit 1; \
	    if $(KAT)/selftest_$$copy $$test > $(KAT)/selftest_$$copy.out; then \
	        echo "self-test $$test missed the old rule"; exit 1; fi; \
	    grep -q "^$$test *FAIL" $(KAT)/selftest_$$copy.out || exit 1; \
	done

# SEC-DED code of the replay memories, then a copy that leaves data bit 63
# out of every check bit, which must fail
# MAC counter bank against a reference model, then with the clear of a read
# served in the write cycle taken out, which the bench must catch
mac-unit:
	mkdir -p $(BUILD)/mac
	iverilog -g2012 -o $(BUILD)/mac/counter_bank_tb tb/mac/counter_bank_tb.v rtl/mac/mac_counter_bank.v
	vvp -n $(BUILD)/mac/counter_bank_tb > $(BUILD)/mac/counter_bank.out
	cat $(BUILD)/mac/counter_bank.out
	grep -q "^counter_bank_tb: PASS" $(BUILD)/mac/counter_bank.out
	sed 's/ | (read & (read_slot == entry_slot));$$/;/' rtl/mac/mac_counter_bank.v > $(BUILD)/mac/counter_bank_late.v
	! cmp -s rtl/mac/mac_counter_bank.v $(BUILD)/mac/counter_bank_late.v
	iverilog -g2012 -o $(BUILD)/mac/counter_bank_late tb/mac/counter_bank_tb.v $(BUILD)/mac/counter_bank_late.v
	vvp -n $(BUILD)/mac/counter_bank_late > $(BUILD)/mac/counter_bank_late.out
	tail -n 2 $(BUILD)/mac/counter_bank_late.out
	grep -q "^counter_bank_tb: FAIL" $(BUILD)/mac/counter_bank_late.out

retx-unit:
	mkdir -p $(BUILD)/retx
	iverilog -g2005 -o $(BUILD)/retx/secded_check tests/retx/secded_check.v rtl/retx/secded_code.v rtl/retx/secded_correct.v
	vvp -n $(BUILD)/retx/secded_check > $(BUILD)/retx/secded.out
	cat $(BUILD)/retx/secded.out
	grep -q "^secded_check: PASS" $(BUILD)/retx/secded.out
	sed 's/\^taps \^ check_in/^taps[62:0] ^ check_in/' rtl/retx/secded_code.v > $(BUILD)/retx/secded_code_bad.v
	! cmp -s rtl/retx/secded_code.v $(BUILD)/retx/secded_code_bad.v
	iverilog -g2005 -o $(BUILD)/retx/secded_check_bad tests/retx/secded_check.v $(BUILD)/retx/secded_code_bad.v rtl/retx/secded_correct.v
	vvp -n $(BUILD)/retx/secded_check_bad > $(BUILD)/retx/secded_bad.out
	grep -q "^secded_check: FAIL" $(BUILD)/retx/secded_bad.out

# PINS
# The top-level ports alone, so the pin check need not wait for synthesis
$(PORTS): rtl/top/linecard_top.v
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -p "read_verilog -DSYNTHESIS rtl/top/linecard_top.v; proc; write_json $@.tmp" \
	    > $(BUILD)/ports.log 2>&1 || { cat $(BUILD)/ports.log; exit 1; }
	mv $@.tmp $@

ports: $(PORTS)

pins: $(PORTS)
	python3 flow/pin_check.py --lpf constraints/linecard.lpf --iodb $(IODB) --netlist $(PORTS)
	python3 flow/pin_table.py --check --iodb $(IODB)

# The pin check must reject each bad constraint file in tests/cases/pins
pin-selftest: $(PORTS)
	sh tests/pins/run.sh $(PORTS) $(IODB)

# SYNTHESIS
$(BUILD)/%/linecard.json: $(RTL) flow/synth.sh
	$(STAGE) $(BUILD)/$*/synth.stamp --out $@ $(RTL) flow/synth.sh -- sh flow/synth.sh $* $(BUILD)/$*

synth: $(BUILD)/upgrade/linecard.json $(BUILD)/shipping/linecard.json

synth-units:
	sh flow/synth_units.sh shipping $(BUILD)/shipping
	python3 flow/unit_figures.py $(BUILD)/shipping/units.txt

# Every local reset copy, reset crossing, FIFO hold and reset synchronizer
# must keep one flop per instance and bit in both images. A small case of two
# FIFOs on shared resets must pass, and the same case with its keep
# attributes removed must fail.
RESET_CASE := $(BUILD)/reset_copies

reset-copies: $(foreach image,$(IMAGES),$(BUILD)/$(image)/linecard.json)
	rm -rf $(RESET_CASE)
	mkdir -p $(RESET_CASE)/strip/rtl/common
	TMPDIR=/tmp yosys -q -l $(RESET_CASE)/keep.log -p "read_verilog -DSYNTHESIS rtl/common/async_fifo.v \
	    rtl/common/reset_sync.v tests/cases/reset_copies/two_units.v; synth_ecp5 -top two_units -json $(RESET_CASE)/keep.json"
	python3 flow/reset_copies.py $(RESET_CASE)/keep.json tests/cases/reset_copies/two_units.txt
	for file in async_fifo reset_sync; do \
	    sed 's/(\* keep \*)//' rtl/common/$$file.v > $(RESET_CASE)/strip/rtl/common/$$file.v; \
	    ! cmp -s rtl/common/$$file.v $(RESET_CASE)/strip/rtl/common/$$file.v || exit 1; \
	done
	cd $(RESET_CASE)/strip && TMPDIR=/tmp yosys -q -l ../strip.log -p "read_verilog -DSYNTHESIS rtl/common/async_fifo.v \
	    rtl/common/reset_sync.v $(CURDIR)/tests/cases/reset_copies/two_units.v; synth_ecp5 -top two_units -json ../strip.json"
	if python3 flow/reset_copies.py $(RESET_CASE)/strip.json tests/cases/reset_copies/two_units.txt > $(RESET_CASE)/strip.out; then \
	    echo "reset copy check missed the merged flops of the case without keep"; exit 1; fi
	grep -q "WRONG  rtl/common/async_fifo.v:[0-9]* rd_rst_at_wr" $(RESET_CASE)/strip.out
	for image in $(IMAGES); do \
	    python3 flow/reset_copies.py --image $$image $(BUILD)/$$image/linecard.json tests/cases/reset_copies/linecard.txt || exit 1; \
	done

# Every receive lane must keep its own flops for each of its command and
# outward stages, and each training controller its own lane copies, in both
# images. The small case of two lanes and a controller must pass, and the
# same case with its keep attributes removed must fail. The stage counts are
# the LANE_STAGES of the two links in linecard_top.
LANE_CASE   := $(BUILD)/lane_stages
LANE_SOURCE := rtl/lane/rx_gearbox.v rtl/lane/rx_word_lock.v tests/cases/lane_stages/two_lanes.v
LANE_UNITS  := --unit rx_lanes_a=1,1,1,1,1,1,1,1 --unit rx_lanes_b=2,2,2,2,2,2,2,2

lane-stages: $(foreach image,$(IMAGES),$(BUILD)/$(image)/linecard.json)
	rm -rf $(LANE_CASE)
	mkdir -p $(LANE_CASE)/strip
	TMPDIR=/tmp yosys -q -l $(LANE_CASE)/keep.log -p "read_verilog -DSYNTHESIS rtl/lane/lane_rx.v rtl/lane/rx_eye_train.v \
	    $(LANE_SOURCE); synth_ecp5 -top lane_case -json $(LANE_CASE)/keep.json"
	python3 flow/lane_stage_check.py $(LANE_CASE)/keep.json --top lane_case --unit unit=2,2 --train
	for file in lane_rx rx_eye_train; do \
	    sed 's/(\* keep \*)//' rtl/lane/$$file.v > $(LANE_CASE)/strip/$$file.v; \
	    ! cmp -s rtl/lane/$$file.v $(LANE_CASE)/strip/$$file.v || exit 1; \
	done
	TMPDIR=/tmp yosys -q -l $(LANE_CASE)/strip.log -p "read_verilog -DSYNTHESIS $(LANE_CASE)/strip/lane_rx.v \
	    $(LANE_CASE)/strip/rx_eye_train.v $(LANE_SOURCE); synth_ecp5 -top lane_case -json $(LANE_CASE)/strip.json"
	if python3 flow/lane_stage_check.py $(LANE_CASE)/strip.json --top lane_case --unit unit=2,2 --train > $(LANE_CASE)/strip.out; then \
	    echo "lane stage check missed the merged stages of the case without keep"; exit 1; fi
	grep -q "WRONG  unit.lanes.1..lane.command_stages.1..stage.3.: shares flop" $(LANE_CASE)/strip.out
	grep -q "WRONG  unit.train.state_groups.1..read_address.0.: shares flop" $(LANE_CASE)/strip.out
	for image in $(IMAGES); do \
	    python3 flow/lane_stage_check.py $(BUILD)/$$image/linecard.json --top linecard_top $(LANE_UNITS) --train || exit 1; \
	done

# Pack only, no placement: every primitive and pin must be legal. The packed
# netlist and log are what the image comparison reads. Each image is packed as
# soon as its own synthesis ends.
pack-shipping pack-upgrade: pack-%: $(BUILD)/%/linecard.json
	rm -f $(BUILD)/$*/packed.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/$*/linecard.json \
	    --lpf constraints/linecard.lpf --pack-only --write $(BUILD)/$*/packed.json \
	    --log $(BUILD)/$*/pack.log > /dev/null || { tail -20 $(BUILD)/$*/pack.log; exit 1; }
	python3 flow/clock_check.py $(BUILD)/$*/pack.log $(BUILD)/$*/packed.json

pack: pack-upgrade pack-shipping

# Both images must come out of the packer with the same pins, standards, banks,
# PLL settings, edge clocks and clock constraints
images: pack
	python3 flow/image_compare.py --iodb $(IODB) --summary $(BUILD)/image_summary.json \
	    $(BUILD)/shipping/packed.json $(BUILD)/shipping/pack.log $(BUILD)/upgrade/packed.json $(BUILD)/upgrade/pack.log

# The comparison must see a changed I/O standard in a constraint file
image-selftest: pack-shipping
	mkdir -p $(BUILD)/image_selftest
	sed -f tests/cases/pins/wrong_vccio.sed constraints/linecard.lpf > $(BUILD)/image_selftest/bad.lpf
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/shipping/linecard.json \
	    --lpf $(BUILD)/image_selftest/bad.lpf --pack-only --write $(BUILD)/image_selftest/packed.json \
	    --log $(BUILD)/image_selftest/pack.log > /dev/null
	if python3 flow/image_compare.py --iodb $(IODB) $(BUILD)/shipping/packed.json $(BUILD)/shipping/pack.log \
	        $(BUILD)/image_selftest/packed.json $(BUILD)/image_selftest/pack.log > $(BUILD)/image_selftest/compare.out; then \
	    echo "image comparison missed a changed I/O standard"; exit 1; fi
	grep -q "IO_TYPE" $(BUILD)/image_selftest/compare.out
	# and the clock check a swapped edge clock index and swapped dividers
	if python3 flow/clock_check.py tests/cases/clocks/swapped_index.log tests/cases/clocks/swapped_dividers.json \
	        > $(BUILD)/image_selftest/clocks.out; then echo "clock check missed a swapped edge clock"; exit 1; fi
	grep -q "rxb_eclk promoted to bank 3 ECLK0" $(BUILD)/image_selftest/clocks.out
	grep -q "clocks.rxb_div at X126/Y46/CLKDIV0" $(BUILD)/image_selftest/clocks.out

# SHIPPING FREEZE
# The shipping image's elaborated logic and constraints must equal the digest
# in the committed freeze file. The digest labels the netlist by its structure
# and public names and leaves out source positions and the names and order of
# yosys's own objects, so any change of the shipping logic fails, and a change
# inside the upgrade's own generate branches or modules, dead logic or a
# comment passes.
FREEZE_FILE ?= flow/shipping_freeze.txt

.PHONY: shipping-frozen freeze-selftest logic-print-selftest
shipping-frozen:
	rm -rf $(BUILD)/freeze
	sh flow/freeze_check.sh $(FREEZE_FILE) . $(BUILD)/freeze

# The freeze check must pass an unchanged case and fail a changed one
freeze-selftest:
	sh flow/freeze_selftest.sh $(BUILD)/freeze_selftest

# GENERATED FILES
# Each generated RTL file must match its generator, and a committed copy with
# one changed line must be reported
.PHONY: generated
generated:
	sh flow/check_generated.sh $(BUILD)/generated
	rm -rf $(BUILD)/generated_bad
	mkdir -p $(BUILD)/generated_bad/rtl/link $(BUILD)/generated_bad/rtl/lane
	cp rtl/lane/tx_crc32_groups.v $(BUILD)/generated_bad/rtl/lane/
	sed '0,/\^/s/\^/|/' rtl/link/crc24.v > $(BUILD)/generated_bad/rtl/link/crc24.v
	! cmp -s rtl/link/crc24.v $(BUILD)/generated_bad/rtl/link/crc24.v
	if sh flow/check_generated.sh $(BUILD)/generated_bad/out $(BUILD)/generated_bad > $(BUILD)/generated_bad/check.out; then \
	    echo "generated file check missed a changed crc24.v"; exit 1; fi
	grep -q "rtl/link/crc24.v differs" $(BUILD)/generated_bad/check.out

# The digest must keep moved lines and upgrade-only edits and change with logic or pins
logic-print-selftest:
	sh flow/logic_print_selftest.sh $(BUILD)/logic_print

# nextpnr's hold analysis must report a known violation and pass a clean case
hold-selftest:
	sh flow/hold_selftest.sh $(BUILD)/hold

# The routed crossing check must fail a capture through deep logic and a fast
# Gray count placed far from its slow synchronizer, pass a registered crossing
# beside a deep asynchronous reset and the same count placed near, and refuse
# a launch that it cannot trace or that nextpnr does not time
crossing-selftest:
	sh flow/crossing_selftest.sh $(BUILD)/crossing

# Every placer must keep the cells of a small case in the regions given
# before placement, and the region check must fail the case placed freely
floorplan-selftest:
	sh flow/floorplan_selftest.sh $(BUILD)/floorplan

# The routed reset spread check must pass a reset whose flops sit together and
# fail the same reset with half its flops in the far corner
reset-spread-selftest:
	sh flow/reset_spread_selftest.sh $(BUILD)/reset_spread

# SIMULATION
# A failing test passes CI only while it is a listed miss with its reason.
# Both images' sets are judged together. A failed build is not fatal here:
# every test of that image then fails on its own line. Each set starts its
# longest tests first, from the wall times in tests/cases/tb/durations.txt.
TB_RUN := python3 tb/run_tests.py --jobs $(JOBS) --durations tests/cases/tb/durations.txt

tb-binaries: tb-binary-upgrade tb-binary-shipping

tb-binary-shipping tb-binary-upgrade: tb-binary-%:
	-$(MAKE) -f tb/tb.mk BUILD=$(BUILD) TB_IMAGE=$* tb-build

tb-ci-shipping: tb-binary-shipping
	+-$(TB_RUN) --binary $(BUILD)/tb/obj/tb_top --list tests/cases/tb/ci.txt --logs $(BUILD)/tb/logs \
	    --four-state-build $(BUILD)/tb/four_state > $(BUILD)/tb-ci-shipping.out 2>&1

tb-ci-upgrade: tb-binary-upgrade
	+-$(TB_RUN) --binary $(BUILD)/tb_upgrade/obj/tb_top --list tests/cases/tb/upgrade_ci.txt \
	    --logs $(BUILD)/tb_upgrade/logs --timeout 2400 > $(BUILD)/tb-ci-upgrade.out 2>&1

tb-ci: tb-ci-shipping tb-ci-upgrade
	cat $(BUILD)/tb-ci-shipping.out $(BUILD)/tb-ci-upgrade.out > $(BUILD)/tb-ci.out
	cat $(BUILD)/tb-ci.out
	python3 flow/check_misses.py $(BUILD)/tb-ci.out tests/known_misses.txt tests/cases/tb/ci.txt tests/cases/tb/upgrade_ci.txt

# Planted bugs: each must make a test that passes on the unchanged design
# fail, or the pin check reject. The copies run beside the testbench sets and
# are judged once those are done. Each copy's Verilator build starts from the
# objects of the unchanged design's build and recompiles only what changed.
mutants-run: $(PORTS) tb-binaries
	python3 flow/mutants.py run --build $(BUILD)/mutants \
	    --sim "$(MAKE) -f tb/tb.mk tb-build BUILD=build TB_SEED_ROOT=$(CURDIR) TB_SEED_OBJ=$(abspath $(BUILD))/tb/obj; \
	        $(TB_RUN) --binary build/tb/obj/tb_top --list tests/cases/tb/mutants.txt --logs build/tb/logs --stop-on-error" \
	    --sim-upgrade "$(MAKE) -f tb/tb.mk tb-build BUILD=build TB_IMAGE=upgrade TB_SEED_ROOT=$(CURDIR) \
	        TB_SEED_OBJ=$(abspath $(BUILD))/tb_upgrade/obj; $(TB_RUN) --binary build/tb_upgrade/obj/tb_top \
	        --list tests/cases/tb/mutants_upgrade.txt --logs build/tb_upgrade/logs --stop-on-error --timeout 2400" \
	    --pins "python3 flow/pin_check.py --lpf constraints/linecard.lpf --iodb $(IODB) --netlist $(abspath $(PORTS))"

mutants: mutants-run tb-ci
	python3 flow/mutants.py judge --build $(BUILD)/mutants --baseline $(BUILD)/tb-ci.out

# Planted retransmit bugs, outside CI. Each row of the table must make its
# own test fail, and each listed miss must still pass its test.
RETX_TABLE  := tests/mutants/retx_table.csv
RETX_MISSED := tests/mutants/retx_missed.csv
RETX_JOBS   ?= 1
RETX_BASE_JOBS ?= 2

.PHONY: mutants-retx
mutants-retx:
	$(MAKE) -f tb/tb.mk tb-build BUILD=$(BUILD) TB_IMAGE=upgrade
	python3 flow/mutants.py list --table $(RETX_TABLE) --missed $(RETX_MISSED) > $(BUILD)/retx-mutant-tests.txt
	python3 tb/run_tests.py --binary $(BUILD)/tb_upgrade/obj/tb_top --list $(BUILD)/retx-mutant-tests.txt \
	    --logs $(BUILD)/tb_upgrade/retx-baseline --jobs $(RETX_BASE_JOBS) --timeout 2400 > $(BUILD)/retx-baseline.out || true
	cat $(BUILD)/retx-baseline.out
	python3 flow/mutants.py run --table $(RETX_TABLE) --missed $(RETX_MISSED) --build $(BUILD)/mutants-retx \
	    --jobs $(RETX_JOBS) --sim false --pins false \
	    --sim-upgrade "$(MAKE) -f tb/tb.mk tb-build BUILD=build TB_IMAGE=upgrade; python3 tb/run_tests.py \
	        --binary build/tb_upgrade/obj/tb_top --list {list} --logs build/tb_upgrade/logs --jobs 1 \
	        --stop-on-error --timeout 2400"
	python3 flow/mutants.py judge --table $(RETX_TABLE) --missed $(RETX_MISSED) --build $(BUILD)/mutants-retx \
	    --baseline $(BUILD)/retx-baseline.out

# FULL-SIZE RUNS, outside CI
# Each image is routed on its committed seed and three others, all eight runs
# side by side with the committed seeds started first. The summary judges the
# release rule and is written whole before make stops on it. A committed seed
# is one that converged in routing within the time limit with the EBR rules
# of flow/ebr_place.py: shipping seeds 2 and 3 and upgrade seed 3 in run 33
# and in the release run of commit b44473c. Shipping seed 2 missed the fewest
# clocks in run 33. Upgrade seed 1, which routed in run 33 with no
# time limit, stood at 579 overused wires when the release run stopped it.
SHIPPING_SEED := 2
UPGRADE_SEED  := 3
SEED_POOL     := 1 2 3 4
comma         := ,
empty         :=
space         := $(empty) $(empty)
others         = $(filter-out $(1),$(SEED_POOL))
RELEASE_SUMMARY := $(BUILD)/release_summary.md
PNR_RUNS      := shipping-$(SHIPPING_SEED) upgrade-$(UPGRADE_SEED) \
                 $(foreach seed,$(call others,$(SHIPPING_SEED)),shipping-$(seed)) \
                 $(foreach seed,$(call others,$(UPGRADE_SEED)),upgrade-$(seed))
run_image      = $(word 1,$(subst -, ,$(1)))
run_seed       = $(word 2,$(subst -, ,$(1)))

# Every routed run binds the EBRs with flow/ebr_place.py and fails when the
# placer moved one. The plane regions of flow/floorplan.py lost on every
# routed comparison of run 25, so the release runs place without them.
# A route keeps a stamp of its netlist, constraints, scripts, seed and
# settings with nextpnr's exit status, so a finished route, also one that
# missed a clock or reached its time limit, is not run again.
PNR_EBR_PLACE  ?= flow/ebr_place.py
PNR_FLOORPLAN  ?=
PNR_TIME_LIMIT ?= 3000
PNR_INPUTS     := constraints/linecard.lpf flow/pnr.sh flow/ebr_check.py flow/dump_placement.py flow/placement_png.py \
                  $(PNR_EBR_PLACE) $(PNR_FLOORPLAN)

.PHONY: $(addprefix pnr-,$(PNR_RUNS))
$(addprefix pnr-,$(PNR_RUNS)): pnr-%: $(foreach image,$(IMAGES),$(BUILD)/$(image)/linecard.json)
	mkdir -p $(BUILD)/$(call run_image,$*)
	$(STAGE) $(BUILD)/$(call run_image,$*)/seed$(call run_seed,$*).stamp --keep-status \
	    $(BUILD)/$(call run_image,$*)/linecard.json $(PNR_INPUTS) -- \
	    env PNR_TIME_LIMIT=$(PNR_TIME_LIMIT) PNR_EBR_PLACE=$(PNR_EBR_PLACE) PNR_FLOORPLAN=$(PNR_FLOORPLAN) \
	    sh -c 'sh flow/pnr.sh $(BUILD)/$(call run_image,$*)/linecard.json $(BUILD)/$(call run_image,$*)/seed$(call run_seed,$*) \
	    $(call run_seed,$*) > $(BUILD)/$(call run_image,$*)/seed$(call run_seed,$*).out 2>&1'

pnr-runs:
	$(MAKE) -j8 $(addprefix pnr-,$(PNR_RUNS))

pnr-summary:
	python3 flow/timing_summary.py $(BUILD) --output $(RELEASE_SUMMARY) \
	    --image shipping=$(SHIPPING_SEED):$(subst $(space),$(comma),$(call others,$(SHIPPING_SEED))) \
	    --image upgrade=$(UPGRADE_SEED):$(subst $(space),$(comma),$(call others,$(UPGRADE_SEED)))

pnr: pnr-runs
	$(MAKE) pnr-summary

# Stamped stages are kept, rerun on changed content and never kept after a
# signal. A copy that ignores its stamps and one that stamps a stage ended by
# a signal must each fail.
stage-selftest:
	sh flow/stage_selftest.sh $(BUILD)/stage_selftest/good
	mkdir -p $(BUILD)/stage_selftest
	sed 's/if recorded == key and/if False and/' flow/stage.py > $(BUILD)/stage_selftest/no_stamp.py
	sed 's/if code < 0 or code >= 128:/if False:/' flow/stage.py > $(BUILD)/stage_selftest/signal.py
	for copy in no_stamp signal; do \
	    ! cmp -s flow/stage.py $(BUILD)/stage_selftest/$$copy.py || exit 1; \
	    if STAGE_SCRIPT=$(BUILD)/stage_selftest/$$copy.py sh flow/stage_selftest.sh $(BUILD)/stage_selftest/$$copy \
	            > $(BUILD)/stage_selftest/$$copy.out 2>&1; then \
	        echo "stage-selftest: the $$copy copy passed"; exit 1; fi; \
	done

# The EBR check must pass a small case placed with bound EBRs and fail it
# placed freely, with an EBR under no rule, and with a missing or broken input
ebr-selftest:
	sh flow/ebr_selftest.sh $(BUILD)/ebr_selftest

# FLASH IMAGE
# The upgrade is the primary image at 0 and the shipping image the golden one,
# which the jump in the last 256 bytes of the flash names. ecpmulti takes a
# golden image only beside two other inputs, so the shipping image goes in a
# third time as the alternate. The layout is derived in doc/implementation.rst.
FLASH          := $(BUILD)/flash
FLASH_MBIT     := 128
GOLDEN_ADDR    := 0x400000
ALTERNATE_ADDR := 0x800000
PRIMARY_BIT     = $(BUILD)/upgrade/seed$(UPGRADE_SEED)/linecard.bit
GOLDEN_BIT      = $(BUILD)/shipping/seed$(SHIPPING_SEED)/linecard.bit

flash:
	mkdir -p $(FLASH)
	ecpmulti --flashsize $(FLASH_MBIT) --input $(PRIMARY_BIT) --input $(GOLDEN_BIT) --address $(ALTERNATE_ADDR) \
	    --golden $(GOLDEN_BIT) --goldenaddr $(GOLDEN_ADDR) --output $(FLASH)/linecard_flash.bin \
	    > $(FLASH)/ecpmulti.log 2>&1 || { tail -5 $(FLASH)/ecpmulti.log; exit 1; }
	python3 flow/flash_check.py $(FLASH)/linecard_flash.bin --flash-mbit $(FLASH_MBIT) --golden golden \
	    --slot primary:0x000000:$(PRIMARY_BIT) --slot golden:$(GOLDEN_ADDR):$(GOLDEN_BIT) \
	    --slot alternate:$(ALTERNATE_ADDR):$(GOLDEN_BIT) --work $(FLASH)/check
	# A copy whose jump names the primary image must fail
	cp $(FLASH)/linecard_flash.bin $(FLASH)/bad_jump.bin
	printf '\000\000\000' | dd of=$(FLASH)/bad_jump.bin bs=1 seek=$$(( $(FLASH_MBIT) * 131072 - 256 + 37 )) \
	    conv=notrunc status=none
	if python3 flow/flash_check.py $(FLASH)/bad_jump.bin --flash-mbit $(FLASH_MBIT) --golden golden \
	        --slot primary:0x000000:$(PRIMARY_BIT) --slot golden:$(GOLDEN_ADDR):$(GOLDEN_BIT) \
	        --slot alternate:$(ALTERNATE_ADDR):$(GOLDEN_BIT) --work $(FLASH)/bad_check > $(FLASH)/bad_jump.out; then \
	    echo "flash check missed a jump to the primary image"; exit 1; fi
	grep -q "jump goes to 0x000000" $(FLASH)/bad_jump.out

# Release simulations (tb/tb.mk): line coverage of both images, test_smoke
# on both synthesized netlists, the four-state run of both images, and the
# long runs at the stated rates
.PHONY: coverage netlist-smoke four-state-images long-runs release-sims release-test release-units release-steps

coverage:
	$(MAKE) -f tb/tb.mk BUILD=$(BUILD) tb-coverage

netlist-smoke: $(foreach image,$(IMAGES),$(BUILD)/$(image)/linecard.json)
	$(MAKE) -f tb/tb.mk BUILD=$(BUILD) tb-netlist-smoke

four-state-images:
	$(MAKE) -f tb/tb.mk BUILD=$(BUILD) tb-four-state-images

long-runs:
	$(MAKE) -f tb/tb.mk BUILD=$(BUILD) tb-long-runs

RELEASE_JOBS ?= $(shell nproc)

release-sims: $(foreach image,$(IMAGES),$(BUILD)/$(image)/linecard.json)
	$(MAKE) -j$(RELEASE_JOBS) --jobserver-style=fifo -k TB_JOBS=$(RELEASE_JOBS) \
	    tb-coverage tb-netlist-smoke tb-four-state-images tb-long-runs

# RELEASE
# Every step keeps a stamp of the content of its inputs in build/, so a
# stopped make release goes on from its last finished step, and a changed
# input redoes only the steps that depend on it. make test is stamped with
# every committed file that it reads (the documents but doc/crossings.rst are
# not), the routes as above, the simulations per test.
RELEASE_DIR := $(BUILD)/release

release-test:
	mkdir -p $(RELEASE_DIR)
	git ls-files | grep -v -e "^README.md$$" -e "^runs/" -e "^doc/" -e "^tb/.*\.rst$$" -e "^tb/coverage_reasons.txt$$" \
	    > $(RELEASE_DIR)/test_inputs.txt
	echo doc/crossings.rst >> $(RELEASE_DIR)/test_inputs.txt
	$(STAGE) $(RELEASE_DIR)/test.stamp --inputs-from $(RELEASE_DIR)/test_inputs.txt -- $(MAKE) test

release-units: $(BUILD)/shipping/linecard.json
	$(STAGE) $(BUILD)/shipping/units.stamp --out $(BUILD)/shipping/units.txt $(RTL) flow/synth_units.sh -- \
	    sh flow/synth_units.sh shipping $(BUILD)/shipping
	python3 flow/unit_figures.py $(BUILD)/shipping/units.txt

# The eight routes take one job slot each and start first, the long runs and
# the netlist builds next, as they are the longest. The rest of the release
# simulations take every slot that the routes leave, and all of them once the
# routes end.
release-steps: $(addprefix pnr-,$(PNR_RUNS)) tb-long-shipping tb-long-upgrade tb-netlist-shipping tb-netlist-upgrade \
               release-units tb-four-state-images tb-coverage-upgrade tb-coverage-shipping \
               tb-long-runs tb-netlist-smoke tb-coverage

# timeout puts each route in a process group of its own, so the steps run in
# a session of their own, which a stop of make release ends whole.
release: release-test
	status=0; start=$$(date +%s); \
	    setsid $(MAKE) -j$(RELEASE_JOBS) --jobserver-style=fifo -k TB_JOBS=$(RELEASE_JOBS) release-steps & steps=$$!; \
	    trap 'pkill -TERM -s $$steps; exit 1' INT TERM; \
	    wait $$steps || status=1; \
	    echo "release: steps ended after $$(( $$(date +%s) - start )) s"; \
	    $(MAKE) pnr-summary || status=1; $(MAKE) flash || status=1; exit $$status

# Protocol models and link statistics, outside CI
model:
	$(MAKE) -C formal/murphi model

# Register bridge proof for LATENCY 1 to 5 and the register access unit bench,
# each with a planted fault that it must catch
.PHONY: regaccess-check
regaccess-check:
	$(MAKE) -C formal/bridge check BUILD=$(abspath $(BUILD))/formal
	$(MAKE) -C tb/unit check BUILD=$(abspath $(BUILD))/unit

stats:
	$(MAKE) -C model stats BUILD=$(abspath $(BUILD))/model

clean:
	rm -rf $(BUILD)/shipping $(BUILD)/upgrade $(BUILD)/tb $(BUILD)/mutants $(BUILD)/mutants-retx $(PORTS)
